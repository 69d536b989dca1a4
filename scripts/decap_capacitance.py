#!/usr/bin/env python3
"""Capacitance of the kit's decap cells, from their SPICE netlists at the typical corner.

Neither the Liberty nor the LEF views give a decap cell's capacitance, so each
cell is driven by a 1.2 V supply with a small AC part at 1 MHz, and the
capacitance is the imaginary part of the supply current over 2 pi f.
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

FREQUENCY = 1e6


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk", required=True, help="the kit's folder, $PDK_ROOT/ihp-sg13g2")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--temperature", type=float, default=25.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = os.path.join(args.pdk, "libs.tech", "ngspice", "models")
    netlist = os.path.join(args.pdk, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    spiceinit = os.path.join(args.pdk, "libs.tech", "ngspice", ".spiceinit")
    for path in (models, netlist, spiceinit):
        if not os.path.exists(path):
            sys.exit(f"decap_capacitance: FAIL, no {path}")
    os.makedirs(args.work, exist_ok=True)
    shutil.copy(spiceinit, os.path.join(args.work, ".spiceinit"))

    # one supply and one cell for each decap cell
    deck = [
        "* decap capacitance at the typical corner",
        f".lib {os.path.join(models, 'cornerMOSlv.lib')} mos_tt",
        f".include {netlist}",
        f".temp {args.temperature}",
    ]
    for index, cell in enumerate(args.cells):
        deck.append(f"Vsupply{index} rail{index} 0 DC {args.supply} AC 1")
        deck.append(f"Xcell{index} rail{index} 0 {cell}")
    deck += [".control", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    for index, cell in enumerate(args.cells):
        deck.append(f"let c{index} = -imag(i(Vsupply{index})) / (2 * pi * {FREQUENCY:g})")
        deck.append(f"echo CAPACITANCE {cell} $&c{index}")
    deck += [".endc", ".end"]
    with open(os.path.join(args.work, "decap.sp"), "w") as handle:
        handle.write("\n".join(deck) + "\n")

    environment = dict(os.environ, PDK_ROOT=os.path.dirname(os.path.abspath(args.pdk)),
                       PDK=os.path.basename(os.path.abspath(args.pdk)))
    try:
        run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=args.work, env=environment,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"decap_capacitance: FAIL, the simulation did not run: {error}")
    with open(os.path.join(args.work, "decap.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)

    found = dict(re.findall(r"^CAPACITANCE (\S+) (\S+)", run.stdout, re.M))
    lines = []
    for cell in args.cells:
        try:
            value = float(found.get(cell, "nan"))
        except ValueError:
            value = float("nan")
        if run.returncode != 0 or math.isnan(value) or value <= 0:
            sys.exit(f"decap_capacitance: FAIL, no capacitance of {cell} (ngspice exit {run.returncode}, "
                     f"see {args.work}/decap.log)")
        lines.append(f"{cell} {value * 1e15:.3f}")
    with open(args.out, "w") as handle:
        handle.write(f"# fF at {args.supply} V and {args.temperature:g} C, typical models, "
                     f"written by scripts/decap_capacitance.py\n")
        handle.write("\n".join(lines) + "\n")
    print("decap_capacitance: " + ", ".join(f"{line} fF" for line in lines))


if __name__ == "__main__":
    main()
