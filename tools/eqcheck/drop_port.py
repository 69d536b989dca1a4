#!/usr/bin/env python3
"""Copy a structural netlist with one output port of its top module made a wire.

Usage: drop_port.py PORT IN.v OUT.v

The top module is the last module of the file. The port leaves the header and
its output declaration becomes a wire, so the logic that drives it stays.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    port, source, target = sys.argv[1:]
    text = open(source).read()

    starts = [match.start() for match in re.finditer(r"^\s*module\s", text, re.M)]
    if not starts:
        sys.exit(f"{source}: no module")
    head, top = text[:starts[-1]], text[starts[-1]:]

    header = re.match(r"\s*module\s+[\w$]+\s*\((.*?)\)\s*;", top, re.S)
    if not header:
        sys.exit(f"{source}: the top module has no port list")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: the top module has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    top = top[:header.start(1)] + ports + top[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    top, count = declaration.subn(r"\1wire\2" + port + ";", top, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if len(wire.findall(top)) > 1:
        sys.exit(f"{source}: {port} is declared as a wire already")

    open(target, "w").write(head + top)


if __name__ == "__main__":
    main()
