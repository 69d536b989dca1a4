#!/usr/bin/env python3
"""Per-macro access counts of one testbench run, from the access monitor's
lines in the simulator log, over the window that the workload run prints."""

import argparse
import json
import re
import sys

MACROS = [
    ("u_pass0.u_history.g_bank[0].u_scheduler.u_sram", "1024x64"),
    ("u_pass0.u_history.g_bank[1].u_scheduler.u_sram", "1024x64"),
    ("u_pass0.u_sumstore.g_macro[0].u_sram", "512x64"),
    ("u_pass0.u_sumstore.g_macro[1].u_sram", "512x64"),
    ("u_pass1.u_history.g_bank[0].u_scheduler.u_sram", "1024x64"),
    ("u_pass1.u_history.g_bank[1].u_scheduler.u_sram", "1024x64"),
    ("u_pass1.u_sumstore.g_macro[0].u_sram", "512x64"),
    ("u_pass1.u_sumstore.g_macro[1].u_sram", "512x64"),
]

# distances in accesses of the same macro, each bound inclusive
DISTANCES = (1, 2, 8)

ACCESS = re.compile(r"^SRAM\s+(\S+)\.u_access_monitor\s+(\d+(?:\.\d+)?)\s+([RWX])\s+(\S+)\s*$")
FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(-?\d+)\s*$")


