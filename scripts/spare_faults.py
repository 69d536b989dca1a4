#!/usr/bin/env python3
"""Copy of a layout of mbe and its dont_touch list with faults planted for the spare report."""

import argparse
import os
import re
import sys

REGION_RADIUS = 400.0

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
GROUP = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    found = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END\s+{name}\b", text, re.S | re.M)
    if found is None:
        sys.exit(f"spare_faults: no {name} section")
    return found


class Net:
    def __init__(self, statement):
        split = re.search(r"\s\+\s", statement)
        head = statement[:split.start()] if split else statement.rstrip(" ;\n")
        self.tail = statement[split.start():] if split else " ;"
        self.name = head.split()[1]
        self.connections = GROUP.findall(head)
        self.changed = False
        self.text = statement

    def render(self):
        if not self.changed:
            return self.text
        groups = " ".join(f"( {inst} {pin} )" for inst, pin in self.connections)
        return f"    - {self.name} {groups}{self.tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dont-touch", required=True)
    parser.add_argument("--out", required=True, help="folder for mbe.def, dont_touch.txt and expected.txt")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]

    # components and clusters
    components_found = section(text, "COMPONENTS")
    components = [chunk for chunk in re.split(r"(?<=;)\n", components_found.group(2)) if chunk.strip()]
    clusters = {}
    for chunk in components:
        words = chunk.split()
        found = SPARE_NAME.match(words[1])
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
        if found and placed:
            clusters.setdefault(int(found.group(1)), {})[found.group(2)] = (int(placed.group(1)) / scale,
                                                                             int(placed.group(2)) / scale)
    if len(clusters) < 8:
        sys.exit(f"spare_faults: {len(clusters)} clusters, too few to plant the faults")
    centres = {number: (sum(x for x, _ in cells.values()) / len(cells), sum(y for _, y in cells.values()) / len(cells))
               for number, cells in clusters.items()}

    nets_found = section(text, "NETS")
    nets = [Net(chunk) for chunk in re.split(r"(?<=;)\n", nets_found.group(2)) if chunk.strip()]
    pin_net = {}
    for net in nets:
        for connection in net.connections:
            pin_net[connection] = net

    def move(connection, source, target):
        source.connections.remove(connection)
        target.connections.append(connection)
        source.changed = target.changed = True
        pin_net[connection] = target

    def bypass(flop):
        """Takes a flop out of its chain: the loads of its Q go to the net of its scan data pin."""
        data = pin_net.get((flop, "SCD"))
        output = pin_net.get((flop, "Q"))
        if data is None or output is None:
            sys.exit(f"spare_faults: {flop} has no scan data or Q net")
        for connection in [item for item in output.connections if item != (flop, "Q")]:
            move(connection, output, data)
        data.connections.remove((flop, "SCD"))
        data.changed = True
        del pin_net[(flop, "SCD")]
        return data

    # the region: clusters near the one nearest the die centre
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    focus = min(centres, key=lambda number: abs(centres[number][0] - middle[0]) + abs(centres[number][1] - middle[1]))
    removed = sorted(number for number, (x, y) in centres.items()
                     if abs(x - centres[focus][0]) + abs(y - centres[focus][1]) <= REGION_RADIUS)
    others = sorted(number for number in clusters if number not in removed)
    if len(others) < 4:
        sys.exit("spare_faults: too few clusters outside the region")
    gone = set()
    for number in removed:
        bypass(f"spare_{number}_flop")
        gone.update(f"spare_{number}_{kind}" for kind in clusters[number])
    print(f"planted: {len(removed)} clusters within {REGION_RADIUS:g} um of cluster {focus} at "
          f"({centres[focus][0]:.1f}, {centres[focus][1]:.1f}) um removed: {' '.join(map(str, removed))}")

    # the single faults
    missing, joined, untouched = others[0], others[1], others[2]
    gone.add(f"spare_{missing}_xor")
    print(f"planted: spare_{missing}_xor removed")

    logic = next(net for net in sorted(nets, key=lambda item: item.name)
                 if len(net.connections) >= 2 and not net.name.startswith("spare_")
                 and all(inst != "PIN" and not inst.startswith("spare_") for inst, _ in net.connections))
    logic.connections.append((f"spare_{joined}_nand_0", "Y"))
    logic.changed = True
    print(f"planted: spare_{joined}_nand_0 Y joined to net {logic.name}")
    print(f"planted: spare_{untouched}_oai taken off the dont_touch list")

    cut = None
    for number in others[3:]:
        flop = f"spare_{number}_flop"
        output = pin_net.get((flop, "Q"))
        loads = [item for item in output.connections if item != (flop, "Q")] if output else []
        if len(loads) == 1 and loads[0][1] == "SCD":
            cut = number
            break
    if cut is None:
        sys.exit("spare_faults: no spare flop outside the region drives a scan data pin directly")
    data = bypass(f"spare_{cut}_flop")
    print(f"planted: spare_{cut}_flop cut out of its chain, its successor fed from net {data.name}")

    # a spare flop moved from its gated branch onto the ungated tree, at the
    # clock pin of a spare clock gate
    gate_clock = pin_net.get(("spare_gate_0", "CLK"))
    if gate_clock is None:
        sys.exit("spare_faults: spare_gate_0 has no clock net")
    ungated = next((number for number in others[4:] if number != cut
                    and (f"spare_{number}_flop", "CLK") in pin_net), None)
    if ungated is None:
        sys.exit("spare_faults: no spare flop left for the ungated clock")
    move((f"spare_{ungated}_flop", "CLK"), pin_net[(f"spare_{ungated}_flop", "CLK")], gate_clock)
    print(f"planted: spare_{ungated}_flop clocked from net {gate_clock.name}, the ungated clock of spare_gate_0")

    # the copy, and the items that the report must fail, one a line
    for net in nets:
        kept = [item for item in net.connections if item[0] not in gone]
        if len(kept) != len(net.connections):
            net.connections = kept
            net.changed = True
    kept_components = [chunk for chunk in components if chunk.split()[1] not in gone]
    os.makedirs(args.out, exist_ok=True)
    body_components = "\n".join(kept_components) + "\n"
    body_nets = "\n".join(net.render() for net in nets) + "\n"
    start, end = components_found.span(), nets_found.span()
    copy = (text[:start[0]] + f"COMPONENTS {len(kept_components)} ;\n" + body_components + "END COMPONENTS"
            + text[start[1]:end[0]] + f"NETS {len(nets)} ;\n" + body_nets + "END NETS" + text[end[1]:])
    with open(os.path.join(args.out, "mbe.def"), "w") as handle:
        handle.write(copy)
    with open(args.dont_touch) as handle:
        names = [line.strip() for line in handle if line.strip() and line.strip() != f"spare_{untouched}_oai"]
    with open(os.path.join(args.out, "dont_touch.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write(f"cluster {missing} kinds\nopen output spare_{joined}_nand_0\ndont_touch spare_{untouched}_oai\n"
                     f"scan chain spare_{cut}_flop\nreach\nflop spare_{ungated}_flop\n")
    print(f"planted: {len(components) - len(kept_components)} components removed, copy in {args.out}")


if __name__ == "__main__":
    main()
