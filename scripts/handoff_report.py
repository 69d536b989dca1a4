#!/usr/bin/env python3
"""Hand-off table: worst setup slack and buffer-tree depth of the hold enable
and of the broadcast nets, in every mode, at the slow corner.

Each mode is timed in its own OpenROAD session (handoff_report.tcl). The
script fails when a session fails, a net is not found, or a row is missing.
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ITEMS = ["pipe_hold", "pipe_hold_men", "length", "reciprocal", "tail_select", "tail_address"]


def run_mode(args, mode, sdc):
    env = dict(os.environ)
    env.update({
        "MBE_DEF": args.def_path,
        "MBE_LEFS": " ".join(args.lef),
        "MBE_LIBS": " ".join(args.lib),
        "MBE_SDC": sdc,
        "MBE_WORK": args.work,
        "MBE_SPEF": args.spef or "",
        "MBE_RCX_RULES": args.rcx_rules,
        "MBE_RC_TCL": args.rc_tcl,
        "MBE_HOLD_SOURCES": " ".join(args.hold_source),
        "MBE_BROADCAST_NETS": " ".join(item.replace("=", " ", 1) for item in args.broadcast),
    })
    log = os.path.join(args.work, f"handoff_{mode}.log")
    with open(log, "w") as handle:
        status = subprocess.run(
            [args.openroad, "-exit", "-no_init", "-threads", str(args.threads), args.script],
            env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        return status, log, handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="slow-corner Liberty")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--spef", help="slow-corner parasitics; else extracted or estimated")
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--hold-source", action="append", required=True)
    parser.add_argument("--broadcast", action="append", required=True, help="ITEM=NET_PATTERN")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_report.tcl")
    os.makedirs(args.work, exist_ok=True)

    modes = [entry.split("=", 1) for entry in args.sdc]
    with ThreadPoolExecutor(len(modes)) as pool:
        results = dict(zip([mode for mode, _ in modes],
                           pool.map(lambda pair: run_mode(args, *pair), modes)))

    errors = []
    rows = {}
    sessions = {}
    worst = {}
    for mode, (status, log, lines) in results.items():
        for line in lines:
            fields = line.split()
            if line.startswith("ROW "):
                item, nets, depth, sinks, slack, driver = fields[1:7]
                if (mode, item) in rows:
                    errors.append(f"{mode}: {item} has more than one root net")
                rows[(mode, item)] = (int(nets), int(depth), int(sinks), slack, driver)
            elif line.startswith("MISSING ") or line.startswith("ERROR "):
                errors.append(f"{mode}: {line}")
            elif line.startswith("SESSION "):
                sessions[mode] = line[8:]
            elif line.startswith("WORST "):
                worst[mode] = fields[1]
        if status != 0:
            errors.append(f"{mode}: the session exited with {status}, see {log}")
        if mode not in sessions or mode not in worst:
            errors.append(f"{mode}: the session ended early, see {log}")
        for item in ITEMS:
            if (mode, item) not in rows:
                errors.append(f"{mode}: no row for {item}")
        # test_mode holds every SRAM disabled in shift, so only func times the enables
        if mode == "func" and rows.get((mode, "pipe_hold_men"), (0, 0, 0, ""))[3] == "none":
            errors.append(f"{mode}: pipe_hold reaches no SRAM enable on a timed path")

    out = [f"hand-off report of {args.def_path}, slow corner"]
    for mode, session in sessions.items():
        out.append(f"{mode}: {session}; worst setup slack of the mode {worst.get(mode, '?')} ns")
    out.append("")
    out.append(f"{'mode':<6} {'net':<13} {'nets':>5} {'depth':>5} {'sinks':>6} {'setup slack (ns)':>17}  driver")
    for mode, _ in modes:
        for item in ITEMS:
            if (mode, item) in rows:
                nets, depth, sinks, slack, driver = rows[(mode, item)]
                shown = slack if slack != "none" else "no timed path"
                out.append(f"{mode:<6} {item:<13} {nets:>5} {depth:>5} {sinks:>6} {shown:>17}  {driver}")
    out.append("")
    out += [f"FAIL {error}" for error in errors]
    out.append("HANDOFF " + ("FAIL" if errors else "PASS"))
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
