#!/usr/bin/env python3
"""The setup list of scripts/setup_list.tcl as a table, with a summary by
launch and capture branch."""

import argparse
import re
import sys
from collections import defaultdict

PATH = re.compile(r"^PATH (-?[0-9.]+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (-?[0-9.]+|-) (-?[0-9.]+|-)$")
WINDOW = re.compile(r"^WINDOW worst (-?[0-9.]+) window ([0-9.]+) limit (-?[0-9.]+) depth ([0-9]+) filled ([0-9]+)$")
PATHS = re.compile(r"^PATHS ([0-9]+) endpoints ([0-9]+)$")
FIELDS = ("slack", "start_clock", "end_clock", "start", "end", "launch_branch", "capture_branch",
          "launch_arrival", "capture_arrival")


def read_list(path, errors):
    """Rows and header of a list; every fault goes to errors."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"cannot read {path}: {error}")
        return [], {}
    rows = []
    header = {}
    closed = False
    for line in lines:
        if line.startswith("ERROR "):
            errors.append(f"{path}: {line}")
            continue
        if not re.match(r"^(PATH|PATHS|WINDOW)\b", line):
            continue
        match = PATH.match(line)
        if match:
            if closed:
                errors.append(f"{path}: path after the count line: {line}")
            row = dict(zip(FIELDS, match.groups()))
            row["slack"] = float(row["slack"])
            for key in ("launch_arrival", "capture_arrival"):
                row[key] = None if row[key] == "-" else float(row[key])
            rows.append(row)
            continue
        match = WINDOW.match(line)
        if match:
            header.update(worst=float(match.group(1)), window=float(match.group(2)), limit=float(match.group(3)),
                          depth=int(match.group(4)), filled=int(match.group(5)))
            continue
        match = PATHS.match(line)
        if match:
            closed = True
            header.update(paths=int(match.group(1)), endpoints=int(match.group(2)))
            continue
        errors.append(f"{path}: unparsed line: {line}")
    if "paths" not in header:
        errors.append(f"{path}: no PATHS line: the list is cut off")
    elif header["paths"] != len(rows):
        errors.append(f"{path}: {header['paths']} paths listed, {len(rows)} read")
    if "worst" not in header:
        errors.append(f"{path}: no WINDOW line")
    pairs = [(row["start"], row["end"]) for row in rows]
    if len(set(pairs)) != len(pairs):
        errors.append(f"{path}: a start and end pair is listed twice")
    return rows, header


def arrival(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of scripts/setup_list.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    errors = []
    rows, header = read_list(args.log, errors)

    print(f"Setup list {args.label}".rstrip())
    if header.get("paths") is not None and "worst" in header:
        ends = defaultdict(int)
        for row in rows:
            ends[row["end"]] += 1
        print(f"worst {header['worst']:+.3f} ns, window {header['window']:.3f} ns (to {header['limit']:+.3f}), "
              f"{len(rows)} paths to {len(ends)} endpoints, "
              f"{sum(1 for count in ends.values() if count > 1)} endpoints with more than one startpoint")

        branches = defaultdict(list)
        for row in rows:
            branches[(row["launch_branch"], row["capture_branch"])].append(row)
        print()
        print(f"{'paths':>5} {'worst':>7} {'launch':>7} {'capture':>7}  launch branch -> capture branch")
        for (launch, capture), group in sorted(branches.items(), key=lambda item: min(row["slack"] for row in item[1])):
            worst = min(group, key=lambda row: row["slack"])
            print(f"{len(group):5d} {worst['slack']:+7.3f} {arrival(worst['launch_arrival']):>7} "
                  f"{arrival(worst['capture_arrival']):>7}  {launch} -> {capture}")
        print("Arrivals are those of the worst path of the row, midway between early and late.")

        print()
        print(f"{'slack':>7} {'launch':>7} {'capture':>7}  start -> end  (launch branch -> capture branch)")
        for row in sorted(rows, key=lambda row: (row["slack"], row["end"], row["start"])):
            print(f"{row['slack']:+7.3f} {arrival(row['launch_arrival']):>7} {arrival(row['capture_arrival']):>7}  "
                  f"{row['start']} -> {row['end']}  ({row['launch_branch']} -> {row['capture_branch']})")
    for error in errors:
        print(f"FAIL {error}")
    print("SETUP LIST FAIL" if errors else "SETUP LIST PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
