#!/usr/bin/env python3

import argparse
import re
import sys

POINT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
STAMP = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")


def read_blocks(path):
    blocks = []
    header = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["CLOCK"], ["CHOSEN"], ["REFERENCE"]):
                header.setdefault(words[0], []).append(line.strip())
            if words[:1] == ["ERROR"]:
                raise ValueError(f"{path}: {line.strip()}")
            if words[:1] in (["HOLD"], ["REPORT"]):
                current = {"name": " ".join(words[1:]), "kind": words[0], "lines": []}
                blocks.append(current)
            elif current is not None:
                current["lines"].append(line.rstrip("\n"))
    if "CLOCK" not in header:
        raise ValueError(f"{path}: no CLOCK line: the session stopped early")
    return header, blocks


# one timing path of report_checks -format full_clock_expanded
def read_path(lines):
    path = {"cells": []}
    section = "launch"
    last_clock_pin = None
    pins = {}
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        if line.startswith("No paths found"):
            return None
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            path["slack"] = float(line.split()[0])
            continue
        point = POINT.match(line)
        stamp = STAMP.match(line)
        if "input external delay" in line and stamp:
            path["external"] = float(stamp.group(2))
            section = "data"
            continue
        if "data arrival time" in line and "arrival" not in path:
            path["arrival"] = float(line.split()[0])
            section = "capture"
            continue
        if point:
            time = float(point.group(2))
            pin = point.group(3)
            if section == "launch" and pin.endswith("/CLK"):
                path["launch_latency"] = time
            if section == "data":
                instance = pin.rsplit("/", 1)[0] if "/" in pin else None
                if instance:
                    pins.setdefault(instance, []).append(time)
                    if instance not in path["cells"]:
                        path["cells"].append(instance)
                        path.setdefault("masters", {})[instance] = point.group(4)
            if section == "capture":
                last_clock_pin = time
            continue
        if stamp:
            label = stamp.group(3)
            if label == "clock uncertainty":
                path["capture_latency"] = last_clock_pin
            elif label == "library hold time" or label == "library setup time":
                path["library"] = float(stamp.group(1))
    if "slack" not in path or "external" not in path:
        raise ValueError(f"unparsed path: {' '.join(lines[:2])[:80]}")
    path["held"] = [cell for cell in path["cells"] if cell.startswith("hold")]
    path["held_delay"] = sum(pins[cell][-1] - pins[cell][0] for cell in path["held"])
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    options = parser.parse_args()
    try:
        header, blocks = read_blocks(options.log)
        for kind in ("CLOCK", "CHOSEN", "REFERENCE"):
            for line in header.get(kind, []):
                print(line)
        print()
        print(f"{'endpoint':<48} {'start':<20} {'slack':>7} {'ref':>7} {'capture':>7} {'data':>7} {'held':>7}  cells")
        for block in blocks:
            if block["kind"] != "HOLD":
                continue
            path = read_path(block["lines"])
            if path is None:
                print(f"{block['name']:<48} no path")
                continue
            data = path["arrival"] - path["external"]
            masters = ",".join(path["masters"][cell].replace("sg13g2_", "") for cell in path["held"])
            print(f"{block['name']:<48} {path['start']:<20} {path['slack']:+7.3f} {path['external']:7.3f} "
                  f"{path['capture_latency']:7.3f} {data:7.3f} {path['held_delay']:7.3f}  {len(path['held'])} {masters}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
