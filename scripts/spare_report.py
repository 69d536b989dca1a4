#!/usr/bin/env python3
"""Spare cell clusters of a layout of mbe against the rules of the specification.

Exit status 0 only when every rule holds; a file, section or line that cannot
be read is a failure.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

REACH_LIMIT = 150.0

KINDS = {
    "inv_0": "sg13g2_inv_2",
    "inv_1": "sg13g2_inv_2",
    "nand_0": "sg13g2_nand2_1",
    "nand_1": "sg13g2_nand2_1",
    "nor_0": "sg13g2_nor2_1",
    "nor_1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_sdfrbp_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIES = ("tielo", "tiehi")

# the repair may size the spare flop, which is not dont_touch
FLOP_MASTER = re.compile(r"^sg13g2_sdfrbp_\d+$")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
GATE_NAME = re.compile(r"^spare_gate_(\d+)$")
GATE_MASTER = "sg13g2_slgcp_1"
ENABLE_NAME = "spare_enable"
GROUP_LIMIT = 10
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tap|tie)")
SPACER = re.compile(r"^sg13g2_(fill|decap)")

failures = []


class Unreadable(Exception):
    pass


def check(condition, item, detail):
    print(f"{'PASS' if condition else 'FAIL'} {item}: {detail}")
    if not condition:
        failures.append(item)


def unescape(name):
    return name.replace("\\", "")


# inputs

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    site_height = None
    for path in paths:
        text = read_text(path)
        site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            site_height = float(site.group(1))
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s", text, re.S | re.M):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": re.search(r"CLASS\s+BLOCK", body) is not None, "pins": pins}
    if site_height is None:
        raise Unreadable("no CoreSite in the LEF files")
    return masters, site_height


def statements(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if found is None:
        raise Unreadable(f"{path}: no {name} section")
    chunks = [chunk.strip() for chunk in re.split(r";\s*\n", found.group(2))]
    chunks = [chunk for chunk in chunks if chunk]
    if any(not chunk.startswith("-") for chunk in chunks):
        bad = next(chunk for chunk in chunks if not chunk.startswith("-"))
        raise Unreadable(f"{path}: unparsed line in {name}: '{bad.splitlines()[0][:80]}'")
    if len(chunks) != int(found.group(1)):
        raise Unreadable(f"{path}: {len(chunks)} statements in {name}, {found.group(1)} declared")
    return [chunk[1:].strip() for chunk in chunks]


def read_def(path, masters):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units or not re.search(r"^END DESIGN", text, re.M):
        raise Unreadable(f"{path}: no UNITS or END DESIGN; the DEF is not whole")
    scale = float(units.group(1))

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append(tuple(int(value) / scale for value in row.groups()))
    if not rows:
        raise Unreadable(f"{path}: no ROW")

    components = {}
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 2 or words[1].startswith("+"):
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        name, master = words[0], words[1]
        if master not in masters:
            raise Unreadable(f"{path}: {unescape(name)} is a {master}, which no LEF holds")
        placed = placement.search(statement)
        at = (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None
        components[name] = {"master": master, "at": at, "orient": placed.group(4) if placed else None}

    ports = {}
    for statement in statements(text, "PINS", path):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        ports[statement.split()[0]] = direction.group(1) if direction else "INOUT"

    nets = {}
    pin_net = {}
    group = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(text, "NETS", path):
        head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0]
        name = head.split()[0]
        connections = group.findall(head)
        if group.sub(" ", head).split() != [name]:
            raise Unreadable(f"{path}: unparsed net '{head[:80]}'")
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    raise Unreadable(f"{path}: net {unescape(name)} names port {pin}, which PINS lacks")
            elif inst not in components:
                raise Unreadable(f"{path}: net {unescape(name)} names instance {unescape(inst)}, which COMPONENTS lacks")
            elif pin not in masters[components[inst]["master"]]["pins"]:
                raise Unreadable(f"{path}: net {unescape(name)} names pin {pin} of {unescape(inst)}, "
                                 f"which {components[inst]['master']} lacks")
            pin_net[(inst, pin)] = name
        nets[name] = connections
    return scale, rows, components, ports, nets, pin_net


def read_names(path, what):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise Unreadable(f"{path}:{number}: unparsed {what} line '{line}'")
        names.append(line)
    return set(names)


# layout

class Layout:
    def __init__(self, masters, components, ports, nets, pin_net):
        self.masters = masters
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pin_net = pin_net

    def direction(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin]
        return self.masters[self.components[inst]["master"]]["pins"].get(pin, "INOUT")

    def pins_of(self, inst, direction):
        master = self.masters[self.components[inst]["master"]]
        return [pin for pin, way in master["pins"].items() if way == direction]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN" and self.ports[pin] == "INPUT":
                return inst, pin
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def root(self, net):
        """The port or the cell output behind a net, through repeaters, and the first clock gate met."""
        gate = None
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None, gate
            inst, pin = found
            if inst == "PIN":
                return pin, gate
            master = self.components[inst]["master"]
            if CLOCK_GATE.match(master):
                gate = gate or inst
                net = self.pin_net.get((inst, "CLK"))
            elif REPEATER.match(master):
                net = self.pin_net.get((inst, "A"))
            else:
                return f"{unescape(inst)}/{pin}", gate
            if net is None:
                return None, gate
        return None, gate

    def scan_loads(self, net, seen=None):
        """Scan data pins and scan_out ports that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out[") and self.ports[pin] == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            if self.direction(inst, pin) != "INPUT":
                continue
            master = self.components[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((inst, pin))
            elif REPEATER.match(master) and pin == "A":
                out = self.pin_net.get((inst, "X")) or self.pin_net.get((inst, "Y"))
                if out:
                    found.extend(self.scan_loads(out, seen))
        return found

    def sinks(self, net, seen=None):
        """Input pins that a net reaches through repeaters, the repeaters left out."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            if self.direction(inst, pin) != "INPUT":
                continue
            if REPEATER.match(self.components[inst]["master"]):
                out = self.pin_net.get((inst, "X")) or self.pin_net.get((inst, "Y"))
                if out:
                    found.extend(self.sinks(out, seen))
            else:
                found.append((inst, pin))
        return found

    def chain(self, index):
        """Flops of chain index from scan_in to scan_out, and the fault that ends it early."""
        start = f"scan_in[{index}]"
        net = self.pin_net.get(("PIN", start))
        flops = []
        visited = set()
        while True:
            if net is None:
                return flops, f"open after {len(flops)} flops"
            targets = self.scan_loads(net)
            if len(targets) != 1:
                return flops, f"{len(targets)} scan loads on {unescape(net)} after {len(flops)} flops"
            inst, pin = targets[0]
            if inst == "PIN":
                return flops, None if pin == f"scan_out[{index}]" else f"ends at {pin}"
            if inst in visited:
                return flops, f"returns to {unescape(inst)}"
            visited.add(inst)
            flops.append(inst)
            net = self.pin_net.get((inst, "Q"))

    def other_pins(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            return None, []
        return net, [item for item in self.nets[net] if item != (inst, pin)]


def centre(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["at"][0] + width / 2, component["at"][1] + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--dont-touch", required=True, help="instances marked dont_touch, one a line")
    parser.add_argument("--used", help="spares that a metal-only change has used, one a line")
    parser.add_argument("--list", help="CSV file for the spare list")
    parser.add_argument("--list-command", default="scripts/spare_report.py --list",
                        help="the command named in the spare list's header")
    args = parser.parse_args()

    try:
        masters, site_height = read_lef(args.lef)
        scale, rows, components, ports, nets, pin_net = read_def(args.def_path, masters)
        dont_touch = read_names(args.dont_touch, "dont_touch")
        used = read_names(args.used, "used") if args.used else set()
    except Unreadable as error:
        print(f"FAIL parse: {error}")
        print("SPARE REPORT FAIL")
        return 1
    layout = Layout(masters, components, ports, nets, pin_net)
    print(f"spare report of {args.def_path}")

    # clusters by number
    clusters = defaultdict(dict)
    strays = []
    for name, component in components.items():
        found = SPARE_NAME.match(name)
        if not name.startswith("spare_") or GATE_NAME.match(name) or name == ENABLE_NAME:
            continue
        if found is None or found.group(2) not in KINDS:
            strays.append(name)
            continue
        clusters[int(found.group(1))][found.group(2)] = name
    unplaced = [name for members in clusters.values() for name in members.values() if components[name]["at"] is None]
    check(not strays, "spare names", f"{len(strays)} spare_* instances of no kind"
          + (f" ({', '.join(unescape(name) for name in strays[:4])})" if strays else ""))
    check(not unplaced, "spare placement", f"{len(unplaced)} spare cells not placed"
          + (f" ({', '.join(unplaced[:4])})" if unplaced else ""))
    if used:
        unknown = sorted(name for name in used if not any(name in members.values() for members in clusters.values())
                         and not (GATE_NAME.match(name) and name in components))
        check(not unknown, "used list", f"{len(used)} used spares listed, {len(unknown)} of them no spare cell "
              f"of the layout" + (f" ({', '.join(unknown[:4])})" if unknown else ""))

    # area and utilization
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spare_area = 0.0
    placed_area = 0.0
    spare_count = 0
    for name, component in components.items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if not master["block"] and SPACER.match(component["master"]):
            continue
        placed_area += area
        if SPARE_NAME.match(name):
            spare_area += area
            spare_count += 1
    flops = sum(1 for members in clusters.values() if "flop" in members)
    print(f"clusters {len(clusters)}, spare cells {spare_count} ({flops} flops), {spare_area:,.1f} um2, "
          f"{spare_area / len(clusters) if clusters else 0:.1f} um2 a cluster")
    print(f"core {core_area / 1e6:.4f} mm2, spares {spare_area / core_area:.2%} of it")
    print(f"utilization {placed_area / core_area:.2%} with the spares, {(placed_area - spare_area) / core_area:.2%} "
          f"without (cells but fillers and decap, and macros, over the core)")
    for name in sorted(used):
        if name in components:
            print(f"USED {name} ({components[name]['master']})")
    check(bool(clusters), "clusters", f"{len(clusters)} clusters")

    # complete clusters
    kind_failures = 0
    for number in sorted(clusters):
        members = clusters[number]
        missing = [f"{kind} ({master})" for kind, master in KINDS.items() if kind not in members]
        wrong = [f"{name} is {components[name]['master']}" for kind, name in members.items()
                 if not (FLOP_MASTER.match(components[name]["master"]) if kind == "flop"
                         else components[name]["master"] == KINDS[kind])]
        if missing or wrong:
            kind_failures += 1
            check(False, f"cluster {number} kinds", "; ".join(([f"missing {', '.join(missing)}"] if missing else [])
                                                              + wrong))
    if not kind_failures:
        check(True, "cluster kinds", f"{len(clusters)} clusters, each with all fifteen cells")
    resized = [f"{name} {components[name]['master']}" for members in clusters.values()
               for kind, name in members.items() if kind == "flop" and components[name]["master"] != KINDS["flop"]]
    if resized:
        print(f"spare flops sized by the repair: {', '.join(resized)}")

    # gates and ties: inputs on the low net, outputs open, dont_touch
    taken = set(used)
    counts = Counter()
    for number in sorted(clusters):
        members = clusters[number]
        low = f"spare_{number}_low"
        for kind, name in sorted(members.items()):
            if kind == "flop":
                continue
            counts["gates"] += 1
            if name not in dont_touch:
                check(False, f"dont_touch {name}", "not in the dont_touch list")
                counts["dont_touch"] += 1
            if name in used:
                continue
            loose = [f"{pin} on {unescape(pin_net[(name, pin)]) if (name, pin) in pin_net else 'no net'}"
                     for pin in layout.pins_of(name, "INPUT") if pin_net.get((name, pin)) != low]
            if loose:
                check(False, f"tied input {name}", f"{', '.join(loose)}, not on {low}")
                counts["inputs"] += 1
                taken.add(name)
            for pin in layout.pins_of(name, "OUTPUT"):
                net, others = layout.other_pins(name, pin)
                if kind == "tielo":
                    foreign = [f"{unescape(inst)}/{other}" for inst, other in others
                               if (inst not in members.values() or layout.direction(inst, other) != "INPUT")
                               and (inst, other) != (ENABLE_NAME, "D")]
                    if net != low or foreign:
                        check(False, f"open output {name}", f"{pin} on {unescape(net) if net else 'no net'}, "
                              f"{low} expected with its cluster's inputs alone (and the enable register's D)"
                              + (f", also drives {', '.join(foreign[:4])}" if foreign else ""))
                        counts["outputs"] += 1
                        taken.add(name)
                elif others:
                    check(False, f"open output {name}", f"{pin} on net {unescape(net)} with "
                          + ", ".join(f"{unescape(inst)}/{other}" for inst, other in others[:4])
                          + (f" and {len(others) - 4} more" if len(others) > 4 else ""))
                    counts["outputs"] += 1
                    taken.add(name)
    if not counts["dont_touch"]:
        check(True, "dont_touch", f"{counts['gates']} spare gates and ties in the dont_touch list")
    if not counts["inputs"]:
        check(True, "tied inputs", "every input of the unused spare gates on its cluster's low net")
    if not counts["outputs"]:
        check(True, "open outputs", "every output of the unused spare gates and tiehi open, every tielo "
              "driving its cluster's inputs alone")

    # spare flops: D tied, clock, reset and scan enable on their trees
    reset_roots = Counter()
    for name, component in components.items():
        if SCAN_FLOP.match(component["master"]) and not SPARE_NAME.match(name):
            net = pin_net.get((name, "RESET_B"))
            if net:
                reset_roots[layout.root(net)[0]] += 1
    core_reset = reset_roots.most_common(1)[0][0] if reset_roots else None
    flop_names = {}
    flop_failures = 0
    groups = defaultdict(list)
    for number in sorted(clusters):
        name = clusters[number].get("flop")
        if name is None:
            continue
        flop_names[name] = number
        problems = []
        if name in dont_touch:
            problems.append("dont_touch, which keeps the tree builder off its clock")
        data = pin_net.get((name, "D"))
        if name not in used and data != f"spare_{number}_low":
            problems.append(f"D on {unescape(data) if data else 'no net'}, not spare_{number}_low")
        if name not in used and layout.other_pins(name, "Q_N")[1]:
            problems.append("Q_N connected")
        clock = pin_net.get((name, "CLK"))
        clock_root, gate = layout.root(clock) if clock else (None, None)
        if clock is None or clock_root is None:
            problems.append("CLK unconnected")
        elif clock_root != "clk":
            problems.append(f"CLK from {clock_root}")
        elif gate is None:
            problems.append("CLK on the ungated clk tree")
        elif not GATE_NAME.match(gate):
            problems.append(f"CLK through gate {unescape(gate)}, no spare clock gate")
        else:
            groups[gate].append(name)
        reset = pin_net.get((name, "RESET_B"))
        reset_root = layout.root(reset)[0] if reset else None
        if reset is None or reset_root is None:
            problems.append("RESET_B unconnected")
        elif reset_root != core_reset:
            problems.append(f"RESET_B from {reset_root}, the core reset tree is {core_reset}")
        enable = pin_net.get((name, "SCE"))
        enable_root = layout.root(enable)[0] if enable else None
        if enable is None or enable_root is None:
            problems.append("SCE unconnected")
        elif enable_root != "scan_en":
            problems.append(f"SCE from {enable_root}")
        if problems:
            flop_failures += 1
            check(False, f"flop {name}", "; ".join(problems))
    if not flop_failures:
        check(True, "spare flops", f"{len(flop_names)}, unused ones with D on the low net, every one with CLK "
              f"behind a spare clock gate, RESET_B on the core reset tree ({core_reset}), SCE on scan_en's tree")

    # spare clock gates: on the ungated tree, enabled by the enable register
    # alone unless a change has opened them, at most GROUP_LIMIT flops each
    gates = sorted((name for name in components if GATE_NAME.match(name)),
                   key=lambda item: int(GATE_NAME.match(item).group(1)))
    check(bool(gates), "spare clock gates", f"{len(gates)} spare_gate_* instances")
    gate_failures = 0
    for gate in gates:
        problems = []
        master = components[gate]["master"]
        if master != GATE_MASTER:
            problems.append(f"a {master}, not {GATE_MASTER}")
        clock = pin_net.get((gate, "CLK"))
        clock_root, above = layout.root(clock) if clock else (None, None)
        if clock_root != "clk" or above is not None:
            problems.append(f"CLK from {clock_root}" + (f" through gate {unescape(above)}" if above else "")
                            + ", not the ungated clk tree")
        enable = pin_net.get((gate, "GATE"))
        enable_root = layout.root(enable)[0] if enable else None
        if gate in used:
            print(f"OPENED {gate}: GATE from {enable_root}")
        elif enable_root != f"{ENABLE_NAME}/Q":
            problems.append(f"GATE from {enable_root}, not {ENABLE_NAME}/Q")
        test = pin_net.get((gate, "SCE"))
        test_root = layout.root(test)[0] if test else None
        if test_root != "scan_en":
            problems.append(f"SCE from {test_root}, not scan_en")
        output = pin_net.get((gate, "GCLK"))
        sinks = layout.sinks(output) if output else []
        strangers = [f"{unescape(inst)}/{pin}" for inst, pin in sinks if inst not in flop_names]
        if strangers:
            problems.append(f"GCLK also clocks {', '.join(strangers[:4])}")
        members = groups.get(gate, [])
        if not members or len(members) > GROUP_LIMIT:
            problems.append(f"{len(members)} spare flops, 1 to {GROUP_LIMIT} expected")
        gate_at = centre(components[gate], masters) if components[gate]["at"] else None
        farthest = max((abs(centre(components[flop], masters)[0] - gate_at[0])
                        + abs(centre(components[flop], masters)[1] - gate_at[1])
                        for flop in members if components[flop]["at"]), default=0.0) if gate_at else float("nan")
        clusters_of = " ".join(str(flop_names[flop]) for flop in sorted(members, key=lambda item: flop_names[item]))
        print(f"GROUP {gate}: {len(members)} flops of clusters {clusters_of}, farthest {farthest:.1f} um")
        if problems:
            gate_failures += 1
            check(False, f"gate {gate}", "; ".join(problems))
    if gates and not gate_failures:
        sizes = Counter(len(members) for members in groups.values())
        check(True, "gate groups", f"{len(gates)} gates on the ungated clk tree, each enabled by {ENABLE_NAME} "
              f"and scan_en, clocking spare flops alone, groups of "
              + ", ".join(f"{size} flops x {count}" for size, count in sorted(sizes.items())))

    # the enable register, the one spare flop on the ungated tree
    problems = []
    if ENABLE_NAME not in components:
        problems.append("missing")
    else:
        if not FLOP_MASTER.match(components[ENABLE_NAME]["master"]):
            problems.append(f"a {components[ENABLE_NAME]['master']}")
        if ENABLE_NAME in dont_touch:
            problems.append("dont_touch, which keeps the tree builder off its clock")
        clock = pin_net.get((ENABLE_NAME, "CLK"))
        clock_root, above = layout.root(clock) if clock else (None, None)
        if clock_root != "clk" or above is not None:
            problems.append(f"CLK from {clock_root}" + (f" through gate {unescape(above)}" if above else "")
                            + ", not the ungated clk tree")
        data = pin_net.get((ENABLE_NAME, "D"))
        tie = re.fullmatch(r"spare_(\d+)_low", data or "")
        if tie is None:
            problems.append(f"D on {unescape(data) if data else 'no net'}, not a cluster's low net")
        reset = pin_net.get((ENABLE_NAME, "RESET_B"))
        if (layout.root(reset)[0] if reset else None) != core_reset:
            problems.append(f"RESET_B not on the core reset tree ({core_reset})")
        test = pin_net.get((ENABLE_NAME, "SCE"))
        if (layout.root(test)[0] if test else None) != "scan_en":
            problems.append("SCE not on scan_en's tree")
        output = pin_net.get((ENABLE_NAME, "Q"))
        loads = layout.sinks(output) if output else []
        enabled = {inst for inst, pin in loads if pin == "GATE" and GATE_NAME.match(inst)}
        strangers = [f"{unescape(inst)}/{pin}" for inst, pin in loads
                     if not (pin == "GATE" and GATE_NAME.match(inst)) and pin != "SCD"]
        closed = [gate for gate in gates if gate not in used and gate not in enabled]
        if strangers:
            problems.append(f"Q also drives {', '.join(strangers[:4])}")
        if closed:
            problems.append(f"Q misses {', '.join(closed[:4])}")
    if problems:
        check(False, f"enable {ENABLE_NAME}", "; ".join(problems))
    else:
        check(True, "enable register", f"{ENABLE_NAME} on the ungated clk tree, D on {data}, RESET_B on the core "
              f"reset tree, SCE on scan_en's tree, Q enabling {len(enabled)} gates")

    # scan chains
    chain_count = len([port for port in ports if re.fullmatch(r"scan_in\[\d+\]", port)])
    on_chain = {}
    chain_failures = 0
    summary = []
    for index in range(chain_count):
        members, fault = layout.chain(index)
        spares = [inst for inst in members if inst in flop_names or inst == ENABLE_NAME]
        for inst in spares:
            on_chain[inst] = index
        summary.append(f"{index}: {len(spares)} of {len(members)}")
        if fault:
            chain_failures += 1
            check(False, f"chain {index}", f"scan_in[{index}] {fault}, {len(spares)} spare flops before it")
    check(chain_count > 0, "chains", f"{chain_count} scan_in ports")
    for name in sorted(flop_names, key=lambda item: flop_names[item]) + [ENABLE_NAME]:
        if name in components and name not in on_chain:
            chain_failures += 1
            check(False, f"scan chain {name}", "on no scan chain")
    if not chain_failures:
        check(True, "scan chains", f"{len(on_chain)} spare flops on the chains (spares of flops by chain: "
              f"{', '.join(summary)})")

    # Reach: every logic cell to the farthest cell of its nearest whole
    # cluster. After a metal-only change the used clusters are no longer
    # whole and leave holes by design, so the rule is judged on the clusters
    # as laid out, whose cells such a change cannot move, and the reach of
    # the clusters still unused is given as a figure.
    def cluster_extents(skip_used):
        extents = {}
        for number, members in clusters.items():
            if len(members) != len(KINDS) or (skip_used and any(name in taken for name in members.values())):
                continue
            if any(components[name]["at"] is None for name in members.values()):
                continue
            points = [centre(components[name], masters) for name in members.values()]
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            extents[number] = (min(sums), max(sums), min(differences), max(differences))
        return extents

    def distances_to(extents):
        logic = 0
        distances = []
        for name, component in components.items():
            master = masters[component["master"]]
            if master["block"] or component["at"] is None or NOT_LOGIC.match(component["master"]) \
                    or SPARE_NAME.match(name):
                continue
            logic += 1
            x, y = centre(component, masters)
            total, difference = x + y, x - y
            best = None
            for number, (low_sum, high_sum, low_difference, high_difference) in extents.items():
                distance = max(total - low_sum, high_sum - total, difference - low_difference,
                               high_difference - difference)
                if best is None or distance < best[0]:
                    best = (distance, number)
            if best is not None:
                distances.append((best[0], best[1], name, x, y))
        distances.sort(reverse=True)
        return logic, distances

    laid_out = cluster_extents(skip_used=False)
    unused = cluster_extents(skip_used=True)
    print(f"whole clusters {len(unused)} of {len(clusters)}")
    logic, distances = distances_to(laid_out)
    if not distances:
        check(False, "reach", f"no whole cluster for {logic} logic cells" if logic else "no logic cell")
    else:
        beyond = [entry for entry in distances if entry[0] > REACH_LIMIT]
        for distance, number, name, x, y in beyond[:10]:
            print(f"beyond reach: {unescape(name)} ({components[name]['master']}) at ({x:.1f}, {y:.1f}) um, "
                  f"{distance:.1f} um to cluster {number}")
        registers = [entry for entry in distances if SCAN_FLOP.match(components[entry[2]]["master"])]
        if registers:
            distance, number, name, x, y = registers[0]
            print(f"registers: largest distance {distance:.1f} um, from {unescape(name)} at ({x:.1f}, {y:.1f}) um "
                  f"to cluster {number}")
        distance, number, name, x, y = distances[0]
        check(not beyond, "reach", f"largest distance {distance:.1f} um, from {unescape(name)} "
              f"({components[name]['master']}) at ({x:.1f}, {y:.1f}) um to the farthest cell of cluster {number}, "
              f"{len(beyond)} of {logic} logic cells beyond {REACH_LIMIT:g} um"
              + (", the clusters as laid out" if used else ""))
    if used:
        logic, distances = distances_to(unused)
        if distances:
            distance, number, name, x, y = distances[0]
            beyond = sum(1 for entry in distances if entry[0] > REACH_LIMIT)
            print(f"reach after the change: largest distance {distance:.1f} um to the {len(unused)} clusters "
                  f"that are still whole, from {unescape(name)} at ({x:.1f}, {y:.1f}) um, {beyond} of {logic} "
                  f"logic cells beyond {REACH_LIMIT:g} um (a figure, not judged)")
        else:
            print("reach after the change: no whole cluster left (a figure, not judged)")

    if args.list:
        kind_order = list(KINDS)
        try:
            with open(args.list, "w", newline="") as handle:
                handle.write(f"# generated by {args.list_command} from {args.def_path.split('/')[-1]}; x_um and y_um "
                             f"are the DEF placement point of the cell; the spare clock gates and the enable "
                             f"register belong to no cluster\n")
                writer = csv.writer(handle, lineterminator="\n")
                writer.writerow(["cluster", "instance", "cell", "x_um", "y_um", "orientation", "used"])
                for number in sorted(clusters):
                    members = clusters[number]
                    for kind in sorted(members, key=kind_order.index):
                        component = components[members[kind]]
                        at = component["at"] or (float("nan"), float("nan"))
                        writer.writerow([number, members[kind], component["master"], f"{at[0]:.2f}", f"{at[1]:.2f}",
                                         component["orient"], "yes" if members[kind] in used else "no"])
                for name in gates + ([ENABLE_NAME] if ENABLE_NAME in components else []):
                    component = components[name]
                    at = component["at"] or (float("nan"), float("nan"))
                    writer.writerow(["-", name, component["master"], f"{at[0]:.2f}", f"{at[1]:.2f}",
                                     component["orient"], "yes" if name in used else "no"])
        except OSError as error:
            check(False, "list", f"cannot write {args.list}: {error.strerror}")
        else:
            print(f"spare list {args.list}, {spare_count} cluster cells, {len(gates)} gates and the enable register")

    if failures:
        print("SPARE REPORT FAIL")
        return 1
    print("SPARE REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
