#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths from the project root."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="root of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(args.source, path)
    if not os.path.exists(copied):
        raise SystemExit(f"eco_design: {copied} is missing")
    return copied


# sources, bench and model come from the copy; the bench's case files, the
# specification and the flow stay with the project
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
