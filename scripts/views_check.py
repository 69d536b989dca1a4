#!/usr/bin/env python3

import argparse
import itertools
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
INTERFACES = ["s_axis", "m_axis", "s_axil"]
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
LEF_STATEMENTS = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN",
    "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT",
    "LAYER", "RECT", "OBS", "PROPERTY",
}


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def check(self, passed, name, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed |= not passed

    def note(self, text):
        self.lines.append(text)


def platform_files(platform, corner):
    cells, macro_corner = CORNERS[corner]
    lefs = [f"{platform}/lef/{name}.lef" for name in ["sg13g2_tech", "sg13g2_stdcell"] + MACROS]
    libs = [f"{platform}/lib/{cells}.lib"] + [f"{platform}/lib/{macro}_{macro_corner}.lib" for macro in MACROS]
    return lefs, libs


def run_session(args, name, script, env):
    log = os.path.join(args.work, f"{name}.log")
    full = dict(os.environ)
    full.update(env)
    full["MBE_WORK"] = os.path.join(args.work, name)
    os.makedirs(full["MBE_WORK"], exist_ok=True)
    with open(log, "w") as handle:
        status = subprocess.run(
            ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(SCRIPTS, script)],
            env=full, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as handle:
        return status, log, handle.read().splitlines()


def read_pin_order(path):
    edges = {}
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
            found = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", line)
            if edge is None or not found:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            if found.group(2) is None:
                edges[edge].append(found.group(1))
            else:
                first, last = int(found.group(2)), int(found.group(3))
                step = 1 if last >= first else -1
                edges[edge].extend(f"{found.group(1)}[{bit}]" for bit in range(first, last + step, step))
    return edges


def read_lef(path):
    """Size, pins with direction, use and shapes, and blocked layers of the one macro."""
    size = None
    pins = {}
    blocked = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip().rstrip(";").strip()
            if not line:
                continue
            words = line.split()
            keyword = words[0]
            if keyword not in LEF_STATEMENTS and not keyword.startswith("ANTENNA"):
                raise ValueError(f"{path}:{number}: unknown statement '{line}'")
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) == 2 and pin == words[1]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if pin:
                    pins[pin]["shapes"].append((layer, box))
                elif in_obs:
                    blocked.setdefault(layer, []).append(box)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, blocked


def side_of(box, size):
    x1, y1, x2, y2 = box
    sides = []
    if x1 <= 0:
        sides.append("west")
    if x2 >= size[0]:
        sides.append("east")
    if y1 <= 0:
        sides.append("south")
    if y2 >= size[1]:
        sides.append("north")
    return sides


