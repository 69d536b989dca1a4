#!/usr/bin/env python3
"""Each path of a setup list taken before a change against its slack after
it: from the list taken after where that list holds the same start and end,
otherwise from a fresh search on the new layout (scripts/setup_list.tcl with
MBE_PAIRS)."""

import argparse
import re
import sys

from setup_list import read_list

PAIR = re.compile(r"^PAIR (-?[0-9.]+|none) (\S+) (\S+)$")
PAIRS = re.compile(r"^PAIRS ([0-9]+)$")
KEPT = 0.005


def read_pairs(path, errors):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"cannot read {path}: {error}")
        return {}
    pairs = {}
    total = None
    for line in lines:
        if line.startswith("ERROR "):
            errors.append(f"{path}: {line}")
            continue
        if not re.match(r"^(PAIR|PAIRS)\b", line):
            continue
        match = PAIR.match(line)
        if match:
            slack, start, end = match.groups()
            pairs[(start, end)] = None if slack == "none" else float(slack)
            continue
        match = PAIRS.match(line)
        if match:
            total = int(match.group(1))
            continue
        errors.append(f"{path}: unparsed line: {line}")
    if total is None:
        errors.append(f"{path}: no PAIRS line: the search is cut off")
    elif total != len(pairs):
        errors.append(f"{path}: {total} pairs listed, {len(pairs)} read")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="setup list taken before the change")
    parser.add_argument("after", help="setup list taken after the change")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--missing", help="write the start and end pairs that the list after lacks to this file")
    action.add_argument("--fresh", help="output of the fresh search for those pairs on the new layout")
    args = parser.parse_args()

    errors = []
    before, before_header = read_list(args.before, errors)
    after, after_header = read_list(args.after, errors)
    after_slack = {(row["start"], row["end"]): row["slack"] for row in after}
    missing = [(row["start"], row["end"]) for row in before if (row["start"], row["end"]) not in after_slack]

    if args.missing:
        if not errors:
            with open(args.missing, "w") as out:
                for start, end in missing:
                    out.write(f"{start} {end}\n")
            print(f"{len(missing)} of {len(before)} paths of the list before are not in the list after")
        for error in errors:
            print(f"FAIL {error}")
        return 1 if errors else 0

    fresh = read_pairs(args.fresh, errors)
    print(f"Setup list compare: before {args.before}, after {args.after}")
    if before_header.get("worst") is not None and after_header.get("worst") is not None:
        print(f"worst before {before_header['worst']:+.3f} ns ({len(before)} paths in {before_header['window']:.3f} ns), "
              f"after {after_header['worst']:+.3f} ns ({len(after)} paths in {after_header['window']:.3f} ns)")
    print()
    print(f"{'before':>7} {'after':>7} {'change':>7}  from    start -> end")
    kept = improved = lost = 0
    largest = None
    for row in sorted(before, key=lambda row: (row["slack"], row["end"], row["start"])):
        key = (row["start"], row["end"])
        if key in after_slack:
            slack, source = after_slack[key], "list"
        elif key in fresh:
            slack, source = fresh[key], "search"
        else:
            slack, source = None, "none"
            errors.append(f"no slack after for {row['start']} -> {row['end']}: the fresh search lacks it")
        if slack is None:
            if source == "search":
                errors.append(f"no path from {row['start']} to {row['end']} on the new layout")
            print(f"{row['slack']:+7.3f} {'-':>7} {'-':>7}  {source:6}  {row['start']} -> {row['end']}")
            continue
        change = slack - row["slack"]
        if abs(change) <= KEPT:
            kept += 1
        elif change > 0:
            improved += 1
        else:
            lost += 1
            if largest is None or change < largest[0]:
                largest = (change, row)
        print(f"{row['slack']:+7.3f} {slack:+7.3f} {change:+7.3f}  {source:6}  {row['start']} -> {row['end']}")

    listed = {(row["start"], row["end"]) for row in before}
    new = [row for row in after if (row["start"], row["end"]) not in listed]
    print()
    print(f"SUMMARY {len(before)} paths: {kept} kept their slack (within {KEPT} ns), {improved} improved, {lost} lost")
    if largest is not None:
        change, row = largest
        print(f"LARGEST LOSS {change:+.3f} ns: {row['start']} -> {row['end']} "
              f"({row['launch_branch']} -> {row['capture_branch']})")
    print(f"NEW {len(new)} paths of the list after are not in the list before")
    for row in sorted(new, key=lambda row: row["slack"]):
        print(f"  {row['slack']:+7.3f}  {row['start']} -> {row['end']}  ({row['launch_branch']} -> {row['capture_branch']})")
    for error in errors:
        print(f"FAIL {error}")
    print("SETUP COMPARE FAIL" if errors else "SETUP COMPARE PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
