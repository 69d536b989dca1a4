#!/usr/bin/env python3
"""Sign-off's per-instance power of one run, divided by class over the workload window."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.001
TOP_ROWS = 15

# cell families of the kit by master name
FAMILIES = [
    ("macro", r"RM_IHPSG13_\w+"),
    ("flop", r"sg13g2_(s?dfrbpq?|sdfbbp)_\d+"),
    ("gate", r"sg13g2_s?lgcp_\d+"),
    ("buffer", r"sg13g2_(buf|inv|ebufn|einvn)_\d+"),
    ("delay", r"sg13g2_dlygate4sd\d_\d+"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("antenna", r"sg13g2_antennanp"),
    ("filler", r"sg13g2_(fill|decap)_\d+"),
    ("logic", r"sg13g2_(a21oi?|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2"
              r"|mux[24]|dlhq|dlhr|dlhrq|dllr|dllrq)_\d+|sg13g2_sighold"),
]

SPARE = re.compile(r"spare_\d+_(\w+)")
SPARE_GATE = re.compile(r"spare_gate_\d+")
SPARE_ENABLE = "spare_enable"

CLASS_ROWS = [
    ("macro", "SRAM macros"),
    ("flop", "flip-flops"),
    ("spare", "spare flops, clock gates, leaves"),
    ("gate", "clock gates"),
    ("clock clk", "clock buffers, clk"),
    ("clock ctl_clk", "clock buffers, ctl_clk"),
    ("buffer", "other buffers and inverters"),
    ("delay", "delay cells"),
    ("logic", "other logic"),
    ("tie", "tie cells"),
    ("spare gate", "spare gates and ties"),
    ("antenna", "antenna diodes"),
    ("filler", "fillers and decaps"),
]

LEVELS = ["ungated trunk", "ungated leaf", "gated intermediate", "gated leaf"]

FIGURES = ["power_mw", "workload_ns", "workload_energy_nj", "bench_workload_pixels_per_kcycle",
           "bench_window_start_ns", "bench_window_end_ns", "period_clk_ns", "period_ctl_clk_ns",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class Failure(Exception):
    pass


def family(cell):
    for name, pattern in FAMILIES:
        if re.fullmatch(pattern, cell):
            return name
    return None


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n")
            if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure(f"{path}: unexpected header '{header}'")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    values = [float(field) for field in fields[2:]]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed row '{line.strip()}'")
                if fields[0] in rows:
                    raise Failure(f"{path}:{number}: {fields[0]} listed twice")
                rows[fields[0]] = (fields[1], values[3])
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("set "):
                    continue
                match = pattern.fullmatch(line.strip())
                if not match:
                    raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    instances = {}
    name = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+" + name + r"\s*\((.*)\)\s*", re.S)
    connection = re.compile(r"\.(\w+)\(\s*" + name + r"?\s*\)")
    for text_statement in text.split(";"):
        match = statement.fullmatch(text_statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3)) if net}
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise Failure(f"{path} holds no instances")
    return instances


def trace_clocks(instances, clocks):
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))

    buffers = {}
    gates = {}
    sinks = {}
    strays = Counter()
    for clock in clocks:
        if clock not in loads:
            raise Failure(f"the netlist has no net {clock}")
        pending = [(clock, None)]
        while pending:
            net, gate = pending.pop()
            for instance, pin in loads[net]:
                cell, pins = instances[instance]
                kind = family(cell)
                if pins.get(pin) == net and pin in ("X", "Y", "GCLK"):
                    continue
                # a delay cell at a clock's root counts with the tree's buffers
                if kind in ("buffer", "delay") and pin == "A":
                    output = pins.get("X", pins.get("Y"))
                    buffers[instance] = (clock, gate, net)
                    if output:
                        pending.append((output, gate))
                elif kind == "gate" and pin == "CLK":
                    gates[instance] = (clock, gate)
                    if pins.get("GCLK"):
                        pending.append((pins["GCLK"], instance))
                elif (kind == "flop" and pin == "CLK") or (kind == "macro" and pin == "A_CLK"):
                    sinks[instance] = (clock, gate)
                else:
                    strays[f"{cell}/{pin}"] += 1
    return buffers, gates, sinks, strays, loads


def tree_level(instance, buffers, instances, loads):
    clock, gate, _ = buffers[instance]
    _, pins = instances[instance]
    driven = [instances[load][0] for load, pin in loads.get(pins.get("X", pins.get("Y")), [])
              if pin in ("CLK", "A_CLK")]
    registers = any(family(cell) in ("flop", "macro") for cell in driven)
    if gate is None:
        return "ungated leaf" if registers else "ungated trunk"
    return "gated leaf" if driven else "gated intermediate"


def spare_part(name):
    match = SPARE.fullmatch(name)
    if match and match.group(1) == "flop":
        return "flop"
    if SPARE_GATE.fullmatch(name):
        return "gate"
    if name == SPARE_ENABLE:
        return "enable"
    return None


def clock_loads(instance, instances, loads):
    _, pins = instances[instance]
    output = pins.get("X", pins.get("Y"))
    return [(load, pin) for load, pin in loads.get(output, []) if load != instance]


def spare_buffers(buffers, instances, loads):
    below = {}

    def count(buffer):
        if buffer not in below:
            spare = other = 0
            for load, pin in clock_loads(buffer, instances, loads):
                if load in buffers and pin == "A":
                    load_spare, load_other = count(load)
                    spare += load_spare
                    other += load_other
                elif pin == "CLK" and spare_part(load):
                    spare += 1
                else:
                    other += 1
            below[buffer] = (spare, other)
        return below[buffer]

    for buffer in buffers:
        count(buffer)
    own = {buffer for buffer, (spare, other) in below.items() if spare and not other}
    shared = {buffer for buffer, (spare, other) in below.items() if spare and other}
    return own, shared


def sizes_text(sizes):
    return ", ".join(f"{cell} {number}" for cell, number in
                     sorted(sizes.items(), key=lambda item: (item[0].split("_")[0], int(item[0].split("_")[-1]))))


def unit_of(instance):
    parts = instance.split(".")
    units = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    return ".".join(parts[:units[-1] + 1]) if units else "(top)"


def short(instance):
    return re.sub(r"\.u_(cell|macro)$", "", instance)


def pin_activity(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key]


def memory_accesses(activity, instance, cycles, window_s):
    enable_rate, enable_duty = pin_activity(activity, instance, "A_MEN")
    write_rate, write_duty = pin_activity(activity, instance, "A_WEN")
    read_rate, read_duty = pin_activity(activity, instance, "A_REN")
    if abs(read_duty + write_duty - 1) > 0.001 or abs(read_rate - write_rate) > 0.01 * max(write_rate, 1):
        raise Failure(f"{instance}: A_REN is not the complement of A_WEN, so reads and writes cannot be told apart")
    accesses = enable_duty * cycles
    floor = max(write_rate * window_s / 2, (enable_duty + write_duty - 1) * cycles)
    ceiling = min(enable_duty, write_duty) * cycles
    writes = min(max(floor, enable_duty * write_duty * cycles), ceiling)
    return accesses, writes, accesses - writes, min(floor, ceiling), ceiling


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(arguments):
    lines = []
    failures = []
    figures = read_figures(os.path.join(arguments.run, "report.json"))
    power = read_power(arguments.instances or os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    netlist = arguments.netlist or os.path.join(arguments.run, "layout", "final.v")
    instances = read_netlist(netlist)

    window_ns = figures["workload_ns"]
    window_s = window_ns * 1e-9
    cycles = window_ns / figures["period_clk_ns"]
    span = figures["bench_window_end_ns"] - figures["bench_window_start_ns"]
    if abs(span - window_ns) > 0.5 * figures["period_clk_ns"]:
        failures.append(f"workload_ns {window_ns:.0f} differs from the bench window of {span:.0f} ns")
    energy = figures["power_mw"] * window_ns / 1000
    if abs(energy - figures["workload_energy_nj"]) > TOLERANCE * figures["workload_energy_nj"]:
        failures.append(f"power_mw times workload_ns is {energy:.1f} nJ, workload_energy_nj is "
                        f"{figures['workload_energy_nj']:.1f} nJ")
    clock_rate = {}
    for clock in ("clk", "ctl_clk"):
        rate, _ = activity.get(clock, (0.0, 0.0))
        expected = 2e9 / figures[f"period_{clock}_ns"]
        if abs(rate - expected) > 0.001 * expected:
            raise Failure(f"activity of {clock} is {rate:g} toggles/s, its period asks for {expected:g}")
        clock_rate[clock] = rate

    # every cell of the netlist needs its power row; fillers and antenna diodes,
    # which the layout netlist leaves out, may lack a netlist cell
    unknown = sorted({cell for cell, _ in power.values() if family(cell) is None})
    if unknown:
        raise Failure(f"no class for the cells {', '.join(unknown)}")
    unpowered = sorted(name for name in instances if name not in power)
    if unpowered:
        failures.append(f"{len(unpowered)} cells of the netlist have no power row ({', '.join(unpowered[:3])})")
    for name, (cell, _) in power.items():
        if name in instances:
            if instances[name][0] != cell:
                failures.append(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif family(cell) not in ("filler", "antenna"):
            failures.append(f"{name} ({cell}) has power but no netlist cell")

    buffers, gates, sinks, strays, loads = trace_clocks(instances, ["clk", "ctl_clk"])
    own_buffers, shared_buffers = spare_buffers(buffers, instances, loads)

    # classes
    classes = defaultdict(lambda: [0, 0.0])
    levels = defaultdict(lambda: [0, 0.0, Counter()])
    spare_parts = defaultdict(lambda: [0, 0.0, Counter()])
    for name, (cell, total) in power.items():
        kind = family(cell)
        part = spare_part(name) or ("buffer" if name in own_buffers else None)
        if part:
            expected = {"flop": "flop", "gate": "gate", "enable": "flop", "buffer": "buffer"}[part]
            if kind != expected:
                failures.append(f"{name} is {cell}, not a {expected} cell as its name says")
            entry = spare_parts[part]
            entry[0] += 1
            entry[1] += total
            entry[2][cell.replace("sg13g2_", "")] += 1
            kind = "spare"
        elif SPARE.fullmatch(name):
            kind = "spare gate"
        elif kind == "buffer" and name in buffers:
            clock = buffers[name][0]
            level = tree_level(name, buffers, instances, loads)
            kind = f"clock {clock}"
            entry = levels[(clock, level)]
            entry[0] += 1
            entry[1] += total
            entry[2][cell.replace("sg13g2_", "")] += 1
        classes[kind][0] += 1
        classes[kind][1] += total

    total_mw = sum(value for _, value in classes.values()) * 1000
    to_nj = window_ns / 1000

    lines.append(f"run {os.path.abspath(arguments.run)}")
    lines.append(f"layout netlist {os.path.abspath(netlist)}")
    lines.append(f"window {window_ns:,.0f} ns ({figures['bench_window_start_ns']:,.0f} to "
                 f"{figures['bench_window_end_ns']:,.0f} ns), {cycles:,.0f} clk cycles, "
                 f"throughput {figures['bench_workload_pixels_per_kcycle']:g} pixels per 1,000 cycles")
    lines.append(f"power {figures['power_mw']:.3f} mW, energy {energy:,.1f} nJ over the window "
                 f"(workload_energy_nj {figures['workload_energy_nj']:,.1f})")
    lines.append(f"sign-off's own groups: clock {figures['clock_power_mw']:.3f} mW, sequential "
                 f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                 f"macro {figures['macro_power_mw']:.3f}")
    lines.append("")
    lines.append(f"{'class':<34} {'cells':>7} {'mW':>8} {'share':>7} {'nJ':>9}")
    for key, label in CLASS_ROWS:
        count, watts = classes.get(key, (0, 0.0))
        lines.append(f"{label:<34} {count:>7,} {watts * 1000:>8.3f} {percent(watts * 1000, total_mw):>6.1f}% "
                     f"{watts * 1000 * to_nj:>9,.1f}")
    lines.append(f"{'total':<34} {sum(count for count, _ in classes.values()):>7,} {total_mw:>8.3f} "
                 f"{100.0:>6.1f}% {total_mw * to_nj:>9,.1f}")
    difference = round(percent(total_mw - figures["power_mw"], figures["power_mw"]), 3) + 0.0
    lines.append(f"{'sign-off power_mw':<34} {'':>7} {figures['power_mw']:>8.3f} {difference:>+6.3f}% apart, at most "
                 f"{TOLERANCE * 100:g}%")
    if abs(total_mw - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        failures.append(f"classes add up to {total_mw:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f} mW "
                        f"({difference:+.3f}%, at most {TOLERANCE * 100:g}%)")

    # clock tree levels
    lines.append("")
    lines.append(f"{'clock tree level':<28} {'cells':>6} {'mW':>8} {'nJ':>9}  cells by size")
    for clock in ("clk", "ctl_clk"):
        for level in LEVELS:
            if (clock, level) not in levels:
                continue
            count, watts, sizes = levels[(clock, level)]
            lines.append(f"{clock + ' ' + level:<28} {count:>6,} {watts * 1000:>8.3f} "
                         f"{watts * 1000 * to_nj:>9,.1f}  {sizes_text(sizes)}")
    if strays:
        lines.append("other loads on clock nets, not followed: " +
                     ", ".join(f"{name} {count}" for name, count in sorted(strays.items())))

    # spare line
    spare_count, spare_watts = classes.get("spare", (0, 0.0))
    spare_mw = spare_watts * 1000
    lines.append("")
    lines.append(f"{'spare line in operation':<34} {'cells':>7} {'mW':>8} {'nJ':>9}  cells by size")
    for part, label in [("gate", "spare clock gates"), ("enable", "spare enable register"), ("flop", "spare flops"),
                        ("buffer", "their own clock buffers")]:
        count, watts, sizes = spare_parts.get(part, (0, 0.0, Counter()))
        lines.append(f"{label:<34} {count:>7,} {watts * 1000:>8.3f} {watts * 1000 * to_nj:>9,.1f}  "
                     f"{sizes_text(sizes)}".rstrip())
    lines.append(f"{'spare line':<34} {spare_count:>7,} {spare_mw:>8.3f} {spare_mw * to_nj:>9,.1f}  "
                 f"at most {arguments.spare_max_mw:g} mW")

    spare_flops = [name for name in power if spare_part(name) == "flop"]
    if not spare_flops:
        failures.append("no spare flop (spare_N_flop) in the power table, so the spare line has nothing to judge")
    ungated_spares = sum(1 for name in spare_flops if name in sinks and sinks[name][1] is None)
    gated_spares = sum(1 for name in spare_flops if name in sinks and SPARE_GATE.fullmatch(sinks[name][1] or ""))
    lines.append(f"spare flops: {len(spare_flops)}, {ungated_spares} on the ungated clk tree, {gated_spares} behind "
                 f"spare clock gates, {len(spare_flops) - ungated_spares - gated_spares} elsewhere")

    # A shared buffer's power is split over the clock pins and buffer inputs
    # that it drives, by count; an input of a buffer of the spare line counts
    # as a spare pin. The share stays in the clock buffer lines.
    shared_watts = 0.0
    share_watts = 0.0
    shared_levels = Counter()
    for name in shared_buffers:
        driven = clock_loads(name, instances, loads)
        spared = [load for load, pin in driven if (pin == "CLK" and spare_part(load)) or
                  (pin == "A" and load in own_buffers)]
        watts = power[name][1] if name in power else 0.0
        shared_watts += watts
        share_watts += watts * len(spared) / len(driven)
        shared_levels[f"{buffers[name][0]} {tree_level(name, buffers, instances, loads)}"] += 1
    by_level = ", ".join(f"{level} {count}" for level, count in sorted(shared_levels.items()))
    lines.append(f"shared clock buffers: {len(shared_buffers)} clock spare cells and other sinks "
                 f"({by_level or 'none'}), {shared_watts * 1000:.3f} mW")
    lines.append(f"note, not in the spare line: the spare cells' share of the shared buffers is "
                 f"{share_watts * 1000:.3f} mW, each buffer split over the clock pins and buffer inputs that it drives")
    if spare_flops:
        lines.append(f"spare line with that share: {(spare_watts + share_watts) * 1000:.3f} mW, "
                     f"{(spare_watts + share_watts) * 1e6 / len(spare_flops):.2f} uW a spare flop")
    if spare_mw > arguments.spare_max_mw:
        failures.append(f"spare line {spare_mw:.3f} mW is above its bar of {arguments.spare_max_mw:g} mW")

    # memories
    lines.append("")
    lines.append(f"{'SRAM macro':<30} {'size':>7} {'mW':>6} {'nJ':>8} {'accesses':>8} {'writes':>7} "
                 f"{'writes range':>15} {'reads':>7} {'pJ/access':>9}")
    macros = sorted(name for name, (cell, _) in power.items() if family(cell) == "macro")
    totals = Counter()
    for name in macros:
        cell, watts = power[name]
        if name not in sinks:
            failures.append(f"{name} is reached from neither clock")
        accesses, writes, reads, floor, ceiling = memory_accesses(activity, name, cycles, window_s)
        totals.update(accesses=accesses, writes=writes, reads=reads)
        size = re.search(r"_(\d+x\d+)_", cell).group(1)
        joules = watts * window_s
        label = re.sub(r"(\.u_scheduler)?\.u_sram\.u_macro$", "", name)
        span = f"{floor:,.0f}-{ceiling:,.0f}"
        lines.append(f"{label:<30} {size:>7} {watts * 1000:>6.3f} {joules * 1e9:>8,.1f} {accesses:>8,.0f} "
                     f"{writes:>7,.0f} {span:>15} {reads:>7,.0f} {joules * 1e12 / accesses if accesses else 0:>9.1f}")
    lines.append(f"{'all macros':<30} {'':>7} {'':>6} {'':>8} {totals['accesses']:>8,.0f} {totals['writes']:>7,.0f} "
                 f"{'':>15} {totals['reads']:>7,.0f}")
    lines += [
        "Accesses, writes and reads are estimates from the activity of the macro pins over the window,",
        "not counts. The activity run has no delays, so A_MEN is high for whole cycles and the accesses",
        "are its high share times the clk cycles. A_REN is the complement of A_WEN (checked), so every",
        "access is a read or a write. The writes lie in the range that the two high shares allow, and",
        "at least one write is taken for each rise of A_WEN. Within the range, the accesses are taken",
        "to fall evenly over the time that A_WEN is high and low, unless the rises of A_WEN are more.",
        "Reads are the accesses less the writes.",
    ]

    # flip-flops and gates
    flop_units = defaultdict(lambda: [0, 0.0])
    flop_gates = defaultdict(lambda: [0, 0.0])
    unclocked = 0
    for name, (cell, watts) in power.items():
        if family(cell) != "flop":
            continue
        flop_units[unit_of(name)][0] += 1
        flop_units[unit_of(name)][1] += watts
        if name in sinks:
            clock, gate = sinks[name]
            key = short(gate) if gate else f"ungated {clock}"
        else:
            key = "no clock"
            unclocked += 1
        flop_gates[key][0] += 1
        flop_gates[key][1] += watts
    subtree = defaultdict(lambda: [0, 0.0])
    for name, (clock, gate, _) in buffers.items():
        if gate:
            subtree[short(gate)][0] += 1
            subtree[short(gate)][1] += power[name][1] if name in power else 0.0

    lines.append("")
    lines.append(f"{'flip-flops by unit':<44} {'flops':>6} {'mW':>7} {'uW/flop':>8}")
    for unit, (count, watts) in sorted(flop_units.items(), key=lambda item: -item[1][1])[:TOP_ROWS]:
        lines.append(f"{unit:<44} {count:>6,} {watts * 1000:>7.3f} {watts * 1e6 / count:>8.2f}")
    lines.append(f"{len(flop_units)} units")

    shares = {}
    for gate, (clock, _) in gates.items():
        rate, _ = pin_activity(activity, gate, "GCLK")
        shares[short(gate)] = (clock, rate / clock_rate[clock])
    lines.append("")
    lines.append(f"{'flip-flops by clock gate':<56} {'edges':>6} {'flops':>6} {'mW':>7} {'uW/flop':>8} "
                 f"{'bufs':>5} {'buf mW':>7}")
    for key, (count, watts) in sorted(flop_gates.items(), key=lambda item: -item[1][1])[:TOP_ROWS]:
        edges = f"{shares[key][1] * 100:.1f}%" if key in shares else "100%" if key.startswith("ungated") else "-"
        below = subtree.get(key, (0, 0.0))
        lines.append(f"{key:<56} {edges:>6} {count:>6,} {watts * 1000:>7.3f} {watts * 1e6 / count:>8.2f} "
                     f"{below[0]:>5,} {below[1] * 1000:>7.3f}")
    lines.append(f"{len(flop_gates)} groups; edges is the gate's enabled share of its clock's edges, from the "
                 f"toggle rate of GCLK over the clock's")

    # gates by enabled share
    lines.append("")
    lines.append(f"{'clock gates by enabled share':<30} {'gates':>6} {'gate mW':>8} {'flops':>6} {'flop mW':>8} "
                 f"{'bufs':>5} {'buf mW':>7}")
    bands = [(0.0, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)]
    for low, high in bands:
        members = [gate for gate, (_, share) in shares.items() if low <= share < high]
        gate_watts = sum(power[gate][1] for gate in gates if short(gate) in members and gate in power)
        flops = [flop_gates.get(gate, (0, 0.0)) for gate in members]
        below = [subtree.get(gate, (0, 0.0)) for gate in members]
        label = f"{low * 100:.0f}% to {min(high, 1.0) * 100:.0f}% of edges"
        lines.append(f"{label:<30} {len(members):>6} {gate_watts * 1000:>8.3f} {sum(f[0] for f in flops):>6,} "
                     f"{sum(f[1] for f in flops) * 1000:>8.3f} {sum(b[0] for b in below):>5,} "
                     f"{sum(b[1] for b in below) * 1000:>7.3f}")
    ungated = {key: value for key, value in flop_gates.items() if key.startswith("ungated")}
    for key, (count, watts) in sorted(ungated.items()):
        lines.append(f"{key:<30} {'':>6} {'':>8} {count:>6,} {watts * 1000:>8.3f}")
    if unclocked:
        failures.append(f"{unclocked} flip-flops are reached from neither clock")
    if arguments.gates:
        with open(arguments.gates, "w") as handle:
            handle.write("gate\tclock\tedges_share\tgate_mw\tflops\tflop_mw\tbuffers\tbuffer_mw\n")
            for gate, (clock, _) in sorted(gates.items()):
                count, watts = flop_gates.get(short(gate), (0, 0.0))
                below = subtree.get(short(gate), (0, 0.0))
                handle.write(f"{short(gate)}\t{clock}\t{shares[short(gate)][1]:.4f}\t{power.get(gate, ('', 0.0))[1] * 1000:.4f}\t"
                             f"{count}\t{watts * 1000:.4f}\t{below[0]}\t{below[1] * 1000:.4f}\n")
    stranded = sorted(short(name) for name, (cell, _) in power.items() if family(cell) == "gate" and name not in gates)
    if stranded:
        failures.append(f"{len(stranded)} clock gates are reached from neither clock ({', '.join(stranded[:3])})")

    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--instances", help="per-instance power table, if not the run's own")
    parser.add_argument("--netlist", help="layout netlist, if not the run's own")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--gates", help="file for every clock gate's share of edges and load")
    parser.add_argument("--spare-max-mw", type=float, required=True, help="bar of the spare line in operation")
    arguments = parser.parse_args()

    try:
        lines, failures = report(arguments)
    except Failure as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("POWER CLASSES FAIL" if failures else "POWER CLASSES PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
