#!/usr/bin/env python3
"""Decap cells of a layout of mbe by region, with their capacitance and the rows' free space.

The regions are derived from the macros as the flow's decap step derives
them: the SRAM channels between facing pin edges (with the channel mouth),
the rows at a macro pin edge, the tower gaps, the north band, the strips
beside the towers and the centre. Filler cells count as free sites, since
they are placed last and give way to any cell. Exit status 0 only when the
layout holds decap cells, none of them in a channel, at a pin edge, in a
tower gap or on a hard blockage, and every region with decap keeps its
share of free sites.
"""

import argparse
import re
import sys
from collections import defaultdict

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
DECAP_CELL = re.compile(r"^sg13g2_decap_")
FILL_CELL = re.compile(r"^sg13g2_fill_")

DECAP_REGIONS = ["north band", "centre", "west strip", "east strip"]
EXCLUDED_REGIONS = ["channel", "pin edge", "tower gap", "blockage"]

failures = []


def check(condition, item, detail):
    print(f"{'PASS' if condition else 'FAIL'} {item}: {detail}")
    if not condition:
        failures.append(item)


def fail(message):
    print(f"FAIL {message}")
    print("DECAP FAIL")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    site = None
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            low, high = None, None
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                if "USE SIGNAL" not in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)", pin.group(2)):
                    y1, y2 = float(rect.group(1)), float(rect.group(2))
                    low = min(y1, y2) if low is None else min(low, y1, y2)
                    high = max(y1, y2) if high is None else max(high, y1, y2)
            height = float(size.group(2))
            edge = None
            if block and low is not None:
                edge = "bottom" if high <= 0.05 * height else "top" if low >= 0.95 * height else None
            masters[name] = {"width": float(size.group(1)), "height": height, "block": block, "edge": edge}
    if site is None:
        fail("no CoreSite in the LEF files")
    return masters, site


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die or not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path}: no UNITS, DIEAREA or END DESIGN; the DEF is not whole")
    scale = float(units.group(1))
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(row.group(1)), int(row.group(2)), int(row.group(3)), int(row.group(4))))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not rows or not section:
        fail(f"{path}: no ROW or COMPONENTS")
    components = []
    for chunk in re.split(r";\s*\n", section.group(2)):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        words = chunk[1:].split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
        components.append((words[0], words[1], (int(placed.group(2)), int(placed.group(3)), placed.group(4))
                           if placed else None))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    blockages = []
    body = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    for chunk in re.split(r";\s*\n", body.group(1) if body else ""):
        chunk = chunk.strip()
        if not chunk.startswith("- PLACEMENT") or "PARTIAL" in chunk or "SOFT" in chunk:
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
        blockages.append(tuple(int(value) for value in rect.groups()))
    return scale, tuple(int(value) for value in die.groups()), rows, components, blockages


