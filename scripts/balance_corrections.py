#!/usr/bin/env python3
"""Per-sink corrections of the clock balance from a routed run: the sign-off
arrival of each branch (scripts/branch_table.tcl, slow corner) less the
flow's own estimate of it at the end of the tree step (balance_survey.txt),
less the mean of those differences. Fails on an unparsed line, a missing
file, or sinks that the two files do not share."""

import argparse
import re
import statistics
import sys


def read_survey(path):
    sinks = {}
    offsets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0] == "SINK":
                sinks[words[1]] = (words[2], float(words[4]))
            elif len(words) == 3 and words[0] == "OFFSET":
                offsets[words[1]] = float(words[2])
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not sinks:
        raise ValueError(f"{path}: no sink")
    return sinks, offsets


# The offsets of a run whose survey lacks them, from the tree step's log; the
# line gives the corrected offset, which is the estimate where the run had no
# correction of its own.
def read_flow_offsets(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"FLW-0972\].*less clk's ([-+0-9.]+) ns slow, ([-+0-9.]+) ns fast", line)
            if match:
                found = {"slow": float(match.group(1)), "fast": float(match.group(2))}
    if not found:
        raise ValueError(f"{path}: no offset line of the tree step")
    return found


# mean register arrival of a clock from a branch_table.tcl log
def clock_mean(path, clock):
    total = 0.0
    count = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["BRANCH"] and words[1] == clock:
                total += int(words[7]) * float(words[8])
                count += int(words[7])
    if not count:
        raise ValueError(f"{path}: no register of {clock}")
    return total / count


def read_branches(path, clock):
    branches = {}
    counted = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["BRANCHES"]:
                counted = True
            if words[:1] != ["BRANCH"] or words[1] != clock:
                continue
            if len(words) != 17:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            branches[words[3]] = float(words[8])
    if not counted:
        raise ValueError(f"{path}: no BRANCHES line: the log is cut off")
    return branches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--branches", required=True, help="slow-corner log of scripts/branch_table.tcl")
    parser.add_argument("--fast-branches", required=True, help="fast-corner log of scripts/branch_table.tcl")
    parser.add_argument("--flow-log", help="tree step's log, for a survey without offsets")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--offset-clock", default="ctl_clk")
    parser.add_argument("--run", required=True, help="name of the run, for the file's first lines")
    parser.add_argument("--built", help="the corrections that built the run, for a damped update")
    parser.add_argument("--damping", type=float, default=1.0,
                        help="share of the run's own corrections against those that built it")
    options = parser.parse_args()

    try:
        survey, offsets = read_survey(options.survey)
        if not offsets:
            if not options.flow_log:
                raise ValueError(f"{options.survey}: no OFFSET lines, and no --flow-log")
            offsets = read_flow_offsets(options.flow_log)
        branches = read_branches(options.branches, options.clock)
        signed = {}
        for corner, path in (("slow", options.branches), ("fast", options.fast_branches)):
            signed[corner] = clock_mean(path, options.offset_clock) - clock_mean(path, options.clock)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # ungated registers share one row of the branch table, and the spare
    # enable register has its own
    ungated = [name for name, (kind, _) in survey.items() if kind == "register" and name != "spare_enable"]
    differences = {}
    for name, (kind, estimate) in survey.items():
        if kind in ("gate", "nested"):
            if name not in branches:
                print(f"FAIL gate {name} is not in {options.branches}", file=sys.stderr)
                return 1
            differences[name] = branches[name] - estimate
    for row, names in (("ungated", ungated), ("spare_enable", ["spare_enable"] if "spare_enable" in survey else [])):
        if not names:
            continue
        if row not in branches:
            print(f"FAIL no {row} row in {options.branches}", file=sys.stderr)
            return 1
        estimate = statistics.mean(survey[name][1] for name in names)
        for name in names:
            differences[name] = branches[row] - estimate
    missing = set(branches) - {"ungated", "spare_enable"} - set(differences)
    if missing:
        print(f"FAIL branches without a sink in the survey: {sorted(missing)[:3]}", file=sys.stderr)
        return 1

    offset = statistics.mean(differences.values())
    values = {name: differences[name] - offset for name in differences}
    for corner in ("slow", "fast"):
        values[f"{options.offset_clock}.{corner}"] = signed[corner] - offsets[corner]

    # A branch whose estimate error follows its own correction swings from
    # run to run, so the update can move only part of the way.
    built = {}
    if options.built:
        try:
            with open(options.built) as handle:
                for line in handle:
                    fields = line.split("#", 1)[0].split()
                    if not fields:
                        continue
                    if fields == ["none"]:
                        continue
                    if len(fields) != 2:
                        raise ValueError(f"{options.built}: unparsed line: {line.strip()}")
                    built[fields[0]] = float(fields[1])
        except (OSError, ValueError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        unknown = sorted(set(built) - set(values))
        if unknown:
            print(f"FAIL {options.built} names what run {options.run} lacks: {unknown[:3]}", file=sys.stderr)
            return 1

    print(f"# generated by scripts/balance_corrections.py from run {options.run}: sign-off arrival")
    print(f"# less the flow's estimate at the tree step, less their mean ({offset:+.3f} ns)")
    if options.built:
        print(f"# moved {options.damping:g} of the way from the corrections that built the run")
    order = sorted(differences) + [f"{options.offset_clock}.{corner}" for corner in ("slow", "fast")]
    for name in order:
        value = values[name]
        if options.built:
            before = built.get(name, 0.0)
            value = before + options.damping * (value - before)
        print(f"{name} {value:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
