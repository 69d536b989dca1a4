#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
REPORT_LINE = re.compile(r"chain (\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) \.\. (\S+)")


def tokens(text):
    """Identifiers (escaped ones keep their backslash), numbers and punctuation."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.loads = {}
        self.raw = {}
        self.written = {}
        self.parse(path.read_text())

    def parse(self, text):
        words = tokens(text)
        position = 0
        in_module = False
        while position < len(words):
            word = words[position]
            if word == "module":
                in_module = True
                while words[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                in_module = False
                position += 1
                continue
            if not in_module:
                position += 1
                continue
            if word in ("input", "output", "inout", "wire"):
                direction = word
                position += 1
                width = None
                if words[position] == "[":
                    high = int(words[position + 1])
                    low = int(words[position + 3])
                    width = (high, low)
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = plain(words[position])
                        if direction != "wire":
                            if width is None:
                                self.ports[name] = direction
                            else:
                                step = 1 if width[0] >= width[1] else -1
                                for bit in range(width[1], width[0] + step, step):
                                    self.ports[f"{name}[{bit}]"] = direction
                    position += 1
                position += 1
                continue
            if word == "assign":
                raise SystemExit(f"{self.path}: assign statements are not traced")
            master = word
            written = words[position + 1]
            name = plain(written)
            position += 2
            if words[position] != "(":
                raise SystemExit(f"{self.path}: cannot read instance {name} of {master}")
            position += 1
            pins = {}
            raw = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    net = []
                    depth = 0
                    while depth > 0 or words[position] != ")":
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                        net.append(words[position])
                        position += 1
                    position += 1
                    pins[pin] = self.net_name(net)
                    raw[pin] = "".join(part + (" " if part.startswith("\\") else "") for part in net)
                else:
                    position += 1
            position += 1
            if words[position] != ";":
                raise SystemExit(f"{self.path}: no ';' after instance {name}")
            position += 1
            self.instances[name] = (master, pins)
            self.raw[name] = raw
            self.written[name] = written
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(parts):
        if not parts:
            return None
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
            return f"{plain(parts[0])}[{parts[2]}]"
        if len(parts) == 1:
            return plain(parts[0])
        return " ".join(parts)

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]

    def successors(self, net, seen_nets=None):
        """Scan data pins and output ports that a net reaches through repeaters."""
        seen_nets = seen_nets or set()
        if net in seen_nets:
            return []
        seen_nets.add(net)
        found = []
        if self.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, 0))
        for instance, pin in self.loads.get(net, []):
            master, pins = self.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, 0))
            elif REPEATER.match(master) and pin == "A" and pins.get("X"):
                found.extend(self.successors(pins["X"], seen_nets))
            elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                found.extend((kind, target, parity ^ 1)
                             for kind, target, parity in self.successors(pins["Y"], seen_nets))
        return found

    def trace(self, chain):
        """Flops of one chain in shift order, the inversion parity and any faults."""
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        faults = []
        flops = []
        parity = 0
        if start not in self.ports:
            return flops, parity, [f"no port {start}"]
        net = start
        visited = set()
        while True:
            found = self.successors(net)
            flop_hits = [item for item in found if item[0] == "flop"]
            port_hits = [item for item in found if item[0] == "port"]
            if len(flop_hits) + len(port_hits) != 1:
                names = ", ".join(target for _, target, _ in found) or "nothing"
                faults.append(f"after {len(flops)} flops, net {net} reaches {names}")
                break
            kind, target, step = (flop_hits or port_hits)[0]
            parity ^= step
            if kind == "port":
                if target != end:
                    faults.append(f"ends at {target}, not at {end}")
                break
            if target in visited:
                faults.append(f"returns to {target}")
                break
            visited.add(target)
            flops.append(target)
            pins = self.instances[target][1]
            net = pins.get("Q")
            if net is None:
                faults.append(f"{target} has no Q connection")
                break
        return flops, parity, faults


def read_report(path):
    lengths = {}
    for line in path.read_text(errors="replace").splitlines():
        match = REPORT_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def apply_bug(source, bug, target, netlist):
    """Copy the netlist with the edits of a bug file, which name links by chain and position."""
    lines = bug.read_text().splitlines()
    if not lines or "deliberate test bug" not in lines[0]:
        raise SystemExit(f"{bug}: the first line must say 'deliberate test bug'")
    text = source.read_text()
    for line in lines[1:]:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[1] != "chain" or words[3] != "position":
            raise SystemExit(f"{bug}: cannot read '{line}'")
        action, chain, position = words[0], int(words[2]), int(words[4])
        flops, _, faults = netlist.trace(chain)
        if faults or position + 1 >= len(flops):
            raise SystemExit(f"{bug}: chain {chain} has no link at position {position}")
        first, second = flops[position], flops[position + 1]
        if action == "swap":
            first_net = netlist.raw[first]["SCD"]
            second_net = netlist.raw[second]["SCD"]
            text = set_scan_data(text, netlist.written[first], second_net)
            text = set_scan_data(text, netlist.written[second], first_net)
            print(f"bug: chain {chain}, scan data of {first} and {second} exchanged")
        elif action == "cut":
            text = set_scan_data(text, netlist.written[first], None)
            print(f"bug: chain {chain}, scan data of {first} left open")
        else:
            raise SystemExit(f"{bug}: unknown edit '{action}'")
    target.write_text(text)


def set_scan_data(text, instance, net):
    head = re.compile(r"(\s)" + re.escape(instance) + r"\s*\(")
    match = head.search(text)
    if not match:
        raise SystemExit(f"instance {instance} not found in the netlist text")
    close = text.index(";", match.end())
    body = text[match.end():close]
    connection = re.compile(r"\.SCD\((?:\\\S+\s|[^()])*\)")
    if not connection.search(body):
        raise SystemExit(f"instance {instance} has no SCD connection")
    replacement = ".SCD()" if net is None else f".SCD({net})"
    body = connection.sub(lambda _: replacement, body, count=1)
    return text[:match.end()] + body + text[close:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path,
                        help="flow log with the stitch report; lengths from the trace alone without it")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--bug", type=pathlib.Path, help="edits for a copy of the netlist")
    parser.add_argument("--plant", action="store_true",
                        help="make the bug's edits in the netlist itself and stop, to plant a fault")
    parser.add_argument("--margin", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not options.netlist.is_file():
        print(f"scan-flush: FAIL, netlist {options.netlist} not found")
        return 1
    if options.plant:
        if options.bug is None:
            parser.error("--plant needs --bug")
        apply_bug(options.netlist, options.bug, options.netlist, Netlist(options.netlist))
        return 0
    if not command:
        parser.error("no simulator command after '--'")
    if options.out is None:
        parser.error("--out is needed for a simulation")

    out = options.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    netlist = Netlist(options.netlist)
    flops = set(netlist.scan_flops())
    traced = {chain: netlist.trace(chain) for chain in range(CHAINS)}

    # the lengths that the chains are meant to have
    failures = []
    if options.report is not None:
        if not options.report.is_file():
            print(f"scan-flush: FAIL, stitch report {options.report} not found")
            return 1
        expected = read_report(options.report)
        if sorted(expected) != list(range(CHAINS)):
            print(f"scan-flush: FAIL, stitch report names chains {sorted(expected)}")
            return 1
        source = "stitch report"
    else:
        expected = {chain: len(traced[chain][0]) for chain in range(CHAINS)}
        source = "netlist trace"

    under_test = options.netlist
    if options.bug is not None:
        under_test = out / "netlist.v"
        apply_bug(options.netlist, options.bug, under_test, netlist)
        netlist = Netlist(under_test)
        flops = set(netlist.scan_flops())
        traced = {chain: netlist.trace(chain) for chain in range(CHAINS)}

    # trace of the netlist under test
    print(f"netlist {under_test}, {len(flops)} scan flops, expected lengths from the {source}")
    print(f"{'chain':>5} {'expected':>8} {'traced':>7} {'spare':>6} {'inverted':>8}  fault")
    on_chains = {}
    for chain in range(CHAINS):
        chain_flops, parity, faults = traced[chain]
        for flop in chain_flops:
            on_chains.setdefault(flop, []).append(chain)
        fault = faults[0] if faults else ""
        spares = sum(1 for flop in chain_flops if SPARE_FLOP.match(flop))
        print(f"{chain:>5} {expected[chain]:>8} {len(chain_flops):>7} {spares:>6} {('yes' if parity else 'no'):>8}  "
              f"{fault}")
        if faults:
            failures.append(f"chain {chain}: {fault}")
        elif len(chain_flops) != expected[chain]:
            failures.append(f"chain {chain}: {len(chain_flops)} flops traced, {expected[chain]} expected")
        if parity:
            failures.append(f"chain {chain}: inverts, which the bench does not expect")
    off_chains = sorted(flops - set(on_chains))
    shared = sorted(flop for flop, chains in on_chains.items() if len(chains) > 1)
    spares = sum(1 for flop in on_chains if SPARE_FLOP.match(flop))
    print(f"{len(flops) - len(off_chains)} of {len(flops)} scan flops on a chain, among them {spares} of the "
          f"{sum(1 for flop in flops if SPARE_FLOP.match(flop))} spare flops")
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops on two chains, first {shared[0]}")

    # shift simulation; it runs even after a trace fault, so that both are seen
    shift_cycles = max(expected.values()) + options.margin
    plusargs = [f"+chain_length_{chain}={expected[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+shift_cycles={shift_cycles}", f"+seed={options.seed}"]
    log_path = out / "scan_flush.log"
    with log_path.open("w") as log:
        result = subprocess.run(command + [str(under_test)] + plusargs, stdout=log, stderr=subprocess.STDOUT)
    lines = log_path.read_text(errors="replace").splitlines()
    bench = [line for line in lines if line.startswith(("SCAN", "scan:"))]
    for line in bench:
        print(line)
    verdicts = [line for line in bench if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if result.returncode != 0 or verdicts != ["SCAN PASS"]:
        failures.append(f"shift simulation: {verdicts[-1] if verdicts else 'no verdict'}, "
                        f"exit status {result.returncode} (log {log_path})")

    for failure in failures:
        print(f"scan-flush: {failure}")
    if failures:
        print("scan-flush: FAIL")
        return 1
    print(f"scan-flush: PASS, {CHAINS} chains, {len(flops)} flops ({spares} spare), {shift_cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
