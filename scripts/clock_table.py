#!/usr/bin/env python3
"""Clock latency and skew table from the logs of clock_report.tcl, one log per
corner. Fails when a log lacks a clock or a group of sinks, or holds an error."""

import os
import re
import sys

EXPECTED = [("clk", "register"), ("clk", "macro"), ("clk", "all"), ("ctl_clk", "register"), ("ctl_clk", "all")]


def main(paths):
    errors = []
    rows = []
    crossings = {}
    cells = {}
    utilization = None
    for path in paths:
        corner = re.sub(r"^clock_|\.log$", "", os.path.basename(path))
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            errors.append(f"{corner}: {error}")
            continue
        found = set()
        for line in lines:
            fields = line.split()
            if line.startswith("CLOCK "):
                clock, kind, count, low, mean, high, skew = fields[1:8]
                rows.append((clock, corner, kind, int(count), low, mean, high, skew))
                found.add((clock, kind))
            elif line.startswith("CROSS "):
                crossings[(corner, fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif line.startswith("CROSSCELLS "):
                cells[(corner, fields[1], fields[2])] = (int(fields[3]), int(fields[4]),
                                                        fields[5] if len(fields) > 5 else "")
            elif line.startswith("UTILIZATION ") and utilization is None:
                utilization = line[12:]
            elif line.startswith("ERROR") or line.startswith("SESSION"):
                (errors if line.startswith("ERROR") else []).append(f"{corner}: {line}")
                if line.startswith("SESSION"):
                    print(f"{corner}: {line[8:]}")
        for key in EXPECTED:
            if key not in found:
                errors.append(f"{corner}: no latency of {key[0]} at its {key[1]} sinks")
        for pair in [("clk", "ctl_clk"), ("ctl_clk", "clk")]:
            if (corner,) + pair not in crossings:
                errors.append(f"{corner}: no slack from {pair[0]} to {pair[1]}")
            if (corner,) + pair not in cells:
                errors.append(f"{corner}: no count of hold cells from {pair[0]} to {pair[1]}")
    if utilization:
        print(f"utilization: {utilization}")
    else:
        errors.append("no utilization line")
    print()
    print("clock    corner             sinks      count  min (ns)  mean (ns)  max (ns)  skew (ns)")
    for clock, corner, kind, count, low, mean, high, skew in sorted(rows, key=lambda row: (row[0], row[1])):
        print(f"{clock:<8} {corner:<18} {kind:<9} {count:>6} {low:>9} {mean:>10} {high:>9} {skew:>10}")
    print()
    print("paths between the clocks: worst slack with the stated window of the SDC, and the margin")
    print("that ctl_clk has at its pin beyond that window")
    print("corner             clk>ctl setup  hold  ctl>clk setup  hold   ctl_clk late  ctl_clk early")
    for corner in sorted({key[0] for key in crossings}):
        forward = crossings.get((corner, "clk", "ctl_clk"))
        backward = crossings.get((corner, "ctl_clk", "clk"))
        if forward and backward:
            late = min(backward[0], forward[1])
            early = min(forward[0], backward[1])
            print(f"{corner:<18} {forward[0]:>13.3f} {forward[1]:>5.3f} {backward[0]:>13.3f} {backward[1]:>5.3f}"
                  f" {late:>13.3f} {early:>14.3f}")
    print()
    print("hold repair cells on the worst hold path of each endpoint between the clocks")
    print("corner             path           endpoints  cells  kinds")
    for (corner, source, target), (ends, count, kinds) in sorted(cells.items()):
        print(f"{corner:<18} {source + '>' + target:<14} {ends:>9} {count:>6}  {kinds}")
    for error in errors:
        print(f"FAIL {error}")
    print("CLOCKS " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
