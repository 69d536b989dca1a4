#!/usr/bin/env python3
"""Give the synthesized netlist of the patched RTL the scan chains of a routed layout.

Every flip-flop that the layout has takes the layout's scan master and the
same scan data source, so that the only difference left between the two
netlists is the change of function. Flip-flops that only the new netlist has
become scan flip-flops with their scan data tied low, to be stitched into the
chains once they are placed. The scan outputs are driven from the last
flip-flop of each chain, as in the layout.
"""
import argparse
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_MASTERS = set(SCAN_TWINS.values())
REPEATERS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2), pins, match.span()


def spaced(net):
    # an escaped identifier ends at white space
    return net + " " if net.startswith("\\") else net


def plain(name):
    return name[1:] if name.startswith("\\") else name


def layout_chains(text):
    """Scan data source of every flop of the layout, and the flop behind each scan output."""
    drivers = {}
    flops = {}
    for master, name, pins, _ in instances(text):
        if master in SCAN_MASTERS:
            flops[plain(name)] = (master, pins)
            drivers[pins["Q"]] = ("flop", plain(name))
        elif REPEATERS.match(master):
            output = pins.get("X") or pins.get("Y")
            inverting = master.startswith("sg13g2_inv")
            if output:
                drivers[output] = ("inverter" if inverting else "repeater", pins["A"])
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))

    def source(net):
        inverted = False
        for _ in range(64):
            if re.fullmatch(r"scan_in\[\d\]", net):
                return ("port", net, inverted)
            if net in assigns:
                net = assigns[net]
                continue
            kind, value = drivers.get(net, (None, None))
            if kind == "flop":
                return ("flop", value, inverted)
            if kind in ("repeater", "inverter"):
                inverted ^= kind == "inverter"
                net = value
                continue
            return None
        return None

    scan_data = {}
    for name, (master, pins) in flops.items():
        found = source(pins["SCD"])
        if found is None:
            sys.exit(f"scan_netlist: no chain source for the scan data of {name} ({pins['SCD']})")
        scan_data[name] = found
    ends = {}
    for index in range(8):
        port = f"scan_out[{index}]"
        found = source(port)
        if found is None or found[0] != "flop" or found[2]:
            sys.exit(f"scan_netlist: {port} is not driven by a flop of the layout")
        ends[port] = found[1]
    return {name: master for name, (master, _) in flops.items()}, scan_data, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-flops", required=True, help="list of the flops that only the new netlist has")
    args = parser.parse_args()

    layout_masters, scan_data, ends = layout_chains(open(args.layout).read())
    text = open(args.netlist).read()

    outputs = {}
    tie_net = None
    for master, name, pins, _ in instances(text):
        if master in SCAN_TWINS:
            outputs[plain(name)] = pins["Q"]
        if master == "sg13g2_tielo" and tie_net is None:
            tie_net = pins["L_LO"]
    if tie_net is None:
        sys.exit("scan_netlist: the new netlist has no tie-low cell for the new flops' scan data")

    # a register keeps its name, but synthesis may give it another cell suffix
    def base(name):
        return name.split("$", 1)[0]

    layout_names = {}
    for flop in layout_masters:
        layout_names.setdefault(base(flop), []).append(flop)
    renamed = {}
    for flop in list(outputs):
        if flop in layout_masters:
            continue
        candidates = layout_names.get(base(flop), [])
        if len(candidates) == 1 and candidates[0] not in outputs:
            renamed[flop] = candidates[0]
            outputs[candidates[0]] = outputs.pop(flop)

    missing = sorted(set(layout_masters) - set(outputs))
    if missing:
        sys.exit(f"scan_netlist: {len(missing)} flops of the layout are not in the new netlist, such as {missing[:5]}")

    inverters = []

    def data_net(found):
        kind, value, inverted = found
        net = value if kind == "port" else outputs[value]
        if not inverted:
            return net
        # an odd number of inverters on the layout's scan path
        inverted_net = f"scan_inverted_{len(inverters)}"
        inverters.append(f"  sg13g2_inv_1 scan_inverter_{len(inverters)} (\n    .A({spaced(net)}),\n    .Y({inverted_net})\n  );\n")
        return inverted_net

    new_flops = []
    pieces = []
    position = 0
    scan_out_drivers = {}
    for master, name, pins, (start, end) in instances(text):
        for port, net in pins.items():
            if re.fullmatch(r"scan_out\[\d\]", net):
                scan_out_drivers[net] = (name, port)
        if master not in SCAN_TWINS:
            continue
        flop = plain(name)
        if flop in renamed:
            flop = renamed[flop]
            name = "\\" + flop + " "
        if flop in layout_masters:
            scan_master = layout_masters[flop]
            scan_source = data_net(scan_data[flop])
        else:
            scan_master = SCAN_TWINS[master]
            scan_source = tie_net
            new_flops.append(flop)
        body = ",\n    ".join(f".{pin}({spaced(net)})" for pin, net in pins.items())
        body += f",\n    .SCD({spaced(scan_source)}),\n    .SCE(scan_en)"
        pieces.append(text[position:start])
        pieces.append(f"  {scan_master} {name} (\n    {body}\n  );")
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # scan outputs from the chain ends, through the buffer that drives each
    for port, flop in ends.items():
        if port not in scan_out_drivers:
            sys.exit(f"scan_netlist: nothing drives {port} in the new netlist")
        name, pin = scan_out_drivers[port]
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\((?:.|\n)*?\);)")
        match = pattern.search(text)
        cell = match.group(1)
        changed = re.sub(r"\.A\(\s*[^()]*?\s*\)", lambda _: f".A({spaced(outputs[flop])})", cell)
        if changed == cell:
            sys.exit(f"scan_netlist: the driver of {port} has no input A to take the chain end")
        text = text[:match.start(1)] + changed + text[match.end(1):]

    if inverters:
        wires = "".join(f"  wire scan_inverted_{index};\n" for index in range(len(inverters)))
        tail = text.rindex("endmodule")
        text = text[:tail] + "".join(inverters) + text[tail:]
        head = text.index(";", text.index("module ")) + 1
        text = text[:head] + "\n" + wires + text[head:]
    open(args.out, "w").write(text)
    with open(args.new_flops, "w") as handle:
        handle.write("".join(f"{flop}\n" for flop in new_flops))
    print(f"scan_netlist: {len(layout_masters)} flops take the layout's chains ({len(inverters)} links inverted, "
          f"{len(renamed)} renamed to the layout's name), "
          f"{len(new_flops)} new flops wait for stitching")


main()