def check_lef(args, report):
    try:
        edges = read_pin_order(args.pin_order)
        size, pins, blocked = read_lef(args.lef)
    except (OSError, ValueError) as error:
        report.check(False, "lef/read", str(error))
        return
    report.note(f"LEF {args.lef}: {size[0]} x {size[1]} um, {len(pins)} pins")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [bit for bits in edges.values() for bit in bits]
    missing = [bit for bit in listed if bit not in signals]
    extra = sorted(set(signals) - set(listed))
    report.check(not missing, "lef/pins", f"{len(listed)} listed pins, missing {missing[:8]}")
    report.check(not extra, "lef/unlisted", f"{len(extra)} pins not in the pin order {extra[:8]}")

    placed = {}
    for name, pin in signals.items():
        sides = {side for layer, box in pin["shapes"] for side in side_of(box, size)}
        if len(sides) != 1:
            report.check(False, f"lef/side/{name}", f"on edges {sorted(sides)}")
            continue
        side = sides.pop()
        layer, box = pin["shapes"][0]
        placed[name] = (side, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    for edge, bits in edges.items():
        wrong = [f"{bit} on {placed[bit][0]}" for bit in bits if bit in placed and placed[bit][0] != edge]
        report.check(not wrong, f"lef/side/{edge}", f"{len(bits)} pins, {len(wrong)} elsewhere {wrong[:4]}")
        # north pins west to east, west pins south to north, as listed
        axis = 1 if edge in ("north", "south") else 2
        present = [bit for bit in bits if bit in placed and placed[bit][0] == edge]
        ordered = sorted(present, key=lambda bit: placed[bit][axis])
        wrong = [f"{bit} at {placed[bit][axis]:.2f}" for bit, seen in zip(present, ordered) if bit != seen]
        report.check(not wrong, f"lef/order/{edge}", f"{len(present)} pins, out of order {wrong[:4]}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        layers = sorted({layer for layer, box in pin["shapes"]}) if pin else []
        report.check(pin is not None and pin["use"] == use and layers == ["TopMetal1"],
                     f"lef/supply/{supply}",
                     f"{len(pin['shapes']) if pin else 0} shapes on {layers}, use {pin['use'] if pin else None}")
    missing_layers = [layer for layer in BLOCKED_LAYERS if layer not in blocked]
    report.check(not missing_layers, "lef/blockages",
                 f"layers {sorted(blocked)}, missing {missing_layers}")


# In a session on the views the kit's cells are read only for the port
# drivers, so they have no LEF, and the constraints name the block while the
# top level is the wrapper around it.
ABSTRACT_WARNINGS = ("[WARNING ORD-2056]", "[WARNING STA-0347]")


def slack_lines(status, log, lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"PORTS (\w+) (input|output) (\d+) setup (\S+) hold (\S+)", line)
        if match:
            found[(match.group(1), match.group(2))] = (float(match.group(4)), float(match.group(5)))
    allowed = ABSTRACT_WARNINGS if os.path.basename(log).startswith("abstract") else ()
    errors = [line for line in lines if re.match(r"(\[(ERROR|WARNING)|ERROR|Error)", line)
              and not line.startswith(allowed)]
    if status != 0 or errors or len(found) != 2 * len(INTERFACES):
        return None, f"{os.path.basename(log)}: exit {status}, {len(found)} of {2 * len(INTERFACES)} groups, {errors[:2]}"
    return found, None


def compare(report, name, reference, candidate, tolerance, table, parasitics):
    worst = 0.0
    for key in sorted(reference):
        for index, kind in enumerate(("setup", "hold")):
            difference = candidate[key][index] - reference[key][index]
            worst = max(worst, abs(difference))
            table.append(f"  {name:22} {key[0]:7} {key[1]:7} {kind:6} {reference[key][index]:+9.4f} "
                         f"{candidate[key][index]:+9.4f} {difference:+8.4f}")
    report.check(worst <= tolerance, name,
                 f"largest difference {worst:.4f} ns, tolerance {tolerance} ns, block timed with {parasitics}")


def check_timing(args, report):
    sessions = {}
    for corner in ("slow", "fast"):
        lefs, libs = platform_files(args.platform, corner)
        sessions[corner] = {"MBE_DEF": args.def_path, "MBE_SPEF": args.spef[corner], "MBE_LEFS": " ".join(lefs),
                            "MBE_LIBS": " ".join(libs)}
    view_libs = {"slow": args.slow_lib, "fast": args.fast_lib}
    abstract = {corner: {"MBE_LEFS": f"{args.platform}/lef/sg13g2_tech.lef {args.lef}",
                         "MBE_LIBS": f"{view_libs[corner]} {args.platform}/lib/{CORNERS[corner][0]}.lib"}
                for corner in CORNERS}
    views = {"slow": args.sdc, "fast": args.sdc_fast}

    first = {}
    second = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            batch = first if corner == "slow" else second
            batch[f"own_{mode}_{corner}"] = ("port_slack.tcl", dict(sessions[corner], MBE_SDC=f"{args.constraints}/mbe_{mode}.sdc"))
            batch[f"view_{mode}_{corner}"] = ("port_slack.tcl", dict(sessions[corner], MBE_SDC=views[corner][mode]))
    first["abstract_slow"] = ("port_slack.tcl", dict(abstract["slow"], MBE_SDC=args.sdc["func"]))
    second["abstract_fast"] = ("port_slack.tcl", dict(abstract["fast"], MBE_SDC=args.sdc_fast["func"]))
    results = {}
    for batch in (first, second):
        with ThreadPoolExecutor(args.jobs) as pool:
            futures = {name: pool.submit(run_session, args, name, script, env) for name, (script, env) in batch.items()}
            results.update({name: future.result() for name, future in futures.items()})

    slacks = {}
    for name, result in results.items():
        found, error = slack_lines(*result)
        if error:
            report.check(False, f"session/{name}", error)
        slacks[name] = found

    table = ["  comparison             ports   dir     check  block (ns) view (ns) diff (ns)"]
    pairs = [
        ("sdc/func/slow", "own_func_slow", "view_func_slow", args.sdc_tolerance),
        ("sdc/shift/slow", "own_shift_slow", "view_shift_slow", args.sdc_tolerance),
        ("sdc/func/fast", "own_func_fast", "view_func_fast", args.sdc_tolerance),
        ("sdc/shift/fast", "own_shift_fast", "view_shift_fast", args.sdc_tolerance),
        ("liberty/func/slow", "own_func_slow", "abstract_slow", args.tolerance),
        ("liberty/func/fast", "own_func_fast", "abstract_fast", args.tolerance),
    ]
    for name, reference, candidate, tolerance in pairs:
        if slacks.get(reference) is None or slacks.get(candidate) is None:
            report.check(False, name, "a session gave no figures")
            continue
        corner = name.rsplit("/", 1)[1]
        compare(report, name, slacks[reference], slacks[candidate], tolerance, table,
                args.spef[corner])
    report.note("port slack, block with its own constraints against the views")
    report.lines.extend(table)


def check_sdc(args, report):
    try:
        size, pins, blocked = read_lef(args.lef)
    except (OSError, ValueError) as error:
        report.check(False, "sdc/ports", f"LEF view unreadable: {error}")
        return
    timed = sorted(name for name in pins if re.match(r"(s_axis|m_axis|s_axil|scan_in|scan_out|mbist_done|mbist_fail)", name))
    delay = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]"
                       r"(?: -(?:rise|fall))? -(min|max) -add_delay \[get_ports \{([^}]+)\}\]")
    for mode, case, corner in (("func", "0", "slow"), ("shift", "1", "slow"), ("func", "0", "fast"), ("shift", "1", "fast")):
        path = (args.sdc if corner == "slow" else args.sdc_fast)[mode]
        name = mode if corner == "slow" else f"{mode}_fast"
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            report.check(False, f"sdc/{name}/read", str(error))
            continue
        source = re.search(r"flow run (\S+) at commit (\S+), (\w+) corner", text)
        parasitics = re.search(r"with the parasitics of (\S+)", text)
        report.check(source is not None and source.group(3) == corner
                     and parasitics is not None and parasitics.group(1) == f"{args.name}_{corner}.spef", f"sdc/{name}/source",
                     f"layout {' '.join(source.groups()) if source else 'not named'}, "
                     f"parasitics {parasitics.group(1) if parasitics else 'not named'}")
        standalone = [reason for pattern, reason in (
            (r"(^|[\s{\"'])/[A-Za-z]", "a path"), (r"(^|\n)\s*source\s", "a source command"),
            (r"reference_pin", "a reference pin"), (r"-library", "a library name"),
            (r"at_mean_arrival|mean_clock_arrival", "the arrival helper")) if re.search(pattern, text)]
        report.check(not standalone, f"sdc/{name}/standalone", f"holds {standalone}" if standalone else "stands alone")
        clocks = re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)
        cases = dict((port, value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
        report.check(sorted(name for name, period in clocks) == ["clk", "ctl_clk"]
                     and cases == {"scan_en": case, "test_mode": case}, f"sdc/{name}/modes",
                     f"clocks {clocks}, case analysis {cases}")
        found = {}
        unread = []
        for line in text.splitlines():
            if not re.match(r"set_(input|output)_delay", line):
                continue
            match = delay.fullmatch(line.strip())
            if not match:
                unread.append(line)
                continue
            found.setdefault(match.group(5), set()).add(match.group(4))
        missing = [name for name in timed if found.get(name) != {"min", "max"}]
        report.check(not unread and not missing, f"sdc/{name}/delays",
                     f"{len(found)} ports with delays, {len(missing)} without min and max {missing[:4]}, "
                     f"{len(unread)} unread lines {unread[:1]}")


def spef_lines(path):
    """The SPEF's numbered lines but its date, which every extraction writes afresh."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*DATE "):
                yield number, line


def check_spef(args, report):
    found = sorted(name for name in os.listdir(args.views) if name.endswith(".spef"))
    expected = sorted(f"{args.name}_{corner}.spef" for corner in SIGNOFF_CORNERS)
    report.check(found == expected, "spef/handoff", f"views hold {found}, expected {expected}")

    sessions = {}
    for corner, signoff_corner in SIGNOFF_CORNERS.items():
        path = args.spef[corner]
        if not os.path.isfile(path):
            report.check(False, f"spef/{corner}/source", f"no file {path}")
            continue
        if not args.spef_source:
            report.check(False, f"spef/{corner}/source", "no sign-off extraction given to compare with (--spef-source)")
        else:
            source = os.path.join(args.spef_source, f"{signoff_corner}.spef")
            if not os.path.isfile(source):
                report.check(False, f"spef/{corner}/source", f"no sign-off extraction {source}")
            else:
                differs = None
                for line, expected_line in itertools.zip_longest(spef_lines(path), spef_lines(source)):
                    if line is None or expected_line is None or line[1] != expected_line[1]:
                        differs = (line or expected_line)[0]
                        break
                report.check(differs is None, f"spef/{corner}/source",
                             f"{path} {'equals' if differs is None else f'differs from, at line {differs},'} {source}")
        lefs, libs = platform_files(args.platform, corner)
        sessions[f"spef_{corner}"] = {"MBE_DEF": args.def_path, "MBE_SPEF": path, "MBE_LEFS": " ".join(lefs),
                                      "MBE_LIBS": " ".join(libs), "MBE_SDC": f"{args.constraints}/mbe_func.sdc"}

    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(run_session, args, name, "view_spef.tcl", env) for name, env in sessions.items()}
        results = {name: future.result() for name, future in futures.items()}
    for name, (status, log, lines) in results.items():
        corner = name.split("_", 1)[1]
        summary = [line for line in lines if line.startswith("SPEF ")]
        problems = [line for line in lines if re.match(r"(\[(ERROR|WARNING)|ERROR|Error)", line)]
        missing = [line.split()[1] for line in lines if line.startswith("UNANNOTATED ")]
        figures = re.fullmatch(r"SPEF \S+ nets (\d+) unannotated (\d+) partial (\d+) unloaded (\d+)",
                               summary[0]) if len(summary) == 1 else None
        passed = status == 0 and not problems and figures is not None \
            and figures.group(2) == "0" and figures.group(3) == "0"
        text = (f"{figures.group(1)} layout nets, {figures.group(2)} loaded and {figures.group(3)} partly without "
                f"parasitics {missing[:4]}, {figures.group(4)} unloaded drivers" if figures else "no annotation figures")
        report.check(passed, f"spef/{corner}/nets",
                     f"{text}; {os.path.basename(log)}: exit {status}, {len(problems)} errors or warnings {problems[:2]}")


def read_netlist(path):
    ports = []
    instances = 0
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    instance = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    module = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                if found.group(2) is None:
                    ports.append(found.group(4))
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    ports.extend(f"{found.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                continue
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances += 1
    return module, ports, instances


def check_netlist(args, report):
    lefs, libs = platform_files(args.platform, "slow")
    status, log, lines = run_session(args, "netlist", "view_netlist.tcl",
                                     {"MBE_LEFS": " ".join(lefs), "MBE_LIBS": " ".join(libs), "MBE_NETLIST": args.netlist})
    summary = [line for line in lines if line.startswith("NETLIST ")]
    problems = [line for line in lines if re.match(r"(\[(ERROR|WARNING)|ERROR|Error|UNRESOLVED)", line)]
    report.check(status == 0 and not problems and len(summary) == 1, "netlist/link",
                 f"exit {status}, {len(problems)} errors or warnings {problems[:3]}")
    try:
        module, ports, instances = read_netlist(args.netlist)
    except OSError as error:
        report.check(False, "netlist/read", str(error))
        return
    if len(summary) == 1:
        linked = int(summary[0].split()[2])
        unresolved = int(summary[0].split()[4])
        report.check(linked == instances and unresolved == 0, "netlist/instances",
                     f"{instances} in the netlist, {linked} linked, {unresolved} without a Liberty cell")
    linked_ports = {line.split()[1] for line in lines if line.startswith("PORT ")}
    try:
        size, pins, blocked = read_lef(args.lef)
    except (OSError, ValueError) as error:
        report.check(False, "netlist/ports", f"LEF view unreadable: {error}")
        return
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted((signals - set(ports)) | (signals - linked_ports))
    extra = sorted((set(ports) | linked_ports) - signals)
    report.check(module == "mbe" and not missing and not extra, "netlist/ports",
                 f"module {module}, {len(ports)} ports, missing {missing[:8]}, not in the LEF view {extra[:8]}")


def check_gds(args, report):
    try:
        import klayout.db as db
    except ImportError as error:
        report.check(False, "gds/read", f"no klayout module: {error}")
        return
    if not os.path.exists(args.gds):
        report.check(False, "gds/read", f"no file {args.gds}")
        return
    try:
        size, pins, blocked = read_lef(args.lef)
    except (OSError, ValueError) as error:
        report.check(False, "gds/outline", f"LEF view unreadable: {error}")
        return
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == ["mbe"], "gds/top", f"top cells {tops}")
    top = layout.cell("mbe")
    if top is None:
        return
    box = top.dbbox()
    report.check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - size[0]) < 1e-3
                 and abs(box.top - size[1]) < 1e-3, "gds/outline", f"{box} against the LEF view's {size[0]} x {size[1]}")
    for macro in MACROS:
        cell = layout.cell(macro)
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == macro)
        laid = cell is not None and not cell.is_empty() and cell.dbbox().width() > 100
        report.check(placed == 4 and laid, f"gds/{macro}",
                     f"{placed} instances, layout {'merged, ' + str(cell.dbbox()) if laid else 'missing or empty'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--name", default="mbe", help="file prefix of the product's views")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--slow-spef")
    parser.add_argument("--fast-spef")
    parser.add_argument("--spef-source", help="folder of sign-off's extraction, one CORNER.spef each")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, resolved at the slow corner")
    parser.add_argument("--sdc-fast", action="append", default=[], help="MODE=FILE, resolved at the fast corner")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the mode constraints")
    parser.add_argument("--platform", required=True)
    # The Liberty views came within 5 ps of the block's own port timing on the
    # release layout, and a view of the flow's nominal extraction 45 ps off at
    # the fast corner, so the tolerance lies between the two.
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--sdc-tolerance", type=float, default=0.001)
    parser.add_argument("--only", default="lef,sdc,spef,timing,netlist,gds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = os.path.join(args.views, args.name)
    args.lef = args.lef or f"{views}.lef"
    args.slow_lib = args.slow_lib or f"{views}_slow.lib"
    args.fast_lib = args.fast_lib or f"{views}_fast.lib"
    args.netlist = args.netlist or f"{views}.v"
    args.gds = args.gds or f"{views}.gds"
    args.def_path = f"{views}.def"
    args.spef = {"slow": args.slow_spef or f"{views}_slow.spef",
                 "fast": args.fast_spef or f"{views}_fast.spef"}
    args.sdc = dict({"func": f"{views}_func.sdc", "shift": f"{views}_shift.sdc"},
                    **dict(entry.split("=", 1) for entry in args.sdc))
    args.sdc_fast = dict({"func": f"{views}_func_fast.sdc", "shift": f"{views}_shift_fast.sdc"},
                         **dict(entry.split("=", 1) for entry in args.sdc_fast))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    report = Report()
    checks = {"lef": check_lef, "sdc": check_sdc, "spef": check_spef, "timing": check_timing,
              "netlist": check_netlist, "gds": check_gds}
    for name in args.only.split(","):
        if name not in checks:
            sys.exit(f"unknown check {name}")
        try:
            checks[name](args, report)
        except Exception as error:
            report.check(False, name, f"{type(error).__name__}: {error}")
    report.note(f"VIEWS CHECK {'FAIL' if report.failed else 'PASS'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
