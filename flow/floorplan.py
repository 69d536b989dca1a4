#!/usr/bin/env python3
"""Floorplan of mbe, derived from the synthesized netlist and the macro views."""

import argparse
import math
import os
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
HOLD_BUFFERS = 1000
HOLD_CELL = "sg13g2_dlygate4sd3_1"

# die to core, in sites and rows, so that both stay on the track grid
MARGIN_SITES = 20
MARGIN_ROWS = 3

# keep-outs
MOUTH_DEPTH = 30.0
MOUTH_DENSITY = 40
PIN_EDGE_HALO = 5.0

# pins
NORTH_LAYER = "Metal2"
WEST_LAYER = "Metal3"
PIN_WIDTH = 0.2
PIN_LENGTH = 1.0
TRACK_X = 0.48
TRACK_Y = 0.42
STREAM_PITCH = 10.0
REGISTER_PITCH = 6.0
WEST_PITCH = 6.0
TEST_PREFIXES = ("scan_", "mbist_")

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
TIE_PREFIX = "sg13g2_tie"
BUFFER_PREFIX = "sg13g2_buf_"


def read_settings(path):
    """Variables of a product's settings file, each as a list of words."""
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line or line.startswith("include "):
            continue
        found = re.fullmatch(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if not found:
            sys.exit(f"{path}: cannot read '{line}'")
        settings[found.group(1)] = found.group(2).split()
    return settings


def setting(settings, name, count=1):
    """A setting of the product as floats, exactly count of them."""
    values = settings.get(name)
    if values is None or len(values) != count:
        sys.exit(f"settings: {name} needs {count} value(s), has {values}")
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        sys.exit(f"settings: {name} is not numeric: {values}")
    return numbers[0] if count == 1 else tuple(numbers)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_site(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"no CoreSite in {path}")
    return float(found.group(1)), float(found.group(2))


def read_macro_lef(path):
    """Size of each macro and the edge that its signal pins lie on."""
    macros = {}
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = found.group(1), found.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        width, height = float(size.group(1)), float(size.group(2))
        low, high = height, 0.0
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
            if "USE SIGNAL" not in pin.group(2):
                continue
            for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2)):
                y1, y2 = float(rect.group(2)), float(rect.group(4))
                low, high = min(low, y1, y2), max(high, y1, y2)
        if high <= 0.05 * height:
            edge = "bottom"
        elif low >= 0.95 * height:
            edge = "top"
        else:
            sys.exit(f"{name}: signal pins are not on one long edge ({low:.2f} to {high:.2f} um)")
        macros[name] = {"width": width, "height": height, "edge": edge}
    return macros


