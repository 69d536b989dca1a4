#!/usr/bin/env python3
"""Design file of a patched copy of the tree, for the sign-off command run
from the repository root: every source, bench, data, model and flow path of
the copy's design.json gets the copy's folder in front."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the root")
    parser.add_argument("design", help="the copy's design.json")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(paths):
        return [prefix + path for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    design["model"] = prefix + design["model"]
    design["flow"]["config"] = prefix + design["flow"]["config"]
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
