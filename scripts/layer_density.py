#!/usr/bin/env python3
"""Layer densities of the merged block GDS against the kit's density rules."""

import argparse
import json
import multiprocessing
import os
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# rule values of the kit's density deck by layer: global minimum and maximum,
# and the window rule (window size, minimum and maximum coverage) where the
# deck has one
GLOBAL_RULES = {
    "Activ": ("AFil_g", "AFil_g1"),
    "GatPoly": ("GFil_g", None),
    "Metal1": ("M1_j", "M1_k"),
    "Metal2": ("Mn_j", "Mn_k"),
    "Metal3": ("Mn_j", "Mn_k"),
    "Metal4": ("Mn_j", "Mn_k"),
    "Metal5": ("Mn_j", "Mn_k"),
    "TopMetal1": ("TM1_c", "TM1_d"),
    "TopMetal2": ("TM2_c", "TM2_d"),
}
METAL_WINDOW = ("MFil_h_w", "MFil_h", "MFil_k")
WINDOW_RULES = {
    "Activ": ("AFil_g_w", "AFil_g2", "AFil_g3"),
    "Metal1": METAL_WINDOW,
    "Metal2": METAL_WINDOW,
    "Metal3": METAL_WINDOW,
    "Metal4": METAL_WINDOW,
    "Metal5": METAL_WINDOW,
}

# the deck's joins: drawing and filler, Activ with its mask shapes, metals
# without their slits
ADDED = {"Activ": ["drawing", "filler", "mask"], "GatPoly": ["drawing", "filler"]}
METAL_ADDED = ["drawing", "filler"]


def fail(message):
    print(f"density: FAIL, {message}")
    sys.exit(1)


def read_layer_map(path):
    sources = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        if "." in name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            sources[name] = (int(layer), int(datatype))
    return sources


def read_rules(deck_folder, kit_python):
    rules = json.loads((deck_folder / "sg13g2_tech_default.json").read_text())["drc_rules"]

    # the deck lets the process values of the cell library override its defaults
    process = kit_python / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    if process.is_file():
        rules.update(json.loads(process.read_text()).get("drc_rules", {}))
    return rules


def window_boxes(die, size):
    """The deck's windows: a grid at half the window size from the lower left,
    and a row and a column that end on the top and right edges."""
    step = size // 2

    def starts(low, length):
        if length <= size:
            return [low]
        count = 1 + (length - size) // step
        found = [low + index * step for index in range(count)]
        if length > size + (count - 1) * step:
            found.append(low + length - size)
        return found

    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            for x in starts(die.left, die.width()) for y in starts(die.bottom, die.height())]


def measure(job):
    """Merged area of one layer over the die and in each window, in dbu squared."""
    gds, layer, sources, boxes = job
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cells()[0]
    store = db.DeepShapeStore()

    def shapes(purpose):
        index = layout.find_layer(*sources[f"{layer}.{purpose}"])
        if index is None:
            return db.Region(), None
        return db.Region(top.begin_shapes_rec(index), store), "{}/{}".format(*sources[f"{layer}.{purpose}"])

    # merge in the hierarchy, because the SRAM arrays flatten to millions of shapes
    material = db.Region()
    found = []
    for purpose in ADDED.get(layer, METAL_ADDED):
        region, source = shapes(purpose)
        if source:
            material = region if not found else material + region
            found.append(source)
    if found and layer not in ADDED:
        slits, source = shapes("slit")
        if source:
            material -= slits
    material = material.merged()
    filler, fill_source = shapes("filler")
    fill_area = filler.merged().area() if fill_source else None

    # windows on a flat copy; the merged pieces do not overlap
    flat = db.Region()
    flat.insert(material.flatten())
    flat.merged_semantics = False
    coverage = [flat.area(box) / box.area() for box in boxes]
    return {"found": found, "empty": material.is_empty(), "area": material.area(),
            "fill_area": fill_area, "coverage": coverage}


