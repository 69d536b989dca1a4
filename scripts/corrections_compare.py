#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal

VALUE = re.compile(r"[-+]?\d+(\.\d+)?$")


# an explicitly empty file holds the single entry none and reads as None
def read_corrections(path):
    entries = {}
    empty = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words == ["none"] and not entries and not empty:
                empty = True
                continue
            if empty or len(words) != 2 or not VALUE.match(words[1]):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[0] in entries:
                raise ValueError(f"{path}:{number}: {words[0]} given twice")
            entries[words[0]] = Decimal(words[1])
    if empty:
        return None
    if not entries:
        raise ValueError(f"{path}: no entry and no none line")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="corrections that built the layout")
    parser.add_argument("after", help="corrections that the layout yields")
    parser.add_argument("--tolerance", default="0.025", help="ns a branch")
    options = parser.parse_args()

    try:
        tolerance = Decimal(options.tolerance)
        before = read_corrections(options.before)
        after = read_corrections(options.after)
        if after is None:
            raise ValueError(f"{options.after}: a layout yields corrections, not none")
    except (OSError, ValueError, ArithmeticError) as error:
        print(f"FAIL {error}")
        return 1

    if before is None:
        print(f"BEFORE {options.before} is explicitly empty: every branch against 0")
        before = dict.fromkeys(after, Decimal(0))
    else:
        print(f"BEFORE {options.before}")
    print(f"AFTER {options.after}")
    print()

    names = sorted(set(before) | set(after))
    width = max(len(name) for name in names)
    print(f"{'branch':<{width}}  {'before':>7}  {'after':>7}  {'change':>7}")
    unmatched = []
    over = []
    largest = None
    for name in names:
        if name not in after or name not in before:
            unmatched.append(name)
            shown = [f"{side[name]:+.3f}" if name in side else "-" for side in (before, after)]
            print(f"{name:<{width}}  {shown[0]:>7}  {shown[1]:>7}  {'-':>7}")
            continue
        change = after[name] - before[name]
        print(f"{name:<{width}}  {before[name]:+7.3f}  {after[name]:+7.3f}  {change:+7.3f}")
        if abs(change) > tolerance:
            over.append(name)
        if largest is None or abs(change) > abs(largest[1]):
            largest = (name, change)
    print()

    for name in unmatched:
        side = "BEFORE" if name in before else "AFTER"
        print(f"FAIL {name} is only in {side}")
    if largest:
        print(f"LARGEST {largest[1]:+.3f} ns at {largest[0]}")
    compared = len(names) - len(unmatched)
    print(f"OVER {len(over)} of {compared} branches differ by more than {tolerance} ns")
    if unmatched or over or not compared:
        print(f"FAIL {len(over)} branches beyond {tolerance} ns, {len(unmatched)} in one file only")
        return 1
    print(f"PASS every one of {compared} branches within {tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