def fail(message):
    print(f"sram-counts: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def clock_energy(path, condition):
    """Rise energy (pJ) of the A_CLK internal power group whose condition is
    exactly the given one."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("pin(A_CLK)")
    if start < 0:
        fail(f"{path}: no pin A_CLK")
    wanted = condition.split()
    for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)',
                             text[start:]):
        if match.group(1).replace("&", " & ").split() == wanted:
            return float(match.group(2))
    fail(f"{path}: no A_CLK internal power for {condition}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log of the workload run with the access monitor")
    parser.add_argument("--liberty", action="append", default=[], metavar="KIND=FILE",
                        help="typical Liberty of a macro kind, such as 1024x64=FILE")
    parser.add_argument("--top", default="mbe_tb.dut", help="instance path of the design in the log")
    parser.add_argument("--json", help="write the counts here as well")
    parser.add_argument("--max-repeated-mw", type=float,
                        help="fail when the repeated reads of all macros cost more than this")
    args = parser.parse_args()

    # energy per access at the typical corner
    energy = {}
    for item in args.liberty:
        kind, _, path = item.partition("=")
        energy[kind] = {
            "read_pj": clock_energy(path, "A_MEN & !A_WEN & A_REN"),
            "write_pj": clock_energy(path, "A_MEN & A_WEN & !A_REN"),
        }
    for _, kind in MACROS:
        if kind not in energy:
            fail(f"no Liberty given for the {kind} macro")

    # access lines and the window
    accesses = {name: [] for name, _ in MACROS}
    figures = {}
    unknown_before = 0
    unknown = []
    verdict = None
    try:
        log = open(args.log)
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    with log:
        for number, line in enumerate(log, 1):
            if line.startswith("SRAM"):
                match = ACCESS.match(line)
                if not match:
                    fail(f"{args.log}:{number}: unparsed access line: {line.strip()}")
                path, time, kind, address = match.groups()
                prefix = args.top + "."
                if not path.startswith(prefix) or path[len(prefix):] not in accesses:
                    fail(f"{args.log}:{number}: access of an unknown macro {path}")
                if kind == "X" or not address.isdigit():
                    unknown.append((float(time), path, number))
                    continue
                accesses[path[len(prefix):]].append((float(time), kind, int(address)))
            elif line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    fail(f"{args.log}:{number}: unparsed figure line: {line.strip()}")
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("BENCH "):
                verdict = line.strip()

    if verdict != "BENCH PASS":
        fail(f"the run did not pass ({verdict or 'no verdict'})")
    for key in ("window_start_ns", "window_end_ns", "cycles", "workload_pixels_per_kcycle"):
        if key not in figures:
            fail(f"no FIGURE {key} in {args.log}")
    start = figures["window_start_ns"]
    end = figures["window_end_ns"]
    window_ns = end - start
    if window_ns <= 0:
        fail(f"empty window {start} to {end} ns")
    for time, path, number in unknown:
        if start <= time <= end:
            fail(f"{args.log}:{number}: unknown enable or address inside the window on {path}")
        unknown_before += 1

    # counts per macro
    rows = []
    for name, kind in MACROS:
        trace = accesses[name]
        if not trace:
            fail(f"no access of {name} in the log")
        reads = writes = 0
        repeated = {d: 0 for d in DISTANCES}
        repeated_all = 0
        last_read_address = None
        last_read_index = None
        written_since = set()
        for index, (time, kind_of_access, address) in enumerate(trace):
            inside = start <= time <= end
            if kind_of_access == "W":
                written_since.add(address)
                if inside:
                    writes += 1
                continue
            if inside:
                reads += 1
                if last_read_address == address and address not in written_since:
                    repeated_all += 1
                    for d in DISTANCES:
                        if index - last_read_index <= d:
                            repeated[d] += 1
            last_read_address = address
            last_read_index = index
            written_since = set()
        read_pj = energy[kind]["read_pj"]
        write_pj = energy[kind]["write_pj"]
        rows.append({
            "macro": name,
            "kind": kind,
            "reads": reads,
            "writes": writes,
            "repeated": repeated_all,
            **{f"repeated_within_{d}": repeated[d] for d in DISTANCES},
            "read_mw": reads * read_pj / window_ns,
            "write_mw": writes * write_pj / window_ns,
            "repeated_mw": repeated_all * read_pj / window_ns,
        })

    # table
    head = ["macro", "reads", "writes", "repeated", "next", "within 2", "within 8", "read mW", "write mW", "repeated mW"]
    print(f"window {start} to {end} ns ({window_ns} ns, {figures['cycles']} cycles, "
          f"{figures['workload_pixels_per_kcycle']} pixels per 1,000 cycles)")
    for kind in sorted(energy):
        print(f"{kind}: read {energy[kind]['read_pj']:.2f} pJ, write {energy[kind]['write_pj']:.2f} pJ at typical")
    print(" ".join(f"{h:>12}" if i else f"{h:<48}" for i, h in enumerate(head)))
    total = {key: 0 for key in ("reads", "writes", "repeated", "repeated_within_1", "repeated_within_2",
                                "repeated_within_8", "read_mw", "write_mw", "repeated_mw")}
    for row in rows:
        for key in total:
            total[key] += row[key]
        print(f"{row['macro']:<48} {row['reads']:>12} {row['writes']:>12} {row['repeated']:>12} "
              f"{row['repeated_within_1']:>12} {row['repeated_within_2']:>12} {row['repeated_within_8']:>12} "
              f"{row['read_mw']:>12.2f} {row['write_mw']:>12.2f} {row['repeated_mw']:>12.2f}")
    print(f"{'total':<48} {total['reads']:>12} {total['writes']:>12} {total['repeated']:>12} "
          f"{total['repeated_within_1']:>12} {total['repeated_within_2']:>12} {total['repeated_within_8']:>12} "
          f"{total['read_mw']:>12.2f} {total['write_mw']:>12.2f} {total['repeated_mw']:>12.2f}")
    if unknown_before:
        print(f"{unknown_before} accesses with an unknown enable or address, all before the window")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"window_start_ns": start, "window_end_ns": end, "window_ns": window_ns,
                       "cycles": figures["cycles"],
                       "workload_pixels_per_kcycle": figures["workload_pixels_per_kcycle"],
                       "energy": energy, "macros": rows, "total": total}, out, indent=1)
    if args.max_repeated_mw is not None and total["repeated_mw"] > args.max_repeated_mw:
        fail(f"repeated reads cost {total['repeated_mw']:.2f} mW, more than {args.max_repeated_mw} mW")
    print("sram-counts: PASS")


if __name__ == "__main__":
    main()
