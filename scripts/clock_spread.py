#!/usr/bin/env python3
"""The clk register spread of a session of scripts/clock_spread.tcl against
its bar. The spread runs from the earliest to the latest register that the
log names, so a register listed outside the SPREAD line's range still counts.
Fails on a missing or cut-off log, an error of the session, an unparsed line
or a spread above the bar."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
PATTERNS = {
    "SPREAD": re.compile(rf"SPREAD (\d+) registers, {NUMBER} to {NUMBER} ns, {NUMBER} ns"),
    "EARLIEST": re.compile(rf"EARLIEST {NUMBER} ns, \d+ levels, \S+, at \(-?\d+, -?\d+\) um: \S+"),
    "LATEST": re.compile(rf"LATEST {NUMBER} ns, \d+ levels, \S+, at \(-?\d+, -?\d+\) um: \S+"),
    "DEPTH": re.compile(rf"DEPTH +(un)?gated +\d+ levels +\d+ registers, {NUMBER} to {NUMBER} ns, mean {NUMBER}"),
    "BRANCH": re.compile(rf"BRANCH mean {NUMBER} ns, {NUMBER} to {NUMBER}, +\d+ registers: \S+"),
    "BRANCHES": re.compile(rf"BRANCHES \d+, means {NUMBER} to {NUMBER} ns \({NUMBER} apart\), widest branch {NUMBER} ns"),
}


def read_log(path):
    found = {key: [] for key in PATTERNS}
    session = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("ERROR"):
                raise ValueError(f"{path}: {line}")
            if line.startswith("SESSION "):
                session = True
            key = line.split(" ", 1)[0]
            if key not in PATTERNS:
                continue
            match = PATTERNS[key].fullmatch(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            found[key].append(match)
    if not session:
        raise ValueError(f"{path}: no SESSION line: the layout was not read")
    if not found["BRANCHES"]:
        raise ValueError(f"{path}: no BRANCHES line: the log is cut off")
    if len(found["SPREAD"]) != 1 or not found["EARLIEST"] or not found["LATEST"]:
        raise ValueError(f"{path}: {len(found['SPREAD'])} SPREAD lines, {len(found['EARLIEST'])} EARLIEST "
                         f"and {len(found['LATEST'])} LATEST lines")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--max", type=float, required=True, help="bar on the spread in ns")
    options = parser.parse_args()

    try:
        found = read_log(options.log)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    spread = found["SPREAD"][0]
    count = int(spread.group(1))
    low, high, figure = (float(spread.group(index)) for index in (2, 3, 4))
    if abs(high - low - figure) > 0.0015:
        print(f"FAIL {options.log}: the SPREAD line gives {figure:.3f} ns for {low:.3f} to {high:.3f} ns")
        return 1
    low = min([low] + [float(match.group(1)) for match in found["EARLIEST"]])
    high = max([high] + [float(match.group(1)) for match in found["LATEST"]])
    spread = round(high - low, 3)

    text = (f"clk register spread at the slow corner {spread:.3f} ns ({low:.3f} to {high:.3f} ns, "
            f"{count} registers)")
    if spread > options.max:
        print(f"FAIL {text}, more than {options.max:.2f} ns")
        return 1
    print(f"PASS {text}, at most {options.max:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
