#!/usr/bin/env python3
"""Holds a placed DEF of mbe and the flow settings to the floorplan and scan targets.

Exit status 0 only when every check passes; a file that cannot be read or a
section that is missing is a failure.
"""

import argparse
import re
import sys
from collections import defaultdict

# targets of the floorplan, as windows of the product's settings
WINDOWS = {
    "START_UTILIZATION": "MBE_CHECK_START_UTILIZATION",
    "PLACED_UTILIZATION": "MBE_CHECK_PLACED_UTILIZATION",
    "ASPECT": "MBE_CHECK_ASPECT",
    "TOWER_INSET": "MBE_CHECK_TOWER_INSET",
    "SUM_CHANNEL": "MBE_CHECK_SUM_CHANNEL",
    "TOWER_GAP": "MBE_CHECK_TOWER_GAP",
    "HISTORY_CHANNEL": "MBE_CHECK_HISTORY_CHANNEL",
}
START_UTILIZATION = PLACED_UTILIZATION = ASPECT = TOWER_INSET = None
SUM_CHANNEL = TOWER_GAP = HISTORY_CHANNEL = NORTH_BAND_MIN = None
MIN_LAYER = "Metal2"
MAX_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
CLOCK_PINS = {"clk", "ctl_clk", "rst_n", "ctl_rst_n"}
TEST_PREFIXES = ("scan_", "mbist_")

# targets of scan
CHAINS = 8
CONTROL_CHAIN = 7
CHAIN_BALANCE = 1.05
MAX_FANOUT = 8
MAX_ENABLE_DEPTH = 10

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
PLAIN_FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dfbb|edf)")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

failures = []


def check(condition, item, detail):
    print(f"{'PASS' if condition else 'FAIL'} {item}: {detail}")
    if not condition:
        failures.append(item)


def within(value, bounds):
    return bounds[0] <= value <= bounds[1]


# inputs

def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            pins = {}
            low, high = None, None
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                if "USE SIGNAL" in pin.group(2):
                    for rect in re.finditer(r"RECT\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)", pin.group(2)):
                        y1, y2 = float(rect.group(1)), float(rect.group(2))
                        low = min(y1, y2) if low is None else min(low, y1, y2)
                        high = max(y1, y2) if high is None else max(high, y1, y2)
            edge = None
            if block and low is not None:
                height = float(size.group(2))
                edge = "bottom" if high <= 0.05 * height else "top" if low >= 0.95 * height else "both"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": block, "pins": pins, "edge": edge}
    return masters


def statements(section):
    """Statements of a DEF section, each starting with '-'."""
    for chunk in re.split(r";\s*\n", section):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else None

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((int(row.group(2)) / scale, int(row.group(3)) / scale, int(row.group(5)), int(row.group(7)) / scale))
    design["rows"] = rows

    components = {}
    body = section("COMPONENTS")
    if body is None:
        sys.exit(f"{path}: no COMPONENTS")
    for statement in statements(body):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[0]] = {
            "master": words[1],
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    body = section("PINS")
    if body is None:
        sys.exit(f"{path}: no PINS")
    for statement in statements(body):
        name = statement.split()[0]
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", statement))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "at": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    body = section("NETS")
    if body is None:
        sys.exit(f"{path}: no NETS")
    for statement in statements(body):
        name = statement.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = {"connections": connections,
                      "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))}
    design["nets"] = nets

    special = section("SPECIALNETS") or ""
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special))
    design["special_layers"] |= set(re.findall(r"\+\s+LAYER\s+(\S+)", special))

    blockages = []
    for statement in statements(section("BLOCKAGES") or ""):
        if not statement.startswith("PLACEMENT"):
            continue
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        partial = re.search(r"PARTIAL\s+([\d.]+)", statement)
        soft = "SOFT" in statement
        blockages.append({"box": tuple(int(value) / scale for value in rect.groups()),
                          "partial": float(partial.group(1)) if partial else None, "soft": soft})
    design["blockages"] = blockages
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def read_pin_order(path):
    edges = defaultdict(list)
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            section = re.fullmatch(r"\[(\w+)\]", line)
            if section:
                edge = section.group(1)
                continue
            found = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", line)
            if not found or edge is None:
                sys.exit(f"{path}: cannot read '{line}'")
            if found.group(2) is None:
                edges[edge].append(found.group(1))
            else:
                first, last = int(found.group(2)), int(found.group(3))
                step = 1 if last >= first else -1
                edges[edge].extend(f"{found.group(1)}[{bit}]" for bit in range(first, last + step, step))
    return edges


def unescape(name):
    return name.replace("\\", "")


# checks