def read_netlist(path, top):
    """Instances (name, cell) and port widths of the top module."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"no module {top} in {path}")
    body = found.group(1)
    ports = {}
    for declared in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in declared.group(5).split(","):
            name = name.strip()
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                ports[name] = (min(high, low), max(high, low))
            else:
                ports[name] = None
    instances = []
    loads = {}
    buffered = {}
    tie_nets = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = found.group(1), found.group(2), found.group(3)
        if cell in keywords:
            continue
        instances.append((name.lstrip("\\"), cell))
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S))
        if cell.startswith(TIE_PREFIX):
            for net in pins.values():
                tie_nets[net] = cell
        elif cell.startswith(BUFFER_PREFIX):
            buffered.setdefault(pins["A"], []).append(pins["X"])
        else:
            for value in pins.values():
                for net in value.strip("{} ").split(","):
                    net = net.strip()
                    loads[net] = loads.get(net, 0) + 1

    # the flow gives every tied pin a tie cell of its own, through buffers too
    def tied_pins(net):
        return loads.get(net, 0) + sum(tied_pins(out) for out in buffered.get(net, []))

    split_ties = {}
    for net, cell in tie_nets.items():
        split_ties[cell] = split_ties.get(cell, 0) + max(0, tied_pins(net) - 1)
    return instances, ports, split_ties


def read_pin_order(path, ports):
    """Ordered bits of each edge; every port bit must appear exactly once."""
    edges = {}
    groups = {}
    edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            section = re.fullmatch(r"\[(\w+)\]", line)
            if section:
                edge = section.group(1)
                edges.setdefault(edge, [])
                continue
            if edge is None:
                sys.exit(f"{path}:{number}: pin outside an edge section")
            found = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", line)
            if not found:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            name = found.group(1)
            if name not in ports:
                sys.exit(f"{path}:{number}: {name} is not a port of the netlist")
            if found.group(2) is None:
                if ports[name] is not None:
                    sys.exit(f"{path}:{number}: {name} is a bus; give its range")
                bits = [name]
            else:
                first, last = int(found.group(2)), int(found.group(3))
                step = 1 if last >= first else -1
                bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            edges[edge].extend(bits)
            for bit in bits:
                groups[bit] = name
    expected = set()
    for name, span in ports.items():
        if span is None:
            expected.add(name)
        else:
            expected.update(f"{name}[{bit}]" for bit in range(span[0], span[1] + 1))
    listed = [bit for bits in edges.values() for bit in bits]
    missing = expected - set(listed)
    twice = {bit for bit in listed if listed.count(bit) > 1}
    if missing or twice:
        sys.exit(f"pin order: missing {sorted(missing)[:8]}, listed twice {sorted(twice)[:8]}")
    return edges


def is_test_pin(bit):
    return bit.startswith(TEST_PREFIXES) or bit == "test_mode"


def role_of(name, cell, macros):
    """Pass and store of an SRAM instance, from its hierarchical name."""
    found = re.search(r"u_pass([01])", name)
    if not found:
        sys.exit(f"SRAM {name} is in neither u_pass0 nor u_pass1")
    pass_index = int(found.group(1))
    if "1024x64" in cell:
        store = "history"
    elif "512x64" in cell:
        store = "sums"
    else:
        sys.exit(f"SRAM {name} has an unexpected cell {cell}")
    return pass_index, store


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mbe")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--settings", required=True, help="the product's settings file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []

    def say(text=""):
        report.append(text)
        print(text)

    settings = read_settings(args.settings)
    utilization_target = setting(settings, "MBE_UTILIZATION")
    frozen_core = setting(settings, "MBE_FROZEN_CORE", 2)
    guard = setting(settings, "MBE_UTILIZATION_GUARD", 2)
    tower_inset = setting(settings, "MBE_TOWER_INSET")
    sum_channel_target = setting(settings, "MBE_SUM_CHANNEL")
    tower_gap_target = setting(settings, "MBE_TOWER_GAP")
    history_channel_target = setting(settings, "MBE_HISTORY_CHANNEL")
    north_band_min = setting(settings, "MBE_NORTH_BAND_MIN")

    areas = read_liberty_areas(args.liberty)
    site_width, row_height = read_site(args.cell_lef)
    macro_views = {}
    for path in args.macro_lef:
        macro_views.update(read_macro_lef(path))
    instances, ports, split_ties = read_netlist(args.netlist, args.top)

    # areas
    cell_area = 0.0
    scan_delta = 0.0
    flops = 0
    macros = []
    for name, cell in instances:
        if MACRO_CELL.match(cell):
            if cell not in macro_views:
                sys.exit(f"no LEF for {cell} ({name})")
            macros.append((name, cell))
            continue
        if cell not in areas:
            sys.exit(f"no Liberty area for {cell} ({name})")
        cell_area += areas[cell]
        if cell in SCAN_TWIN:
            flops += 1
            scan_delta += areas[SCAN_TWIN[cell]] - areas[cell]
    if len(macros) != 8:
        sys.exit(f"expected 8 SRAMs, found {len(macros)}")
    tie_count = sum(split_ties.values())
    tie_area = sum(count * areas[cell] for cell, count in split_ties.items())
    hold_area = HOLD_BUFFERS * areas[HOLD_CELL]
    macro_area = sum(macro_views[cell]["width"] * macro_views[cell]["height"] for _, cell in macros)
    logic_area = cell_area + scan_delta + tie_area + hold_area
    core_target = (logic_area + macro_area) / utilization_target

    say("Floorplan derivation")
    say(f"  netlist                    {args.netlist}")
    say(f"  standard cells             {len(instances) - len(macros)} cells, {cell_area:10.0f} um2")
    say(f"  scan flops                 {flops} flops, +{scan_delta:9.0f} um2")
    say(f"  tie cells, one per pin      +{tie_count} cells, +{tie_area:8.0f} um2")
    say(f"  SRAM hold buffers          {HOLD_BUFFERS} x {HOLD_CELL}, {hold_area:9.0f} um2")
    say(f"  logic total                {logic_area:10.0f} um2")
    say(f"  macros                     {len(macros)} SRAMs, {macro_area:10.0f} um2")
    say(f"  core at {utilization_target:.0%} utilization     {core_target:10.0f} um2")

    # outline on the site and row grid, with the north side a set multiple of
    # the east side, or with a set number of rows for the towers
    if settings.get("MBE_OUTLINE_ROWS"):
        rows = setting(settings, "MBE_OUTLINE_ROWS")
        derived_height = rows * row_height
        rule = f"{rows:.0f} rows for the towers and the north band"
    else:
        aspect = setting(settings, "MBE_OUTLINE_ASPECT")
        derived_height = snap(math.sqrt(core_target / aspect), row_height)
        rule = f"north side {aspect} times the east side"
    derived_width = snap(core_target / derived_height, site_width)
    say(f"  derived core               {derived_width:.2f} x {derived_height:.2f} um, {rule}")
    core_width, core_height = frozen_core
    say(f"  frozen core                {core_width:.2f} x {core_height:.2f} um")
    margin_x = MARGIN_SITES * site_width
    margin_y = MARGIN_ROWS * row_height
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    utilization = (logic_area + macro_area) / (core_width * core_height)
    if not guard[0] <= utilization <= guard[1]:
        sys.exit(f"the netlist fills {utilization:.1%} of the frozen core, outside {guard[0]:.0%} to {guard[1]:.0%}")
    say(f"  core                       {core_width:.2f} x {core_height:.2f} um "
        f"({core_width * core_height / 1e6:.3f} mm2, {round(core_height / row_height)} rows), "
        f"{utilization:.1%} utilization")
    say(f"  die                        {die_width:.2f} x {die_height:.2f} um, "
        f"aspect {die_width / die_height:.2f}, core margin {margin_x:.2f} / {margin_y:.2f} um")

    # towers: running-sum pair, gap, history pair, north band
    towers = {0: {}, 1: {}}
    for name, cell in macros:
        pass_index, store = role_of(name, cell, macro_views)
        towers[pass_index].setdefault(store, []).append((name, cell))
    for pass_index, tower in towers.items():
        for store in ("sums", "history"):
            if len(tower.get(store, [])) != 2:
                sys.exit(f"pass {pass_index}: expected two {store} SRAMs, found {tower.get(store)}")
            tower[store].sort()

    def rows_up(y):
        return core[1] + snap_up(y - core[1], row_height)

    sum_view = macro_views[towers[0]["sums"][0][1]]
    history_view = macro_views[towers[0]["history"][0][1]]
    slots = []
    y = core[1]
    slots.append(("sums", 0, "up", y))
    y = rows_up(y + sum_view["height"]) + snap(sum_channel_target, row_height)
    slots.append(("sums", 1, "down", y))
    y = rows_up(y + sum_view["height"]) + snap(tower_gap_target, row_height)
    slots.append(("history", 0, "up", y))
    y = rows_up(y + history_view["height"]) + snap(history_channel_target, row_height)
    slots.append(("history", 1, "down", y))
    tower_top = y + history_view["height"]
    north_band = core[3] - tower_top
    if north_band < north_band_min:
        sys.exit(f"north band {north_band:.1f} um is under {north_band_min} um: the core is too low for the towers")

    tower_width = max(sum_view["width"], history_view["width"])
    tower_x = {
        0: core[0] + snap_up(tower_inset, site_width),
        1: core[0] + snap_down(core_width - tower_inset - tower_width, site_width),
    }
    center_width = tower_x[1] - (tower_x[0] + tower_width)

    channel = {}
    say("  towers, south to north     y (um)    height   orientation")
    placements = []
    for store, index, facing, y in slots:
        view = sum_view if store == "sums" else history_view
        if facing == "up":
            orientation = "MX" if view["edge"] == "bottom" else "R0"
        else:
            orientation = "R0" if view["edge"] == "bottom" else "MX"
        label = f"{'running-sum' if store == 'sums' else 'history'} macro {'AB'[index]}"
        say(f"    {label:24} {y:8.2f}  {view['height']:7.2f}   {orientation}, pins {facing}")
        for pass_index in (0, 1):
            name, cell = towers[pass_index][store][index]
            placements.append((name, cell, tower_x[pass_index], y, orientation, label, pass_index))
        channel[(store, index)] = (y, y + view["height"])
    sum_channel = channel[("sums", 1)][0] - channel[("sums", 0)][1]
    gap = channel[("history", 0)][0] - channel[("sums", 1)][1]
    history_channel = channel[("history", 1)][0] - channel[("history", 0)][1]
    say(f"  running-sum channel        {sum_channel:.2f} um")
    say(f"  gap                        {gap:.2f} um")
    say(f"  history channel            {history_channel:.2f} um")
    say(f"  north band                 {north_band:.2f} um")
    say(f"  towers                     x {tower_x[0]:.2f} (pass 0) and {tower_x[1]:.2f} (pass 1), "
        f"{tower_x[0] - core[0]:.2f} and {core[2] - tower_x[1] - tower_width:.2f} um from the core edges")
    say(f"  center between towers      {center_width:.2f} um")

    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        for name, cell, x, y, orientation, label, pass_index in placements:
            out.write(f"# pass {pass_index}, {label}\n")
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.2f} {y:.2f}}} "
                      f"-orientation {orientation} -exact\n")

    # keep-outs: gaps closed to cells, channel mouths thinned, a strip on each pin edge
    blockages = []
    for pass_index in (0, 1):
        x1, x2 = tower_x[pass_index], tower_x[pass_index] + tower_width
        inner = x2 if pass_index == 0 else x1
        mouth = (inner, inner + MOUTH_DEPTH) if pass_index == 0 else (inner - MOUTH_DEPTH, inner)
        low, high = channel[("sums", 1)][1], channel[("history", 0)][0]
        blockages.append((f"pass {pass_index} tower gap", (x1, low, x2, high), None))
        for store, width in (("sums", sum_channel), ("history", history_channel)):
            low, high = channel[(store, 0)][1], channel[(store, 1)][0]
            blockages.append((f"pass {pass_index} {store} channel mouth", (mouth[0], low, mouth[1], high), MOUTH_DENSITY))
            blockages.append((f"pass {pass_index} {store} pin edge A", (x1, low, x2, low + PIN_EDGE_HALO), None))
            blockages.append((f"pass {pass_index} {store} pin edge B", (x1, high - PIN_EDGE_HALO, x2, high), None))
    with open(os.path.join(args.out, "blockages.tcl"), "w") as out:
        for label, (x1, y1, x2, y2), density in blockages:
            out.write(f"# {label}\n")
            extra = f" -max_density {density}" if density else ""
            out.write(f"create_blockage -region {{{x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}}}{extra}\n")

    # pins
    edges = read_pin_order(args.pin_order, ports)
    if set(edges) != {"north", "west"}:
        sys.exit(f"pin order: edges {sorted(edges)}, expected north and west")
    north = edges["north"]
    places = {
        "tower0": tower_x[0] + tower_width / 2,
        "tower1": tower_x[1] + tower_width / 2,
        "die": die_width / 2,
    }
    centres = {}
    for entry in settings.get("MBE_NORTH_GROUPS", []):
        prefix, _, place = entry.partition("=")
        if place in places:
            centres[prefix] = places[place]
        elif re.fullmatch(r"centre:0?\.\d+", place):
            centres[prefix] = tower_x[0] + tower_width + center_width * float(place.split(":")[1])
        else:
            sys.exit(f"settings: MBE_NORTH_GROUPS cannot place {entry}")
    if sorted(centres) != ["m_axis", "s_axil", "s_axis"]:
        sys.exit(f"settings: MBE_NORTH_GROUPS places {sorted(centres)}, expected s_axis, m_axis and s_axil")
    spans = {
        "s_axis": (centres["s_axis"], STREAM_PITCH),
        "m_axis": (centres["m_axis"], STREAM_PITCH),
        "s_axil": (centres["s_axil"], REGISTER_PITCH),
    }
    lines = []
    say("  north pins, west to east")
    previous_end = 0.0
    for prefix, (center, pitch) in spans.items():
        bits = [bit for bit in north if bit.startswith(prefix + "_")]
        if north[len(lines):len(lines) + len(bits)] != bits:
            sys.exit(f"pin order: the {prefix}_ pins are not one block in the north section")
        start = snap(center - pitch * (len(bits) - 1) / 2, TRACK_X)
        if start <= previous_end + pitch:
            sys.exit(f"north pins of {prefix}_ overlap the group before")
        for index, bit in enumerate(bits):
            x = start + snap(index * pitch, TRACK_X)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {NORTH_LAYER} "
                         f"-location {{{x:.2f} {die_height - PIN_LENGTH / 2:.2f}}} -pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}")
            previous_end = x
        say(f"    {prefix}_*  {len(bits):3} pins, x {start:.2f} to {previous_end:.2f} um, pitch {pitch} um")
    if len(lines) != len(north):
        sys.exit("pin order: the north section holds pins of no known interface")

    west = edges["west"]
    tests = [bit for bit in west if is_test_pin(bit)]
    clocks = [bit for bit in west if not is_test_pin(bit)]
    if west != clocks + tests:
        sys.exit("pin order: clocks and resets must come before the test pins in the west section")
    history_middle = (channel[("history", 0)][1] + channel[("history", 1)][0]) / 2
    north_middle = (tower_top + core[3]) / 2
    say("  west pins, south to north")
    for bits, center, label in ((clocks, history_middle, "clocks and resets"), (tests, north_middle, "test")):
        start = snap(center - WEST_PITCH * (len(bits) - 1) / 2, TRACK_Y)
        for index, bit in enumerate(bits):
            y = start + snap(index * WEST_PITCH, TRACK_Y)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {WEST_LAYER} "
                         f"-location {{{PIN_LENGTH / 2:.2f} {y:.2f}}} -pin_size {{{PIN_LENGTH} {PIN_WIDTH}}}")
        say(f"    {label:18} {len(bits):3} pins, y {start:.2f} to {y:.2f} um")
    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "floorplan.txt"), "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
