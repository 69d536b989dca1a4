#!/usr/bin/env python3
"""Workload energy of the spare clock groups that a metal-only change opened, against its base layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import Failure, family, read_figures, read_netlist, read_power  # noqa: E402

GATE_NAME = re.compile(r"spare_gate_\d+")


def group_cells(instances, gate):
    """The gate, the buffers below it and the clock pins that they reach."""
    if gate not in instances:
        raise Failure(f"the netlist has no {gate}")
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))
    buffers, sinks = [], []
    pending = [instances[gate][1].get("GCLK")]
    if pending[0] is None:
        raise Failure(f"{gate} drives no net")
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            cell, pins = instances[instance]
            if pins.get(pin) == net and pin in ("X", "Y", "GCLK"):
                continue
            if family(cell) == "buffer" and pin == "A":
                buffers.append(instance)
                if pins.get("X", pins.get("Y")):
                    pending.append(pins.get("X", pins.get("Y")))
            elif pin == "CLK":
                sinks.append(instance)
            else:
                raise Failure(f"{gate} reaches {instance}/{pin}, neither a buffer nor a clock pin")
    if not sinks:
        raise Failure(f"{gate} clocks nothing")
    return buffers, sinks


def watts(power, name, label):
    if name not in power:
        raise Failure(f"{name} has no row in the power table of the {label}")
    return power[name][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run of the change")
    parser.add_argument("--base", required=True, help="sign-off run of the base layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the change")
    parser.add_argument("--used", required=True, help="spares used by the change, one a line")
    parser.add_argument("--base-instances", help="power table of the base, in place of the base run's own")
    arguments = parser.parse_args()

    try:
        with open(arguments.used) as handle:
            gates = sorted(line.strip() for line in handle if GATE_NAME.fullmatch(line.strip()))
        if not gates:
            raise Failure(f"{arguments.used} names no spare clock gate")
        runs = {}
        for label, run, table in (("change", arguments.run, None),
                                  ("base", arguments.base, arguments.base_instances)):
            figures = read_figures(os.path.join(run, "report.json"))
            power = read_power(table or os.path.join(run, "power", "instances.tsv"))
            runs[label] = (run, figures, power)
        instances = read_netlist(arguments.netlist)

        print(f"change {os.path.abspath(arguments.run)}, base {os.path.abspath(arguments.base)}")
        for label, (run, figures, _) in runs.items():
            print(f"{label}: power {figures['power_mw']:.3f} mW over {figures['workload_ns']:,.0f} ns, "
                  f"{figures['workload_energy_nj']:,.1f} nJ")
        print()
        print(f"{'group':<16} {'cells':<30} {'base mW':>8} {'mW':>8} {'base nJ':>8} {'nJ':>8} {'added nJ':>9}")
        total = {"base": 0.0, "change": 0.0}
        for gate in gates:
            buffers, sinks = group_cells(instances, gate)
            rows = [("gate", [gate]), (f"{len(buffers)} buffers", buffers), (f"{len(sinks)} flops", sinks)]
            for text, names in rows + [("together", [gate] + buffers + sinks)]:
                energy = {}
                power = {}
                for label, (_, figures, table) in runs.items():
                    power[label] = sum(watts(table, name, label) for name in names)
                    energy[label] = power[label] * figures["workload_ns"]
                print(f"{gate:<16} {text:<30} {power['base'] * 1000:>8.4f} {power['change'] * 1000:>8.4f} "
                      f"{energy['base']:>8.1f} {energy['change']:>8.1f} {energy['change'] - energy['base']:>+9.1f}")
            total["base"] += energy["base"]
            total["change"] += energy["change"]
        print()
        print(f"opened groups: {total['change'] - total['base']:+.1f} nJ; whole block: "
              f"{runs['change'][1]['workload_energy_nj'] - runs['base'][1]['workload_energy_nj']:+.1f} nJ")
    except Failure as error:
        print(f"FAIL {error}")
        print("GROUP ENERGY FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
