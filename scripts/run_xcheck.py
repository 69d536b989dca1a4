#!/usr/bin/env python3
"""Four-state reset simulation of mbe from an unknown start."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ["tests/models/sg13g2_slgcp_1.sv", "tests/xcheck/mbe_xcheck_tb.sv"]


def rtl_files(root):
    lines = (root / "rtl" / "files.f").read_text().splitlines()
    return [line.split("//")[0].strip() for line in lines if line.split("//")[0].strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--bug", type=pathlib.Path, help="patch applied to a copy of the RTL")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT,
                        help="folder whose rtl/ is simulated, such as a patched copy")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulator command after '--'")

    out = options.out / ("bug" if options.bug else "rtl")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # the RTL in place, or a patched copy of it
    source = options.source.resolve()
    if options.bug is not None:
        patch = options.bug.read_text()
        if "deliberate test bug" not in patch.splitlines()[0]:
            print(f"xcheck: FAIL, the first line of {options.bug} must say 'deliberate test bug'")
            return 1
        shutil.copytree(source / "rtl", out / "rtl")
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out)],
                                 input=patch, text=True, capture_output=True)
        if applied.returncode != 0:
            print(applied.stdout + applied.stderr)
            print(f"xcheck: FAIL, {options.bug} does not apply to the RTL")
            return 1
        source = out
        print(f"xcheck: RTL copy in {out / 'rtl'} with {options.bug} applied")

    files = [str(source / path) for path in rtl_files(options.source.resolve())]
    files += [str(options.source.resolve() / path) for path in BENCH]
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    log_path = out / "xcheck.log"
    with log_path.open("w") as log:
        result = subprocess.run(command + ["-f", str(file_list)], stdout=log, stderr=subprocess.STDOUT)
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("XCHECK", "xcheck:")) and not line.startswith("XCHECK NOTE"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    if result.returncode == 0 and verdicts == ["XCHECK PASS"]:
        print("xcheck: PASS")
        return 0
    print(f"xcheck: FAIL, exit status {result.returncode}, log {log_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
