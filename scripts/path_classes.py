#!/usr/bin/env python3
"""Sort the setup endpoints of scripts/path_list.tcl into the plan's path
classes, with each class's count, worst slack and worst start and end."""

import argparse
import fnmatch
import re
import sys

# first match wins; a class names its start and end registers by pattern
CLASSES = [
    ("copy", "ctl_clk to clk copy into the active differences", "ctl_clk", "clk", "*", "*"),
    ("setup", "geometry setup steps", "clk", "clk", "*u_setup.*", "*u_setup.*"),
    ("plane", "field-plane origin", "clk", "clk", "*", "*u_plane.*"),
    ("loop", "running-sum loop", "clk", "clk", "*u_runsum.*", "*u_runsum.sum*"),
    ("runsum", "running sums, other", "clk", "clk", "*", "*u_runsum.*"),
    ("collar", "self-test collar", "clk", "clk", "*", "*u_collar.*"),
    ("mbist", "self-test sequencer", "clk", "clk", "*", "*u_mbist*"),
    ("history", "history read capture", "clk", "clk", "*u_history*.u_sram*", "*u_scheduler.capture*"),
    ("scheduler", "history scheduler, other", "clk", "clk", "*", "*u_history*"),
    ("sumstore", "sum store", "clk", "clk", "*", "*u_sumstore*"),
    ("addrgen", "address generator", "clk", "clk", "*", "*u_addrgen.*"),
    ("pair", "pixel pair from the geometry", "clk", "clk", "*", "*u_pair.*"),
    ("norm", "normalizers", "clk", "clk", "*", "*u_norm*"),
    ("geometry", "geometry unit, other", "clk", "clk", "*", "*u_geometry.*"),
    ("stall", "stall control", "clk", "clk", "*", "*u_stall*"),
    ("regs", "register file", "*", "*", "*", "*u_regs.*"),
    ("ports", "ports", "*", "*", "*", "*"),
]

LINE = re.compile(r"^PATH (-?[0-9.]+) (\S+) (\S+) (\S+) (\S+)$")


def classify(start_clock, end_clock, start, end):
    for key, _, from_clock, to_clock, start_pattern, end_pattern in CLASSES:
        if key == "ports":
            if "/" in start and "/" in end:
                continue
        if not fnmatch.fnmatchcase(start_clock, from_clock) or not fnmatch.fnmatchcase(end_clock, to_clock):
            continue
        if fnmatch.fnmatchcase(start, start_pattern) and fnmatch.fnmatchcase(end, end_pattern):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of scripts/path_list.tcl")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"PATH CLASSES FAIL: cannot read {args.log}: {error}")
        return 1

    classes = {}
    total = None
    errors = []
    for line in lines:
        if line.startswith("ERROR "):
            errors.append(line)
            continue
        if line.startswith("PATHS "):
            total = int(line.split()[1])
            continue
        if not line.startswith("PATH "):
            continue
        match = LINE.match(line)
        if not match:
            errors.append(f"unparsed line: {line}")
            continue
        slack = float(match.group(1))
        start_clock, end_clock, start, end = match.group(2, 3, 4, 5)
        key = classify(start_clock, end_clock, start, end)
        if key is None:
            errors.append(f"no class: {line}")
            continue
        entry = classes.setdefault(key, {"count": 0, "worst": None})
        entry["count"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end)

    counted = sum(entry["count"] for entry in classes.values())
    if total is None:
        errors.append("no PATHS line: the list is cut off")
    elif total != counted + sum(1 for error in errors if error.startswith("no class")):
        errors.append(f"{total} paths listed, {counted} read")

    print(f"path classes {args.label}".rstrip())
    print(f"{'class':10} {'endpoints':>9} {'worst':>8}  start -> end")
    order = sorted(classes, key=lambda key: classes[key]["worst"][0])
    for key in order:
        entry = classes[key]
        slack, start, end = entry["worst"]
        print(f"{key:10} {entry['count']:9d} {slack:8.3f}  {start} -> {end}")
    for key, text, *_ in CLASSES:
        if key in classes:
            print(f"CLASS {key}: {text}")
    for error in errors:
        print(f"FAIL {error}")
    print("PATH CLASSES FAIL" if errors else "PATH CLASSES PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
