#!/usr/bin/env python3
"""Hold endpoints that the hold repair touched, by cause, with their cells,
and the split of every hold cell of the layout by cause, from the log of
scripts/hold_list.tcl and the layout's DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^CELL (\S+) (\S+) ([0-9]+)((?: \S+)*)$")
ENDPOINT = re.compile(r"^ENDPOINT (\S+) (macro|cell|port) (-?[0-9.]+|none) (\S+) (\S+) (\S+)$")
TOTAL = re.compile(r"^(CELLS|ENDPOINTS) ([0-9]+)$")

CAUSES = [
    ("ctl_clk to clk", "launched by ctl_clk, captured by clk"),
    ("clk to ctl_clk", "launched by clk, captured by ctl_clk"),
    ("SRAM inputs", "the endpoint is an SRAM macro pin"),
    ("clk to clk", "launched and captured by clk"),
    ("scan chain", "the endpoint is a flop's scan data pin (SCD)"),
    ("input ports", "the worst hold path starts at an input port"),
    ("ctl_clk to ctl_clk", "launched and captured by ctl_clk"),
    ("no func hold path", "no hold check reaches the endpoint in func"),
]
NO_ENDPOINT = "no endpoint"


def cause_of(endpoint):
    pin, owner, slack, launch, capture, start = endpoint
    if owner == "macro":
        return "SRAM inputs"
    if pin.rsplit("/", 1)[-1] == "SCD":
        return "scan chain"
    if slack is None:
        return "no func hold path"
    if "/" not in start:
        return "input ports"
    return f"{launch} to {capture}"


def count_def_holds(path):
    count = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) ", line)
                if match and match.group(1).startswith("hold"):
                    count += 1
    if not inside:
        raise ValueError(f"no COMPONENTS section in {path}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of scripts/hold_list.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    errors = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {args.log}: {error}")
        print("HOLD LIST FAIL")
        return 1
    try:
        def_holds = count_def_holds(args.def_file)
    except (OSError, ValueError) as error:
        errors.append(f"cannot count the hold cells of the DEF: {error}")
        def_holds = None

    cells = {}
    endpoints = {}
    totals = {}
    for line in lines:
        if line.startswith("ERROR "):
            errors.append(line)
            continue
        if not re.match(r"^(CELL|ENDPOINT|CELLS|ENDPOINTS)\b", line):
            continue
        match = CELL.match(line)
        if match:
            name, master, count, ends = match.groups()
            ends = ends.split()
            if int(count) != len(ends):
                errors.append(f"unparsed line: {line}")
            cells[name] = (master, ends)
            continue
        match = ENDPOINT.match(line)
        if match:
            pin, owner, slack, launch, capture, start = match.groups()
            endpoints[pin] = (pin, owner, None if slack == "none" else float(slack), launch, capture, start)
            continue
        match = TOTAL.match(line)
        if match:
            totals[match.group(1)] = int(match.group(2))
            continue
        errors.append(f"unparsed line: {line}")
    for key, found in (("CELLS", len(cells)), ("ENDPOINTS", len(endpoints))):
        if key not in totals:
            errors.append(f"no {key} line: the log is cut off")
        elif totals[key] != found:
            errors.append(f"{totals[key]} {key.lower()} listed, {found} read")

    # endpoints by cause, with the cells on their paths
    cells_at = defaultdict(list)
    for name, (master, ends) in cells.items():
        for end in ends:
            if end not in endpoints:
                errors.append(f"{name} reaches {end}, which has no ENDPOINT line")
                continue
            cells_at[end].append(name)
    by_cause = defaultdict(list)
    for pin, endpoint in endpoints.items():
        by_cause[cause_of(endpoint)].append(endpoint)
    order = [cause for cause, _ in CAUSES] + sorted(set(by_cause) - {cause for cause, _ in CAUSES})
    descriptions = dict(CAUSES)

    # A cell whose endpoints have several causes counts once, under the cause
    # of its endpoint with the least hold slack.
    split = defaultdict(list)
    shared = Counter()
    reaching = Counter()
    for name, (master, ends) in cells.items():
        known = [endpoints[end] for end in ends if end in endpoints]
        if not known:
            split[NO_ENDPOINT].append(name)
            continue
        causes = {cause_of(endpoint) for endpoint in known}
        reaching.update(causes)
        worst = min(known, key=lambda endpoint: (endpoint[2] is None, endpoint[2] or 0.0, endpoint[0]))
        cause = cause_of(worst)
        split[cause].append(name)
        if len(causes) > 1:
            shared[cause] += 1

    print(f"Hold list {args.label}".rstrip())
    print(f"{len(endpoints)} endpoints reached by {len(cells)} hold cells, fast corner, func")
    for cause in order:
        group = sorted(by_cause.get(cause, []), key=lambda endpoint: (endpoint[2] is None, endpoint[2] or 0.0, endpoint[0]))
        if not group and cause not in descriptions:
            continue
        worst = group[0][2] if group and group[0][2] is not None else None
        print()
        print(f"{cause}: {len(group)} endpoints" + (f", worst {worst:+.3f} ns" if worst is not None else "")
              + (f" ({descriptions[cause]})" if cause in descriptions else ""))
        for pin, owner, slack, launch, capture, start in group:
            names = sorted(cells_at[pin], key=lambda name: (len(name), name))
            listed = ", ".join(f"{name} {cells[name][0]}" for name in names)
            figure = f"{slack:+.3f}" if slack is not None else "none"
            print(f"  {figure:>7} {launch:8} {pin}  [{len(names)}] {listed}")

    masters = sorted({master for master, _ in cells.values()})
    print()
    print("Split of the hold cells by cause. A cell counts once, under the cause of its endpoint with the least")
    print("hold slack; shared counts the cells of that row whose endpoints have more than one cause, and")
    print("reaching every cell with at least one endpoint of that cause, wherever it is counted.")
    print(f"{'cause':20} {'cells':>6} {'shared':>7} {'reaching':>9}" + "".join(f" {master:>21}" for master in masters))
    total = 0
    for cause in order + [NO_ENDPOINT]:
        names = split.get(cause, [])
        if not names and cause not in descriptions and cause != NO_ENDPOINT:
            continue
        by_master = Counter(cells[name][0] for name in names)
        total += len(names)
        print(f"{cause:20} {len(names):6d} {shared[cause]:7d} {reaching[cause]:9d}" + "".join(f" {by_master[master]:21d}" for master in masters))
    by_master = Counter(master for master, _ in cells.values())
    print(f"{'total':20} {total:6d} {sum(shared.values()):7d} {'':9}" + "".join(f" {by_master[master]:21d}" for master in masters))
    if def_holds is not None:
        print(f"hold* instances in the DEF: {def_holds}")
        if total != def_holds:
            errors.append(f"the split holds {total} cells, the DEF {def_holds} hold* instances")
    if total != len(cells):
        errors.append(f"the split holds {total} cells of {len(cells)} listed")
    for error in errors:
        print(f"FAIL {error}")
    print("HOLD LIST FAIL" if errors else "HOLD LIST PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
