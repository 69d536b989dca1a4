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
# mbist_done after R in the first test, and in a second one without a reset,
# which finds the input stopped already
DONE_EDGES = {1: 22536, 2: 22535}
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
TIE = re.compile(r"^tie (\S+) ([A-Z_]+) (1'b[01])$")

RESULT = re.compile(r"^MBIST RESULT test=(\d) fault=(\S+) macro=(\S+) expected=(\S+) observed=(\S+) "
                    r"mbist_fail=(\S+) done_edge=(-?\d+) status=(\S+) busy_status=(\S+) order_errors=(\d+)$")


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


def each_class(runs):
    """The clean run and the first run of every fault class, in list order."""
    chosen = []
    seen = set()
    for run in runs:
        group = "clean" if run["kind"] == "none" else CLASSES[run["kind"]]
        if group not in seen and (run["kind"] != "none" or run["expected"] == 0):
            seen.add(group)
            chosen.append(run)
    missing = [group for group in ["clean"] + sorted(set(CLASSES.values())) if group not in seen]
    return chosen, missing


def instance_span(text, name):
    """Start and end of the pin list of the one instance whose name is the register name."""
    pattern = re.compile(r"\\" + re.escape(name) + r"(\$\S*)?\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances of register {name}")
    start = found[0].end()
    depth = 1
    position = start
    while depth:
        if position >= len(text):
            raise ValueError(f"instance of register {name} has no end")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return start, position - 1


def plant(bug, source, target):
    """Copy a netlist with the edits of a bug file, each tying one pin of one register."""
    lines = [line.strip() for line in bug.read_text().splitlines()]
    if not lines or "deliberate test bug" not in lines[0]:
        raise ValueError(f"{bug}: the first line must say 'deliberate test bug'")
    text = source.read_text()
    edits = 0
    for line in lines[1:]:
        if not line:
            continue
        match = TIE.match(line)
        if not match:
            raise ValueError(f"{bug}: cannot read '{line}'")
        name, pin, value = match.groups()
        start, end = instance_span(text, name)
        pins, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[start:end])
        if count != 1:
            raise ValueError(f"register {name} has {count} pins {pin}")
        text = text[:start] + pins + text[end:]
        edits += 1
        print(f"plant: {pin} of {name} tied to {value}")
    if not edits:
        raise ValueError(f"{bug}: no edit")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def number_of(text, base):
    try:
        return int(text, base)
    except ValueError:
        return -1


def judge(run, log_text, status):
    """The verdict of one run and the fields of its table row."""
    row = {"fail": "-", "status": "-", "observed": "-", "done": "-"}
    lines = log_text.splitlines()
    results = [RESULT.match(line) for line in lines if line.startswith("MBIST RESULT")]
    verdicts = [line for line in lines if line.startswith(("MBIST PASS", "MBIST FAIL"))]
    if len(results) != 2 or None in results or len(verdicts) != 1:
        return "UNPARSED", row, [f"{len(results)} result lines and {len(verdicts)} verdicts in the log"]
    tests = {}
    shown = {}
    for result in results:
        number, _, _, expected, observed, mbist_fail, done_edge, register, _, wrong = result.groups()
        shown[number] = (observed, mbist_fail, done_edge, register[-3:])
        # an unknown value (x or z) is judged as a wrong one
        tests[int(number)] = (number_of(expected, 16), number_of(observed, 16), number_of(mbist_fail, 2),
                              int(done_edge), number_of(register, 16), int(wrong))
    if sorted(tests) != [1, 2]:
        return "UNPARSED", row, ["no result of test 1 and test 2"]
    row.update(observed="/".join(shown[n][0] for n in "12"), fail="/".join(shown[n][1] for n in "12"),
               done="/".join(shown[n][2] for n in "12"), status="/".join(shown[n][3] for n in "12"))

    # a fault of one read has passed by the second test
    wanted = {1: run["expected"], 2: 0 if run["kind"] == "read_flip" else run["expected"]}
    problems = []
    unseen = False
    missed = False
    for number in (1, 2):
        expected, observed, mbist_fail, done_edge, register, wrong = tests[number]
        want = wanted[number]
        if expected != want:
            problems.append(f"test {number}: the bench expects {expected:02x}, the list {want:02x}")
        if register < 0 or mbist_fail < 0:
            problems.append(f"test {number}: MBIST_STATUS or mbist_fail unknown")
            continue
        if register & 0xFF != want or mbist_fail != (want != 0):
            problems.append(f"test {number}: MBIST_STATUS FAIL {register & 0xFF:02x} and mbist_fail {mbist_fail}, "
                            f"expected {want:02x} and {int(want != 0)}")
            missed |= want != 0 and register & want == 0
        if register >> 8 != 1:
            problems.append(f"test {number}: MBIST_STATUS bits 31:8 {register >> 8:x}, expected DONE alone")
        if done_edge != DONE_EDGES[number]:
            problems.append(f"test {number}: mbist_done at R+{done_edge}, expected R+{DONE_EDGES[number]}")
        if wrong:
            problems.append(f"test {number}: {wrong} macro accesses that differ from the algorithm")
        elif observed != want or expected < 0:
            problems.append(f"test {number}: macros {observed:02x} read data that differs from the algorithm")
            unseen = True
    if status != 0 or verdicts[0] != "MBIST PASS":
        problems.append(f"bench '{verdicts[0]}', exit status {status}")
    if not problems:
        return "PASS", row, []
    # a fault that never reached the macro's read data tests nothing
    if unseen:
        return "UNSEEN", row, problems
    if missed:
        return "MISS", row, problems
    return "FAIL", row, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", type=pathlib.Path, default=ROOT / "tests/mbist/faults.txt")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--only", help="comma-separated run names")
    parser.add_argument("--each-class", action="store_true",
                        help="the clean run and the first fault of every class alone")
    parser.add_argument("--source", help="what is simulated, for the summary")
    parser.add_argument("--plant", nargs=3, type=pathlib.Path, metavar=("BUG", "NETLIST", "COPY"),
                        help="write a copy of a netlist with the edits of a bug file, and stop")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    if options.plant:
        try:
            plant(*options.plant)
        except (OSError, ValueError) as error:
            print(f"mbist-faults: FAIL, {error}")
            return 1
        return 0
    if options.out is None:
        parser.error("--out is needed to run the faults")
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulator command after '--'")

    try:
        runs = read_runs(options.faults)
    except (OSError, ValueError) as error:
        print(f"mbist-faults: FAIL, {error}")
        return 1
    gaps = coverage(runs)
    if options.each_class:
        runs, missing = each_class(runs)
        gaps += [f"no {group} run" for group in missing]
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
            log_lines = log_path.read_text(errors="replace").splitlines()
            shown = [line for line in log_lines if line.startswith(("MBIST ERROR", "MBIST MODEL ERROR",
                                                                      "MBIST MONITOR ERROR"))]
            if verdict in ("UNPARSED", "TIMEOUT"):
                shown += log_lines[-3:]
            notes += [f"    {line}" for line in shown[:20]]

    header = ("run", "fault", "expected", "at macros", "mbist_fail", "MBIST_STATUS", "mbist_done R+", "seconds",
              "verdict")
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    lines = [f"source: {options.source}"] if options.source else []
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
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
