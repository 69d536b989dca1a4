#!/usr/bin/env python3
"""Per-branch clock table from the slow and the fast session of
scripts/branch_table.tcl: each gated branch with its gate, place, input
arrival, branch delay, registers and extent at both corners, then the
register spread and the clock means, with the ctl_clk register mean against
the clk register mean at each corner judged against a bar. Fails on a missing
or cut-off log, an unparsed line, branches that differ between the corners,
a missing clock or an offset beyond the bar."""

import argparse
import sys

FIELDS = ("clock kind gate x y input count mean low high width height reach levels above tap").split()


def read_log(path):
    branches = {}
    total = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("BRANCH", "BRANCHES"):
                if line.startswith("ERROR"):
                    raise ValueError(f"{path}: {line.strip()}")
                continue
            if words[0] == "BRANCHES":
                if len(words) != 3:
                    raise ValueError(f"{path}: unparsed line: {line.strip()}")
                total = (int(words[1]), int(words[2]))
                continue
            if len(words) != len(FIELDS) + 1:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            row = dict(zip(FIELDS, words[1:]))
            for name in ("x", "y", "input", "mean", "low", "high", "width", "height", "reach"):
                row[name] = float(row[name])
            for name in ("count", "levels", "above"):
                row[name] = int(row[name])
            branches[(row["clock"], row["gate"])] = row
    if total is None:
        raise ValueError(f"{path}: no BRANCHES line: the log is cut off")
    if total[0] != len(branches) or total[1] != sum(row["count"] for row in branches.values()):
        raise ValueError(f"{path}: {len(branches)} branches read, the session counted {total[0]}")
    return branches


def weighted_mean(rows):
    count = sum(row["count"] for row in rows)
    return sum(row["mean"] * row["count"] for row in rows) / count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--label", default="")
    parser.add_argument("--offset-max", type=float, default=0.10, help="bar on the ctl_clk offset in ns")
    options = parser.parse_args()

    try:
        slow = read_log(options.slow)
        fast = read_log(options.fast)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if set(slow) != set(fast):
        print(f"FAIL the corners differ in their branches: {sorted(set(slow) ^ set(fast))[:5]}")
        return 1

    if options.label:
        print(f"branch table of {options.label}")
    print("arrivals in ns (slow / fast), place and extent in um; delay is the register mean less the gate input")
    header = (f"{'clock':8} {'kind':7} {'gate':58} {'place':>12} {'input':>13} {'delay':>13} "
              f"{'regs':>4} {'mean':>13} {'slow range':>13} {'extent':>11} {'reach':>5} {'lv':>2} {'up':>2}")
    print(header)
    for key in sorted(slow, key=lambda key: (key[0], slow[key]["mean"])):
        s = slow[key]
        f = fast[key]
        gated = s["input"] >= 0
        place = f"{s['x']:.0f},{s['y']:.0f}" if gated else "-"
        entry = f"{s['input']:.3f}/{f['input']:.3f}" if gated else "-"
        delay = f"{s['mean'] - s['input']:.3f}/{f['mean'] - f['input']:.3f}" if gated else "-"
        print(f"{s['clock']:8} {s['kind']:7} {s['gate']:58} {place:>12} {entry:>13} {delay:>13} "
              f"{s['count']:4d} {s['mean']:.3f}/{f['mean']:.3f} {s['low']:.3f}-{s['high']:.3f} "
              f"{s['width']:5.0f}x{s['height']:<5.0f} {s['reach']:5.0f} {s['levels']:2d} {s['above']:2d}")

    means = {}
    for corner, table in (("slow", slow), ("fast", fast)):
        for clock in sorted({key[0] for key in table}):
            rows = [row for key, row in table.items() if key[0] == clock]
            gated = [row for row in rows if row["input"] >= 0]
            low = min(row["low"] for row in rows)
            high = max(row["high"] for row in rows)
            means[(corner, clock)] = weighted_mean(rows)
            line = (f"CLOCK {corner} {clock}: {sum(row['count'] for row in rows)} registers, {low:.3f} to {high:.3f} ns, "
                    f"spread {high - low:.3f}, mean {means[(corner, clock)]:.3f}")
            if gated:
                branch_means = [row["mean"] for row in gated]
                line += (f"; {len([r for r in gated if r['kind'] == 'rtl'])} RTL and "
                         f"{len([r for r in gated if r['kind'] == 'spare'])} spare gates, branch means "
                         f"{min(branch_means):.3f} to {max(branch_means):.3f} ({max(branch_means) - min(branch_means):.3f} apart), "
                         f"widest branch {max(row['high'] - row['low'] for row in gated):.3f}")
            print(line)
    failed = False
    for corner in ("slow", "fast"):
        missing = [clock for clock in ("ctl_clk", "clk") if (corner, clock) not in means]
        if missing:
            print(f"FAIL OFFSET {corner}: no {' and no '.join(missing)} register at the {corner} corner")
            failed = True
            continue
        offset = round(means[(corner, "ctl_clk")] - means[(corner, "clk")], 3)
        print(f"OFFSET {corner}: ctl_clk register mean less clk register mean {offset:+.3f} ns")
        if abs(offset) > options.offset_max:
            print(f"FAIL OFFSET {corner}: the ctl_clk register mean lies {offset:+.3f} ns from the clk register mean, "
                  f"more than {options.offset_max:.2f} ns")
            failed = True
    if failed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
