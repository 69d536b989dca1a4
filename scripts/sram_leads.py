#!/usr/bin/env python3
"""Per-macro SRAM clock lead table from the slow and fast corner logs of
scripts/sram_leads.tcl: the lead of A_CLK over the macro's own capture and
input registers at both corners, the read slack and the input hold slack."""

import argparse
import re
import sys

NUMBER = r"(-?[0-9.]+|none)"
MACRO = re.compile(rf"^MACRO (\S+) (\S+) clock {NUMBER} read {NUMBER} hold {NUMBER} pins ([0-9]+) tied ([0-9]+)$")
GROUP = re.compile(rf"^(CAPTURE|INPUT) (\S+) ([0-9]+) {NUMBER} {NUMBER} {NUMBER}$")
COUNT = re.compile(r"^MACROS ([0-9]+)$")
CORNERS = ("slow", "fast")


def value(text):
    return None if text == "none" else float(text)


def read_log(path, errors):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"cannot read {path}: {error}")
        return {}, None
    macros = {}
    total = None
    for line in lines:
        if line.startswith("ERROR "):
            errors.append(f"{path}: {line}")
            continue
        if not re.match(r"^(MACRO|CAPTURE|INPUT|MACROS)\b", line):
            continue
        match = MACRO.match(line)
        if match:
            name, master, clock, read, hold, pins, tied = match.groups()
            entry = macros.setdefault(name, {})
            entry.update(master=master, clock=value(clock), read=value(read), hold=value(hold),
                         pins=int(pins), tied=int(tied))
            continue
        match = GROUP.match(line)
        if match:
            kind, name, count, mean, low, high = match.groups()
            macros.setdefault(name, {})[kind.lower()] = (int(count), value(mean), value(low), value(high))
            continue
        match = COUNT.match(line)
        if match:
            total = int(match.group(1))
            continue
        errors.append(f"{path}: unparsed line: {line}")
    if total is None:
        errors.append(f"{path}: no MACROS line: the log is cut off")
    elif total != len(macros):
        errors.append(f"{path}: {total} macros listed, {len(macros)} read")
    return macros, total


def short(name):
    return name.removesuffix(".u_sram.u_macro")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", help="scripts/sram_leads.tcl at the slow corner")
    parser.add_argument("fast", help="scripts/sram_leads.tcl at the fast corner")
    parser.add_argument("--expect", type=int, help="number of macros in the layout")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    errors = []
    logs = {"slow": read_log(args.slow, errors)[0], "fast": read_log(args.fast, errors)[0]}
    names = sorted(set(logs["slow"]) | set(logs["fast"]))
    if args.expect is not None and len(names) != args.expect:
        errors.append(f"{len(names)} macros found, {args.expect} expected")

    rows = []
    for name in names:
        row = {"name": short(name)}
        for corner in CORNERS:
            entry = logs[corner].get(name)
            if entry is None:
                errors.append(f"{short(name)}: missing at the {corner} corner")
                continue
            missing = [key for key in ("clock", "read", "hold") if entry.get(key) is None]
            if missing:
                errors.append(f"{short(name)}: no {', '.join(missing)} figure at the {corner} corner")
            clock = entry.get("clock")
            row[corner] = {"clock": clock, "read": entry.get("read"), "hold": entry.get("hold")}
            for kind in ("capture", "input"):
                count, mean, low, high = entry.get(kind, (0, None, None, None))
                if count == 0:
                    errors.append(f"{short(name)}: no {kind} register at the {corner} corner")
                elif clock is not None:
                    row[corner][kind] = (count, mean, mean - clock, low - clock, high - clock)
        rows.append(row)

    # one row per macro, in column groups
    groups = [("registers", ["capture", "input"]), ("A_CLK", ["slow", "fast"])]
    for corner in CORNERS:
        for kind in ("capture", "input"):
            groups.append((f"{kind} registers, {corner}", ["arrival", "lead", "min", "max"]))
    groups.append(("slack", ["read", "hold slow", "hold fast"]))
    widths = [max(8, len(name) + 1) for _, names in groups for name in names]
    first = f"{'':40}"
    second = f"{'macro':40}"
    column = 0
    for label, names in groups:
        span = sum(widths[column:column + len(names)])
        first += f"{label:>{span}}"
        second += "".join(f"{name:>{width}}" for name, width in zip(names, widths[column:]))
        column += len(names)

    print(f"SRAM clock leads {args.label}".rstrip())
    print(first)
    print(second)
    for row in rows:
        figures = {corner: row.get(corner, {}) for corner in CORNERS}
        counts = {(corner, kind): figures[corner][kind][0]
                  for corner in CORNERS for kind in ("capture", "input") if kind in figures[corner]}
        if len(set(counts.get((corner, "capture")) for corner in CORNERS)) > 1 or \
           len(set(counts.get((corner, "input")) for corner in CORNERS)) > 1:
            errors.append(f"{row['name']}: register counts differ between corners")
        values = [counts.get(("slow", "capture")), counts.get(("slow", "input")),
                  figures["slow"].get("clock"), figures["fast"].get("clock")]
        for corner in CORNERS:
            for kind in ("capture", "input"):
                part = figures[corner].get(kind)
                values.extend(part[1:] if part else [None] * 4)
        values.extend([figures["slow"].get("read"), figures["slow"].get("hold"), figures["fast"].get("hold")])
        text = f"{row['name']:40}"
        for number, width in zip(values, widths):
            if number is None:
                text += f"{'-':>{width}}"
            elif isinstance(number, int):
                text += f"{number:{width}d}"
            else:
                text += f"{number:{width}.3f}"
        print(text)
    print("Arrivals are midway between early and late. A lead is the register arrival less the A_CLK arrival,")
    print("read the worst setup slack from A_CLK, and hold the worst hold slack at the signal inputs.")
    for error in errors:
        print(f"FAIL {error}")
    print("SRAM LEADS FAIL" if errors else "SRAM LEADS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