def regions_of(macros, core, scale, mouth, pin_band):
    """Rectangles of each region in DEF units, the excluded ones first."""
    middle = (core[0] + core[2]) / 2
    towers = {"west": [], "east": []}
    for box, pins in macros:
        towers["west" if box[2] <= middle else "east"].append((box, pins))
    if not towers["west"] or not towers["east"]:
        fail("the macros do not stand in a west and an east tower")
    rectangles = []
    tops = []
    inner = {}
    for side, tower in towers.items():
        tower.sort(key=lambda item: item[0][1])
        x1 = min(box[0] for box, _ in tower)
        x2 = max(box[2] for box, _ in tower)
        inner[side] = x2 if side == "west" else x1
        tops.append(max(box[3] for box, _ in tower))
        outer = (core[0], x2 + mouth) if side == "west" else (x1 - mouth, core[2])
        for (low, low_pins), (high, high_pins) in zip(tower, tower[1:]):
            if low_pins == "top" and high_pins == "bottom":
                rectangles.append(("channel", (outer[0], low[3], outer[1], high[1])))
            else:
                rectangles.append(("tower gap", (x1, low[3], x2, high[1])))
        for box, pins in tower:
            y = box[3] if pins == "top" else box[1]
            band = (y, y + pin_band) if pins == "top" else (y - pin_band, y)
            rectangles.append(("pin edge", (box[0] - mouth, band[0], box[2] + mouth, band[1])))
    north = max(tops)
    rectangles.append(("north band", (core[0], north, core[2], core[3])))
    return rectangles, inner, north


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--capacitance", required=True, help="table of decap cell and fF")
    parser.add_argument("--config", default="flow/config.mk", help="the flow settings of the decap step")
    args = parser.parse_args()

    # the keep-outs of the decap step, and half the share of free sites that
    # it leaves, since the hold repair after routing may take the rest
    settings = {}
    try:
        with open(args.config) as handle:
            for line in handle:
                found = re.match(r"\s*export\s+(MBE_DECAP_\w+)\s*[:?]?=\s*(.*)", line)
                if found:
                    settings[found.group(1)] = found.group(2).strip()
        mouth = float(settings["MBE_DECAP_MOUTH"])
        pin_band = float(settings["MBE_DECAP_PIN_BAND"])
        slot, run = int(settings["MBE_DECAP_SLOT"]), int(settings["MBE_DECAP_RUN"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the decap settings from {args.config}: {error!r}")
    min_kept = slot / (slot + run) / 2

    capacitance = {}
    try:
        with open(args.capacitance) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    cell, value = line.split()
                    capacitance[cell] = float(value)
    except (OSError, ValueError) as error:
        fail(f"cannot read the capacitance table {args.capacitance}: {error}")

    masters, (site_width, row_height) = read_lef(args.lef)
    scale, die, rows, components, blockages = read_def(args.def_path)
    dbu = lambda value: round(value * scale)
    site = dbu(site_width)
    height = dbu(row_height)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)

    # macros and their pin edges
    macros = []
    for name, master, place in components:
        view = masters.get(master)
        if view is None:
            fail(f"{master} of {name} has no LEF")
        if not view["block"] or place is None:
            continue
        x, y, orient = place
        box = (x, y, x + dbu(view["width"]), y + dbu(view["height"]))
        flipped = orient in ("FS", "S", "MX")
        pins = view["edge"]
        if pins is not None and flipped:
            pins = "top" if pins == "bottom" else "bottom"
        macros.append((box, pins))
    if not macros:
        fail("no macro in the layout")

    rectangles, inner, north = regions_of(macros, core, scale, dbu(mouth), dbu(pin_band))
    names = EXCLUDED_REGIONS + DECAP_REGIONS
    code = {name: index + 1 for index, name in enumerate(names)}

    # painted from the lowest priority up: centre, strips, north band, then the excluded regions
    def paint(row_map, x0, y, box, value):
        if not box[1] <= y < box[3]:
            return
        first = max(0, (box[0] - x0 + site - 1) // site)
        last = min(len(row_map), (box[2] - x0) // site)
        if last > first:
            row_map[first:last] = bytes([value]) * (last - first)

    by_row = {}
    maps = []
    for x0, y, count, step in rows:
        row_map = bytearray([code["centre"]]) * count
        middle_y = y + height // 2
        paint(row_map, x0, middle_y, (core[0], core[1], inner["west"], north), code["west strip"])
        paint(row_map, x0, middle_y, (inner["east"], core[1], core[2], north), code["east strip"])
        for label in ("north band", "pin edge", "tower gap", "channel"):
            for name, box in rectangles:
                if name == label:
                    paint(row_map, x0, middle_y, box, code[label])
        for box in blockages:
            paint(row_map, x0, middle_y, box, code["blockage"])
        occupied = bytearray(count)
        maps.append((x0, row_map, occupied))
        by_row.setdefault(y, []).append(len(maps) - 1)

    # cells on the rows: 1 logic, 2 decap, 3 filler
    sites = defaultdict(lambda: defaultdict(int))
    decaps = defaultdict(lambda: defaultdict(int))
    misplaced = []
    for name, master, place in components:
        view = masters[master]
        if view["block"]:
            continue
        if place is None:
            fail(f"{name} is not placed")
        x, y, _ = place
        kind = 2 if DECAP_CELL.match(master) else 3 if FILL_CELL.match(master) else 1
        span = round(dbu(view["width"]) / site)
        home = None
        for index in by_row.get(y, []):
            x0, row_map, occupied = maps[index]
            first = (x - x0) // site
            if 0 <= first and first + span <= len(row_map):
                home = index
                break
        if home is None:
            if kind == 2:
                misplaced.append(f"{name} off the rows")
            continue
        x0, row_map, occupied = maps[home]
        occupied[first:first + span] = bytes([kind]) * span
        if kind == 2:
            region = names[row_map[first] - 1]
            if master not in capacitance:
                fail(f"no capacitance of {master} in {args.capacitance}")
            decaps[region][master] += 1
            decaps[region]["capacitance"] += capacitance[master]
            if region not in DECAP_REGIONS or row_map[first + span - 1] != row_map[first]:
                misplaced.append(f"{name} in {region}")

    for x0, row_map, occupied in maps:
        for value, name in enumerate(names, 1):
            if value not in row_map:
                continue
            mask = bytes(kind if region == value else 255 for region, kind in zip(row_map, occupied))
            sites[name]["rows"] += len(row_map) - mask.count(255)
            sites[name]["logic"] += mask.count(1)
            sites[name]["decap"] += mask.count(2)
            sites[name]["free"] += mask.count(0) + mask.count(3)

    # table
    site_area = site_width * row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2 / 1e6
    print(f"decap report of {args.def_path}")
    print(f"{'region':12} {'row sites':>10} {'logic':>9} {'decap':>9} {'free':>9} {'free of rows':>13} "
          f"{'kept':>6} {'decap cells':>12} {'pF':>8}")
    total_cells = 0
    total_farads = 0.0
    for name in DECAP_REGIONS + EXCLUDED_REGIONS:
        counts = sites[name]
        if not counts["rows"] and name not in decaps:
            continue
        cells = sum(value for key, value in decaps[name].items() if key != "capacitance")
        farads = decaps[name]["capacitance"] / 1000
        total_cells += cells
        total_farads += farads
        kept = counts["free"] / max(1, counts["free"] + counts["decap"])
        print(f"{name:12} {counts['rows']:10d} {counts['logic']:9d} {counts['decap']:9d} {counts['free']:9d} "
              f"{counts['free'] / max(1, counts['rows']):13.1%} {kept:6.1%} {cells:12d} {farads:8.1f}")
    row_area = sum(len(row_map) for _, row_map, _ in maps) * site_area / 1e6
    by_master = defaultdict(int)
    for region in decaps.values():
        for key, value in region.items():
            if key != "capacitance":
                by_master[key] += value
    print(f"decap cells {total_cells} ({', '.join(f'{key} {value}' for key, value in sorted(by_master.items()))}), "
          f"{total_farads:.1f} pF, {total_farads / core_area / 1000:.3f} nF per mm2 of core "
          f"({core_area:.3f} mm2), {total_farads / row_area / 1000:.3f} nF per mm2 of rows ({row_area:.3f} mm2)")

    # verdict
    check(total_cells > 0, "decap present", f"{total_cells} decap cells")
    check(not misplaced, "decap placement",
          f"{len(misplaced)} decap cells outside the decap regions {misplaced[:4]}")
    for name in DECAP_REGIONS:
        counts = sites[name]
        if not counts["decap"]:
            continue
        kept = counts["free"] / (counts["free"] + counts["decap"])
        check(kept >= min_kept, f"{name} free sites",
              f"{kept:.1%} of the free sites kept beside the decap, at least {min_kept:.1%}")
    if failures:
        print("DECAP FAIL")
        sys.exit(1)
    print("DECAP PASS")


if __name__ == "__main__":
    main()
