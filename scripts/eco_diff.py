#!/usr/bin/env python3
"""Cells added, removed and moved between two DEF files of one design, by cell type."""
import argparse
import collections
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(?:\+\s*(?:SOURCE\s+\S+\s*\+\s*)?(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def components(path):
    found = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = ""
            if match is None:
                raise SystemExit(f"eco_diff: cannot read a component of {path}")
            name, master, _, x, y, orient = match.groups()
            found[name.replace("\\", "")] = (master, x, y, orient)
    if not found:
        raise SystemExit(f"eco_diff: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)

    def filler(name, master):
        return master.startswith("sg13g2_fill") or name.startswith("FILLER")

    added = collections.Counter(final[name][0] for name in final if name not in start and not filler(name, final[name][0]))
    removed = collections.Counter(start[name][0] for name in start if name not in final and not filler(name, start[name][0]))
    moved = [name for name in start if name in final and not filler(name, start[name][0]) and start[name][1:] != final[name][1:]]
    resized = [name for name in start if name in final and not filler(name, start[name][0]) and start[name][0] != final[name][0]]
    fillers = (sum(1 for name, value in start.items() if filler(name, value[0])),
               sum(1 for name, value in final.items() if filler(name, value[0])))

    print(f"cells added {sum(added.values())}, removed {sum(removed.values())}, moved {len(moved)}, resized {len(resized)}; "
          f"fillers {fillers[0]} before, {fillers[1]} after")
    print(f"{'cell type':<22} {'added':>6} {'removed':>8}")
    for master in sorted(set(added) | set(removed), key=lambda m: (-added[m], m)):
        print(f"{master:<22} {added[master]:>6} {removed[master]:>8}")
    for name in moved[:20]:
        print(f"moved {name}")
    for name in resized[:20]:
        print(f"resized {name}")


main()
