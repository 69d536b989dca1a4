#!/usr/bin/env python3
"""Table of the reset trees and the trees built at placement, from the logs of
tree_report.tcl, one log per corner and mode (tree_CORNER_MODE.log). Fails
when a log holds an error or a missing item, or lacks either reset."""

import os
import re
import sys


def main(paths):
    errors = []
    resets = {}
    trees = {}
    columns = []
    for path in paths:
        key = re.sub(r"^tree_|\.log$", "", os.path.basename(path))
        columns.append(key)
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            errors.append(f"{key}: {error}")
            continue
        seen = set()
        for line in lines:
            fields = line.split()
            if line.startswith("RESET "):
                label, driver, sinks, depth, recovery, removal = fields[1:7]
                resets.setdefault(label, {"driver": driver, "sinks": sinks, "depth": depth})[key] = (recovery, removal)
                seen.add(label)
            elif line.startswith("TREE "):
                name, driver, sinks, depth, slack = fields[1:6]
                trees.setdefault(name, {"driver": driver, "sinks": sinks, "depth": depth})[key] = slack
            elif line.startswith(("MISSING", "ERROR")) or "Error" in line:
                errors.append(f"{key}: {line}")
        for label in ("core", "control"):
            if label not in seen:
                errors.append(f"{key}: no {label} reset tree")
        if not any(key in row for row in trees.values()):
            errors.append(f"{key}: no tree built at placement")

    print("resets: recovery / removal slack (ns)")
    print(f"  {'reset':8} {'sinks':>5} {'depth':>5}  " + "  ".join(f"{c:>17}" for c in columns))
    for label, row in sorted(resets.items()):
        cells = [f"{row[c][0]:>8}/{row[c][1]:>8}" if c in row else f"{'missing':>17}" for c in columns]
        print(f"  {label:8} {row['sinks']:>5} {row['depth']:>5}  " + "  ".join(cells))
    print()
    print(f"trees built at placement: {len(trees)} nets, worst setup slack at the root's driver (ns)")
    print(f"  {'net':48} {'sinks':>5} {'depth':>5}  " + "  ".join(f"{c:>11}" for c in columns))
    for name, row in sorted(trees.items(), key=lambda item: (-int(item[1]["sinks"]), item[0])):
        cells = [f"{row.get(c, 'missing'):>11}" for c in columns]
        print(f"  {name[:48]:48} {row['sinks']:>5} {row['depth']:>5}  " + "  ".join(cells))
    for error in errors:
        print(f"FAIL {error}")
    print("TREES FAIL" if errors else "TREES PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
