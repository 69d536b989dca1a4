#!/usr/bin/env python3
"""Compare the outline and the pins of two LEF abstracts of the block: the
size, and each pin's direction, use and port shapes must be equal. Antenna
figures are reported where they differ, since rerouted nets may change them."""

import argparse
import sys


def read_macro(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": [], "antenna": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(words[1:5])))
        elif words[0].startswith("ANTENNA"):
            pins[pin]["antenna"].append(line.strip())
        elif words[0] not in ("PORT", "END", "SHAPE"):
            raise SystemExit(f"lef_compare: unread line in pin {pin} of {path}: {line.strip()}")
    if size is None:
        raise SystemExit(f"lef_compare: no SIZE in {path}")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="LEF of the earlier release")
    parser.add_argument("--changed", required=True, help="LEF of the changed layout")
    args = parser.parse_args()

    base_size, base_pins = read_macro(args.base)
    changed_size, changed_pins = read_macro(args.changed)
    failed = False

    if base_size == changed_size:
        print(f"PASS outline: {base_size[0]} x {base_size[1]} um")
    else:
        print(f"FAIL outline: {changed_size[0]} x {changed_size[1]} um, was {base_size[0]} x {base_size[1]} um")
        failed = True

    missing = sorted(set(base_pins) - set(changed_pins))
    added = sorted(set(changed_pins) - set(base_pins))
    differ = sorted(name for name in set(base_pins) & set(changed_pins)
                    if {key: base_pins[name][key] for key in ("direction", "use", "shapes")}
                    != {key: changed_pins[name][key] for key in ("direction", "use", "shapes")})
    if missing or added or differ:
        print(f"FAIL pins: {len(base_pins)} pins, missing {missing[:5]}, added {added[:5]}, "
              f"direction, use or shapes differ {differ[:5]}")
        failed = True
    else:
        print(f"PASS pins: {len(base_pins)} pins with equal direction, use and shapes")

    antenna = sorted(name for name in set(base_pins) & set(changed_pins)
                     if base_pins[name]["antenna"] != changed_pins[name]["antenna"])
    print(f"note: antenna figures differ on {len(antenna)} pins {antenna[:5]}")

    print("LEF COMPARE FAIL" if failed else "LEF COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