def percent(value):
    return "-" if value is None else f"{100 * value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2",
                        help="the kit folder, which holds libs.tech/klayout")
    parser.add_argument("--absent", action="append", default=[],
                        help="a layer that the block leaves empty for the chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=pathlib.Path)
    options = parser.parse_args()

    klayout_folder = options.kit / "libs.tech" / "klayout"
    layer_map = klayout_folder / "tech" / "sg13g2.lyp"
    deck_folder = klayout_folder / "tech" / "drc" / "rule_decks"
    if not layer_map.is_file():
        fail(f"no layer map {layer_map}")
    if not (deck_folder / "density.drc").is_file():
        fail(f"no density deck in {deck_folder}")
    sources = read_layer_map(layer_map)
    rules = read_rules(deck_folder, klayout_folder / "python")
    for layer in LAYERS:
        for purpose in ADDED.get(layer, METAL_ADDED + ["slit"]):
            if f"{layer}.{purpose}" not in sources:
                fail(f"the layer map has no {layer}.{purpose}")

    if not options.gds.is_file():
        fail(f"no GDS {options.gds}")
    layout = db.Layout()
    try:
        layout.read(str(options.gds))
    except RuntimeError as error:
        fail(f"cannot read {options.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{options.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # the die, taken as the deck takes the chip area
    die = None
    for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
        index = layout.find_layer(*sources[name])
        if index is not None and not top.bbox_per_layer(index).empty():
            die, die_source = db.Region(top.begin_shapes_rec(index)).bbox(), name
            break
    if die is None:
        die, die_source = top.bbox(), "layout extent"
    if die.empty():
        fail(f"{options.gds} is empty")
    die_area = die.area()

    jobs = []
    for layer in LAYERS:
        size_key = WINDOW_RULES.get(layer, METAL_WINDOW)[0]
        jobs.append((options.gds, layer, sources, window_boxes(die, round(rules[size_key] / dbu))))
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        measured = pool.map(measure, jobs)

    rows = []
    problems = []
    for layer, result, job in zip(LAYERS, measured, jobs):
        if layer in options.absent:
            if not result["empty"]:
                problems.append(f"{layer} has shapes, but it is left to the chip")
        elif result["empty"]:
            problems.append(f"{layer} has no shapes in {options.gds}")

        density = result["area"] / die_area
        minimum_key, maximum_key = GLOBAL_RULES[layer]
        minimum = rules[minimum_key] if minimum_key else None
        maximum = rules[maximum_key] if maximum_key else None
        size_key, window_minimum_key, window_maximum_key = WINDOW_RULES.get(layer, (None, None, None))
        window_minimum = rules[window_minimum_key] if window_minimum_key else None
        window_maximum = rules[window_maximum_key] if window_maximum_key else None
        coverage = result["coverage"]
        lowest = job[3][coverage.index(min(coverage))]

        rows.append([
            layer,
            " ".join(result["found"]) or "none",
            percent(None if result["fill_area"] is None else result["fill_area"] / die_area),
            percent(density),
            f"{percent(minimum)}..{percent(maximum)}",
            percent(None if maximum is None else maximum - density),
            percent(min(coverage)),
            f"{lowest.left * dbu:.0f},{lowest.bottom * dbu:.0f}",
            percent(max(coverage)),
            f"{percent(window_minimum)}..{percent(window_maximum)}" if size_key else "none",
            percent(None if window_maximum is None else window_maximum - max(coverage)),
        ])
        if maximum is not None and density > maximum:
            problems.append(f"{layer} at {percent(density)}% is over the global maximum of {percent(maximum)}%")
        if window_maximum is not None and max(coverage) > window_maximum:
            problems.append(f"{layer} reaches {percent(max(coverage))}% in a window, over {percent(window_maximum)}%")

    # report
    sizes = sorted({rules[WINDOW_RULES.get(layer, METAL_WINDOW)[0]] for layer in LAYERS})
    header = ["layer", "gds", "fill", "global", "limits", "room", "win min", "at", "win max", "limits", "room"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    shown = pathlib.Path(os.path.abspath(options.gds))
    if shown.is_relative_to(pathlib.Path.cwd()):
        shown = shown.relative_to(pathlib.Path.cwd())
    lines = [
        f"gds {shown}, top cell {top.name}",
        f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um ({die_source}), {die_area * dbu * dbu / 1e6:.4f} mm2",
        "windows " + ", ".join(f"{size:.0f} x {size:.0f} um" for size in sizes)
        + f" at half their size as step, {len(jobs[0][3])} over the die",
        "densities, limits and room in percent; room is the maximum less the block's density;",
        "'at' is the lower left corner of the sparsest window in um",
        "",
    ]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column < 2 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    for problem in problems:
        lines.append(f"density: {problem}")
    lines.append("density: FAIL" if problems else "density: PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out is not None:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
