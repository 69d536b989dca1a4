#!/usr/bin/env python3
"""Planted faults of the memory test: one simulation of mbe per fault."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DONE_EDGE = 22536
RUN_SECONDS = 300

# macro of each fail bit: (pass, store, words)
MACROS = [(0, "history", 1024), (0, "history", 1024), (0, "sums", 512), (0, "sums", 512),
          (1, "history", 1024), (1, "history", 1024), (1, "sums", 512), (1, "sums", 512)]
CLASSES = {
    "stuck": "stuck bit",
    "alias_write": "aliased addresses",
    "alias_word": "aliased addresses",
    "address_pin": "open address pin",
    "coupling": "coupled bits",
    "bridge": "coupled bits",
    "write_enable": "stuck write enable",
    "read_flip": "read of one word",
}
REQUIRED_CLASSES = ["stuck bit", "aliased addresses", "open address pin", "coupled bits", "stuck write enable"]

RESULT = re.compile(r"^MBIST RESULT fault=(\S+) macro=(\S+) expected=(\S+) observed=(\S+) mbist_fail=(\S+) "
                    r"done_edge=(-?\d+) status=(\S+) busy_status=(\S+)$")


def read_runs(path):
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) < 2 or not re.fullmatch(r"[0-9a-fA-F]{2}", words[1]):
            raise ValueError(f"{path}:{number}: expected a run name and a two-digit fail mask")
        plusargs = words[2:]
        kind = next((word[len("+fault="):] for word in plusargs if word.startswith("+fault=")), "none")
        if kind != "none" and kind not in CLASSES:
            raise ValueError(f"{path}:{number}: unknown fault {kind}")
        runs.append({"name": words[0], "expected": int(words[1], 16), "kind": kind, "plusargs": plusargs})
    return runs


def coverage(runs):
    """What the list covers; every fault class, and every macro by some fault."""
    problems = []
    if not any(run["kind"] == "none" and run["expected"] == 0 for run in runs):
        problems.append("no clean run")
    classes = {CLASSES[run["kind"]] for run in runs if run["kind"] != "none"}
    problems += [f"no {name} fault" for name in REQUIRED_CLASSES if name not in classes]
    bits = 0
    for run in runs:
        if run["kind"] != "none":
            if bin(run["expected"]).count("1") != 1:
                problems.append(f"{run['name']} must expect exactly one macro")
            bits |= run["expected"]
    problems += [f"no fault in macro {index}" for index in range(8) if not bits >> index & 1]
    return problems


def judge(run, log_text, status):
    """The verdict of one run and the fields of its table row."""
    row = {"fail": "-", "status": "-", "observed": "-", "done": "-"}
    lines = log_text.splitlines()
    results = [RESULT.match(line) for line in lines if line.startswith("MBIST RESULT")]
    verdicts = [line for line in lines if line.startswith(("MBIST PASS", "MBIST FAIL"))]
    if len(results) != 1 or results[0] is None or len(verdicts) != 1:
        return "UNPARSED", row, [f"{len(results)} result lines and {len(verdicts)} verdicts in the log"]
    fields = results[0].groups()
    row.update(fail=fields[4], observed=fields[3], done=fields[5], status=fields[6])
    problems = []
    try:
        mbist_fail = int(fields[4], 2)
        register = int(fields[6], 16)
        observed = int(fields[3], 16)
        done_edge = int(fields[5])
    except ValueError:
        return "UNPARSED", row, [f"unknown value in '{results[0].string}'"]
    expected = run["expected"]
    if register & 0xFF != expected or mbist_fail != (expected != 0):
        problems.append(f"MBIST_STATUS FAIL {register & 0xFF:02x} and mbist_fail {mbist_fail}, "
                        f"expected {expected:02x} and {int(expected != 0)}")
    if register >> 8 & 3 != 1:
        problems.append(f"MBIST_STATUS DONE and BUSY {register >> 8 & 3:02b}, expected 01")
    if done_edge != DONE_EDGE:
        problems.append(f"mbist_done at R+{done_edge}, expected R+{DONE_EDGE}")
    if observed != expected:
        problems.append(f"macros {observed:02x} read data that differs from the algorithm")
    if status != 0 or verdicts[0] != "MBIST PASS":
        problems.append(f"bench '{verdicts[0]}', exit status {status}")
    if not problems:
        return "PASS", row, []
    # a fault that never reached the macro's read data tests nothing
    if observed != expected:
        return "UNSEEN", row, problems
    if expected != 0 and register & expected == 0:
        return "MISS", row, problems
    return "FAIL", row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", type=pathlib.Path, default=ROOT / "tests/mbist/faults.txt")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--only", help="comma-separated run names")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulator command after '--'")

    try:
        runs = read_runs(options.faults)
    except (OSError, ValueError) as error:
        print(f"mbist-faults: FAIL, {error}")
        return 1
    gaps = coverage(runs)
    if options.only:
        names = options.only.split(",")
        runs = [run for run in runs if run["name"] in names]
        if len(runs) != len(names):
            print(f"mbist-faults: FAIL, --only names runs that {options.faults} lacks")
            return 1
    options.out.mkdir(parents=True, exist_ok=True)

    table = []
    notes = []
    for run in runs:
        log_path = options.out / f"{run['name']}.log"
        arguments = command + [f"+expect_fail={run['expected']:02x}"] + run["plusargs"]
        (options.out / f"{run['name']}.cmd").write_text(shlex.join(arguments) + "\n")
        start = time.monotonic()
        with log_path.open("w") as log:
            try:
                status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.monotonic() - start
        if status is None:
            verdict, row, problems = "TIMEOUT", {"fail": "-", "status": "-", "observed": "-", "done": "-"}, \
                [f"no end after {RUN_SECONDS} s"]
        else:
            verdict, row, problems = judge(run, log_path.read_text(errors="replace"), status)
        macro = f"{run['expected']:02x}"
        table.append((run["name"], run["kind"], macro, row["observed"], row["fail"], row["status"], row["done"],
                      f"{seconds:.1f}", verdict))
        if verdict != "PASS":
            path = next((word.split("=", 1)[1] for word in run["plusargs"] if word.startswith("+fault_macro=")), "-")
            notes.append(f"{verdict} {run['name']}: fault {run['kind']} in {path}: {'; '.join(problems)} "
                         f"(log {log_path})")
            for line in log_path.read_text(errors="replace").splitlines():
                if line.startswith(("MBIST ERROR", "MBIST MODEL ERROR", "MBIST MONITOR ERROR", "Error", "error")):
                    notes.append(f"    {line}")
                    if len(notes) > 400:
                        break

    header = ("run", "fault", "expected", "at macros", "mbist_fail", "MBIST_STATUS", "done R+", "seconds", "verdict")
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + table]
    lines += notes
    lines += [f"GAP {gap}" for gap in gaps]
    failed = sum(1 for row in table if row[-1] != "PASS") + len(gaps)
    passed = sum(1 for row in table if row[-1] == "PASS")
    lines.append(f"{passed} passed, {failed} failed")
    (options.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 and table else 1


if __name__ == "__main__":
    sys.exit(main())
