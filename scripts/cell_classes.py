#!/usr/bin/env python3
"""Cells of a layout by class, against the synthesized netlist: what each
step of the flow added or removed, and why. Fails when a file cannot be read
or holds no cells, or when a cell falls into no class."""

import argparse
import re
import sys
from collections import Counter

# class, instance-name pattern or master pattern, cause
CLASSES = [
    ("fill", None, r"^sg13g2_(fill|decap)", "filler cells, not counted"),
    ("macros", None, r"^RM_IHPSG13", "SRAM macros"),
    ("spare cells", r"^spare_", None, "spare clusters for metal-only changes, inserted at placement"),
    ("scan flops", None, r"^sg13g2_sdfrbpq", "every flop swapped for its scan twin after the floorplan (swapped, not added)"),
    ("clock gates", None, r"^sg13g2_slgcp", "instantiated in the RTL"),
    ("tie cells", None, r"^sg13g2_tie(hi|lo)", "constant pins: reset pins of flops without reset, SRAM test pins, tied data"),
    ("clock tree", r"^(clkbuf_|CTS_)", None, "clock tree buffers"),
    ("SRAM clock taps", r"_clock_(buffer|relay)$", None, "one buffer at each SRAM clock pin, hung early on the tree, and a relay beside a far tap"),
    ("hold buffers", r"^hold", None, "hold repair after the tree, on global routes and after routing"),
    ("timing rebuffers", r"^rebuffer", None, "buffering of the timing-driven global placement"),
    ("trees of wide nets", r"^load_tree_", None, "resets and enables of 32 loads or more, built as trees at placement"),
    ("test input trees", r"^(scan_en|test_mode)_tree", None, "scan_en and test_mode trees built at placement"),
    ("design repair", r"^(load_slew|fanout|split|wire|max_cap|max_length|max_fanout)", None,
     "slew, capacitance, fanout and wire repair at placement and after"),
    ("port buffers", r"^((input|output)\d|port_buffer_)", None, "a buffer at each port"),
    ("antenna diodes", None, r"antenna", "antenna repair"),
    ("rebuilt logic", r"^remap", None, "logic rebuilt by timing repair"),
    ("logic", None, r"^sg13g2_", "cells of the synthesized netlist, resized in place"),
]


def components(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    return cells


def netlist_cells(path):
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] += 1
    return counts


def classify(name, master):
    for label, name_pattern, master_pattern, cause in CLASSES:
        if name_pattern and re.search(name_pattern, name):
            return label
        if master_pattern and re.search(master_pattern, master):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    options = parser.parse_args()

    try:
        cells = components(options.layout)
        synthesized = netlist_cells(options.netlist)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not cells or not synthesized:
        print("FAIL no cells read")
        return 1

    counts = Counter()
    unknown = []
    for name, master in cells:
        label = classify(name, master)
        if label is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[label] += 1

    synth_total = sum(count for master, count in synthesized.items() if not master.startswith("RM_"))
    synth_flops = sum(count for master, count in synthesized.items() if re.match(r"sg13g2_s?dfr", master))
    synth_ties = sum(count for master, count in synthesized.items() if master.startswith("sg13g2_tie"))
    synth_gates = sum(count for master, count in synthesized.items() if master.startswith("sg13g2_slgcp"))
    synth_buffers = sum(count for master, count in synthesized.items() if master.startswith("sg13g2_buf"))
    synth_logic = synth_total - synth_flops - synth_gates - synth_ties - synth_buffers
    layout_total = sum(count for label, count in counts.items() if label not in ("fill", "macros"))

    print(f"synthesized netlist: {synth_total} cells ({synth_flops} flops, {synth_gates} clock gates, {synth_ties} tie cells,"
          f" {synth_buffers} buffers, which the timing-driven placement takes out, and {synth_logic} other logic cells)")
    print(f"layout: {layout_total} cells, filler cells and macros apart ({counts['fill']} filler cells, {counts['macros']} macros)")
    print()
    print(f"{'class':22} {'cells':>7}  cause")
    for label, name_pattern, master_pattern, cause in CLASSES:
        if label in ("fill", "macros"):
            continue
        print(f"{label:22} {counts[label]:>7}  {cause}")
    print(f"{'total':22} {layout_total:>7}")
    added = layout_total - synth_total
    print(f"\nadded after synthesis: {added} cells ({100.0 * added / synth_total:.1f}%)")
    if unknown:
        for item in unknown[:20]:
            print(f"FAIL no class for {item}")
        print(f"CELLS FAIL: {len(unknown)} cells without a class")
        return 1
    print("CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
