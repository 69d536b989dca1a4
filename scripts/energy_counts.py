#!/usr/bin/env python3
"""Workload energy of a sign-off run with the SRAM energy taken from the
access counts of the workload instead of sign-off's own SRAM power."""

import argparse
import json
import os
import re
import sys

from power_classes import Failure, family, read_figures, read_power
from sram_access_count import MACROS


def read_counts(path):
    try:
        with open(path) as handle:
            counts = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")

    def number(value, where):
        if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
            raise Failure(f"{path}: {where} is not a count or energy ({value!r})")
        return value

    try:
        window = (number(counts["window_start_ns"], "window_start_ns"), number(counts["window_end_ns"], "window_end_ns"))
        energy = {kind: (number(values["read_pj"], f"{kind} read_pj"), number(values["write_pj"], f"{kind} write_pj"))
                  for kind, values in counts["energy"].items()}
        macros = {}
        for row in counts["macros"]:
            name = row["macro"]
            if name in macros:
                raise Failure(f"{path}: {name} listed twice")
            if row["kind"] not in energy:
                raise Failure(f"{path}: no energy per access for the {row['kind']} macro {name}")
            macros[name] = (row["kind"], number(row["reads"], f"{name} reads"), number(row["writes"], f"{name} writes"))
    except (KeyError, TypeError, AttributeError) as error:
        raise Failure(f"{path}: cannot read the field {error}")
    return window, energy, macros


def report(arguments):
    lines = []
    failures = []
    figures = read_figures(os.path.join(arguments.run, "report.json"))
    power = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
    window, energy, counted = read_counts(arguments.counts)

    window_ns = figures["workload_ns"]
    start, end = figures["bench_window_start_ns"], figures["bench_window_end_ns"]
    period = figures["period_clk_ns"]
    lines.append(f"run {os.path.abspath(arguments.run)}")
    lines.append(f"counts {os.path.abspath(arguments.counts)}")
    lines.append(f"window {window_ns:,.0f} ns ({start:,.0f} to {end:,.0f} ns), counts over {window[0]:,.0f} to "
                 f"{window[1]:,.0f} ns")
    if abs(end - start - window_ns) > 0.5 * period:
        failures.append(f"workload_ns {window_ns:,.0f} differs from the bench window of {end - start:,.0f} ns")
    if abs(window[0] - start) > 0.5 * period or abs(window[1] - end) > 0.5 * period:
        failures.append(f"the counts' window {window[0]:,.0f} to {window[1]:,.0f} ns is not the run's "
                        f"{start:,.0f} to {end:,.0f} ns")

    # macros on both sides
    signed = {re.sub(r"\.u_macro$", "", name): (cell, watts) for name, (cell, watts) in power.items()
              if family(cell) == "macro"}
    expected = [name for name, _ in MACROS]
    for name in expected:
        if name not in signed:
            failures.append(f"no power row of {name}.u_macro in the run's instances.tsv")
        if name not in counted:
            failures.append(f"no counts of {name} in {arguments.counts}")
    for name in sorted(set(signed) | set(counted)):
        if name not in expected:
            failures.append(f"{name} is none of the eight SRAM macros")
    if failures:
        return lines, failures

    lines.append("")
    lines.append(f"{'SRAM macro':<30} {'size':>7} {'sign-off nJ':>12} {'reads':>7} {'writes':>7} "
                 f"{'counts nJ':>10} {'difference':>10}")
    signed_nj = 0.0
    counted_nj = 0.0
    reads_total = writes_total = 0
    for name, kind in MACROS:
        cell, watts = signed[name]
        size, reads, writes = counted[name]
        if size != kind or f"_{kind}_" not in cell:
            failures.append(f"{name} is {cell} in the run and {size} in the counts")
        read_pj, write_pj = energy[size]
        macro_signed = watts * window_ns
        macro_counted = (reads * read_pj + writes * write_pj) / 1000
        signed_nj += macro_signed
        counted_nj += macro_counted
        reads_total += reads
        writes_total += writes
        label = re.sub(r"(\.u_scheduler)?\.u_sram$", "", name)
        lines.append(f"{label:<30} {size:>7} {macro_signed:>12,.1f} {reads:>7,} {writes:>7,} "
                     f"{macro_counted:>10,.1f} {macro_counted - macro_signed:>+10,.1f}")
    lines.append(f"{'all macros':<30} {'':>7} {signed_nj:>12,.1f} {reads_total:>7,} {writes_total:>7,} "
                 f"{counted_nj:>10,.1f} {counted_nj - signed_nj:>+10,.1f}")
    for kind, (read_pj, write_pj) in sorted(energy.items()):
        lines.append(f"{kind}: read {read_pj:.2f} pJ, write {write_pj:.2f} pJ at the typical corner")

    result = figures["workload_energy_nj"] - signed_nj + counted_nj
    lines.append("")
    lines.append(f"{'sign-off workload energy':<46} {figures['workload_energy_nj']:>10,.1f} nJ")
    lines.append(f"{'less sign-off SRAM energy over the window':<46} {-signed_nj:>10,.1f} nJ")
    lines.append(f"{'plus SRAM energy from the access counts':<46} {counted_nj:>+10,.1f} nJ")
    lines.append(f"{'workload energy with the SRAM access counts':<46} {result:>10,.1f} nJ, at most "
                 f"{arguments.max_nj:,.0f} nJ")
    if result > arguments.max_nj:
        failures.append(f"workload energy with the SRAM access counts {result:,.1f} nJ is above its bar of "
                        f"{arguments.max_nj:,.0f} nJ")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--counts", required=True, help="counts.json of make sram-counts")
    parser.add_argument("--max-nj", type=float, required=True, help="bar of the result")
    parser.add_argument("--out", help="file for the report")
    arguments = parser.parse_args()

    try:
        lines, failures = report(arguments)
    except Failure as error:
        lines, failures = [], [str(error)]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("ENERGY COUNTS FAIL" if failures else "ENERGY COUNTS PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