def box_of(component, masters):
    master = masters[component["master"]]
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, masters, start_text):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    check(within(aspect, ASPECT), "outline", f"die {x2 - x1:.1f} x {y2 - y1:.1f} um, north to east side {aspect:.2f}")

    rows = design["rows"]
    check(bool(rows), "rows", f"{len(rows)} rows")
    if not rows:
        return None
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + masters["__site_height"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check(False, "masters", f"{component['master']} has no LEF")
            continue
        if master["block"]:
            macro_area += master["width"] * master["height"]
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += master["width"] * master["height"]
    placed = (cell_area + macro_area) / core_area
    check(within(placed, PLACED_UTILIZATION), "utilization placed",
          f"{placed:.1%} of the core ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")
    if start_text is None:
        check(False, "utilization start", "no floorplan derivation given")
    else:
        found = re.search(r"core\s+[\d.]+ x [\d.]+ um .*?([\d.]+)% utilization", start_text)
        check(found is not None and within(float(found.group(1)) / 100, START_UTILIZATION), "utilization start",
              f"{found.group(1) if found else 'no'}% in the floorplan derivation")
    return core


def check_macros(design, masters, core):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    check(len(macros) == 8, "macro count", f"{len(macros)} SRAMs")
    middle = (core[0] + core[2]) / 2
    towers = defaultdict(list)
    gaps_found = []
    for name, component in macros.items():
        found = re.search(r"u_pass([01])", name)
        if not found:
            check(False, "macro tower", f"{unescape(name)} belongs to neither pass")
            continue
        towers[int(found.group(1))].append((name, component))
    for index in (0, 1):
        tower = sorted(towers[index], key=lambda item: item[1]["at"][1])
        if len(tower) != 4:
            check(False, f"tower {index}", f"{len(tower)} SRAMs, 4 expected")
            continue
        boxes = [box_of(component, masters) for _, component in tower]
        west = all(box[2] <= middle for box in boxes)
        east = all(box[0] >= middle for box in boxes)
        check(west if index == 0 else east, f"tower {index} side", "west" if west else "east" if east else "mixed")
        inset = boxes[0][0] - core[0] if index == 0 else core[2] - boxes[0][2]
        aligned = max(abs(box[0] - boxes[0][0]) for box in boxes) < 1.0
        check(within(inset, TOWER_INSET) and aligned, f"tower {index} inset", f"{inset:.1f} um from the core edge")

        expected = [("512x64", "up"), ("512x64", "down"), ("1024x64", "up"), ("1024x64", "down")]
        for (name, component), (size, facing) in zip(tower, expected):
            master = masters[component["master"]]
            flipped = component["orient"] in ("FS", "S")
            edge = master["edge"]
            if edge == "bottom":
                pins = "up" if flipped else "down"
            elif edge == "top":
                pins = "down" if flipped else "up"
            else:
                pins = "neither edge"
            check(size in component["master"] and pins == facing, f"macro {unescape(name)}",
                  f"{component['master']} {component['orient']}, pins {pins}, {facing} expected")
        gaps = [boxes[i + 1][1] - boxes[i][3] for i in range(3)]
        check(within(gaps[0], SUM_CHANNEL), f"tower {index} running-sum channel", f"{gaps[0]:.1f} um")
        check(within(gaps[1], TOWER_GAP), f"tower {index} gap", f"{gaps[1]:.1f} um")
        check(within(gaps[2], HISTORY_CHANNEL), f"tower {index} history channel", f"{gaps[2]:.1f} um")
        check(core[3] - boxes[3][3] >= NORTH_BAND_MIN, f"tower {index} north band", f"{core[3] - boxes[3][3]:.1f} um")

        # keep-outs: the gap closed to cells, both channel mouths thinned
        gap = (boxes[0][0], boxes[1][3], boxes[0][2], boxes[2][1])
        gaps_found.append(gap)
        hard = [b["box"] for b in design["blockages"] if b["partial"] is None and not b["soft"]]
        covered = any(b[0] <= gap[0] + 0.01 and b[1] <= gap[1] + 0.01 and b[2] >= gap[2] - 0.01 and b[3] >= gap[3] - 0.01
                      for b in hard)
        check(covered, f"tower {index} gap keep-out", "a hard placement blockage spans the gap")
        inner = boxes[0][2] if index == 0 else boxes[0][0]
        for label, low, high in (("running-sum", boxes[0][3], boxes[1][1]), ("history", boxes[2][3], boxes[3][1])):
            thinned = [b for b in design["blockages"]
                       if (b["partial"] is not None or b["soft"]) and b["box"][1] <= low + 0.01 and b["box"][3] >= high - 0.01
                       and b["box"][0] <= inner + 0.01 <= b["box"][2] + 0.02]
            check(bool(thinned), f"tower {index} {label} channel mouth", f"{len(thinned)} partial blockages at the inner mouth")

    # no cell on a macro, a tower gap or a hard keep-out
    keepouts = [b["box"] for b in design["blockages"] if b["partial"] is None and not b["soft"]]
    keepouts += [box_of(component, masters) for component in macros.values()]
    keepouts += gaps_found
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["at"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(unescape(name))
    check(not intruders, "keep-outs", f"{len(intruders)} cells on a macro, a tower gap or a hard blockage {intruders[:3]}")
    unplaced = [unescape(n) for n, c in design["components"].items() if c["at"] is None]
    check(not unplaced, "placement", f"{len(unplaced)} unplaced instances {unplaced[:3]}")


def check_pins(design, order):
    x1, y1, x2, y2 = design["die"]
    pins = design["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = set(order.get("north", [])) | set(order.get("west", []))
    check(listed == signals, "pin order file", f"{len(listed)} listed, {len(signals)} signal pins in the layout, "
          f"unlisted {sorted(signals - listed)[:4]}, absent {sorted(listed - signals)[:4]}")
    for edge, coordinate, position, along in (("north", 1, y2, 0), ("west", 0, x1, 1)):
        names = [name for name in order.get(edge, []) if name in pins]
        off = [name for name in names if pins[name]["at"] is None or abs(pins[name]["at"][coordinate] - position) > 2.0]
        check(not off, f"{edge} edge pins", f"{len(names) - len(off)} of {len(names)} on the {edge} edge, off: {off[:4]}")
        placed = [pins[name]["at"][along] for name in names if pins[name]["at"] is not None]
        in_order = all(a < b for a, b in zip(placed, placed[1:]))
        check(in_order, f"{edge} edge order", "as in the pin order file" if in_order else "differs from the pin order file")
    groups = ["s_axis_", "m_axis_", "s_axil_"]
    north = order.get("north", [])
    spans = []
    for prefix in groups:
        xs = [pins[name]["at"][0] for name in north if name.startswith(prefix) and name in pins and pins[name]["at"]]
        spans.append((min(xs), max(xs)) if xs else None)
    ordered = all(spans) and all(spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
    check(ordered, "north interfaces", "input stream, output stream, AXI4-Lite from west to east" if ordered
          else f"spans {spans}")
    wrong = [name for name in signals if not (name.startswith(("s_axis_", "m_axis_", "s_axil_")) or name in order.get("west", []))]
    check(not wrong, "west edge content", f"pins that belong elsewhere: {wrong[:4]}")

    # west edge: clocks and resets at the history channel, the test pins above them
    west = [name for name in order.get("west", []) if name in pins and pins[name]["at"] is not None]
    clocks = [name for name in west if name in CLOCK_PINS]
    tests = [name for name in west if name.startswith(TEST_PREFIXES) or name == "test_mode"]
    other = sorted(set(west) - set(clocks) - set(tests))
    top_clock = max((pins[name]["at"][1] for name in clocks), default=y1)
    low = [name for name in tests if pins[name]["at"][1] <= top_clock]
    check(not other and not low and clocks and tests, "west edge groups",
          f"{len(clocks)} clock and reset pins, {len(tests)} test pins, "
          f"neither {other[:4]}, test pins not north of the clocks {low[:4]}")


def check_layers(design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    check(low == MIN_LAYER and high == MAX_LAYER, "routing layers", f"flow settings {low}..{high}, {MIN_LAYER}..{MAX_LAYER} expected")
    used = set()
    for net in design["nets"].values():
        used |= net["layers"]
    for pin in design["pins"].values():
        used |= pin["layers"]
    used |= design["special_layers"]
    check(FORBIDDEN_LAYER not in used, f"no {FORBIDDEN_LAYER}", f"layers used: {sorted(used)}")
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    on_top = all(pin["layers"] == {SUPPLY_LAYER} for pin in supplies)
    check(bool(supplies) and on_top, "supply pins", f"{len(supplies)} supply pins, all on {SUPPLY_LAYER}: {on_top}")


def check_scan(design, masters):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = name

    def direction(inst, pin):
        if inst == "PIN":
            return design["pins"][pin]["direction"]
        return masters[components[inst]["master"]]["pins"].get(pin, "INOUT")

    def driver(net):
        for inst, pin in nets[net]["connections"]:
            if inst == "PIN" and direction(inst, pin) == "INPUT":
                return ("PIN", pin)
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def source_port(net, through_gates=True):
        for _ in range(64):
            found = driver(net) if net in nets else None
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if CLOCK_GATE.match(master) and through_gates:
                net = pin_net.get((inst, "CLK"))
            elif REPEATER.match(master):
                net = pin_net.get((inst, "A"))
            else:
                return None
            if net is None:
                return None
        return None

    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = [unescape(name) for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    check(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops left without scan {plain[:3]}")

    def loads(net):
        """Input pins on a net, through repeaters."""
        found = []
        for inst, pin in nets.get(net, {"connections": []})["connections"]:
            if inst == "PIN":
                if direction(inst, pin) == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            if direction(inst, pin) != "INPUT":
                continue
            if REPEATER.match(components[inst]["master"]):
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                if out:
                    found.extend(loads(out))
            else:
                found.append((inst, pin))
        return found

    seen = set()
    lengths = {}
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        net = pin_net.get(("PIN", start))
        chain = []
        end = None
        for _ in range(len(flops) + 1):
            if net is None:
                break
            targets = [item for item in loads(net) if item[1] == "SCD" or item[0] == "PIN" and item[1].startswith("scan_out")]
            if len(targets) != 1:
                end = f"{len(targets)} scan loads on {unescape(net)}"
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
                break
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
        check(end == f"scan_out[{index}]", f"chain {index} ends", f"{start} reaches {end}")
        clocks = {source_port(pin_net.get((inst, "CLK"))) for inst in chain}
        expected = "ctl_clk" if index == CONTROL_CHAIN else "clk"
        spares = sum(1 for inst in chain if SPARE_FLOP.match(inst))
        check(clocks == {expected}, f"chain {index} clock",
              f"{len(chain)} flops, {spares} of them spare, on {sorted(map(str, clocks))}")
        repeated = seen & set(chain)
        seen |= set(chain)
        check(not repeated, f"chain {index} unique", f"{len(repeated)} flops also on an earlier chain")
        if chain:
            last = chain[-1]
            first_stage = source_port(pin_net.get((last, "D")), through_gates=False) in ("rst_n", "ctl_rst_n")
            check(not first_stage, f"chain {index} end", f"last flop {unescape(last)}"
                  + (" is a synchronizer's first stage" if first_stage else ""))
        lengths[index] = len(chain)
    missing = flops - seen
    spares = sum(1 for inst in seen if SPARE_FLOP.match(inst))
    check(not missing, "chain coverage", f"{len(seen)} of {len(flops)} scan flops on a chain, {spares} of them spare, "
          f"e.g. missing {[unescape(m) for m in list(missing)[:3]]}")
    core = [lengths[i] for i in range(CHAINS) if i != CONTROL_CHAIN]
    balanced = min(core) > 0 and max(core) / min(core) <= CHAIN_BALANCE
    check(balanced, "chain balance", f"clk chains {min(core)} to {max(core)} flops")

    # scan_en reaches every scan enable through buffers alone, within the fanout limit
    enables = {(inst, "SCE") for inst in flops}
    reached = set()
    worst_fanout = 0
    depth = 0
    frontier = [pin_net.get(("PIN", "scan_en"))]
    level = 0
    while frontier:
        following = []
        for net in frontier:
            if net is None:
                continue
            members = [item for item in nets[net]["connections"] if item[0] != "PIN" and direction(*item) == "INPUT"]
            worst_fanout = max(worst_fanout, len(members))
            for inst, pin in members:
                if REPEATER.match(components[inst]["master"]):
                    following.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
                else:
                    reached.add((inst, pin))
                    depth = max(depth, level)
        frontier = following
        level += 1
    check(enables <= reached, "scan enable", f"{len(enables & reached)} of {len(enables)} scan enables on scan_en's tree")
    check(worst_fanout <= MAX_FANOUT and depth <= MAX_ENABLE_DEPTH, "scan enable tree", f"{depth} buffer levels, largest fanout {worst_fanout}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--floorplan", help="the derivation that the floorplan script printed")
    parser.add_argument("--settings", required=True, help="the product's settings file")
    args = parser.parse_args()

    product = read_make_settings(args.settings)
    for name, key in WINDOWS.items():
        values = product.get(key, "").split()
        try:
            bounds = tuple(float(value) for value in values)
        except ValueError:
            bounds = ()
        if len(bounds) != 2:
            sys.exit(f"{args.settings}: {key} must hold a low and a high bound, holds '{product.get(key)}'")
        globals()[name] = bounds
    try:
        globals()["NORTH_BAND_MIN"] = float(product.get("MBE_NORTH_BAND_MIN", ""))
    except ValueError:
        sys.exit(f"{args.settings}: MBE_NORTH_BAND_MIN is not a number")

    masters = read_lef(args.lef)
    site = None
    for path in args.lef:
        with open(path) as handle:
            found = re.search(r"SITE\s+CoreSite.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", handle.read(), re.S)
            if found:
                site = float(found.group(1))
    if site is None:
        sys.exit("no CoreSite in the LEF files")
    masters["__site_height"] = site
    design = read_def(args.def_file)
    settings = read_make_settings(args.config)
    order = read_pin_order(args.pin_order)
    start_text = open(args.floorplan).read() if args.floorplan else None

    core = check_outline(design, masters, start_text)
    if core:
        check_macros(design, masters, core)
    check_pins(design, order)
    check_layers(design, settings)
    check_scan(design, masters)

    if failures:
        print(f"floorplan check: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
