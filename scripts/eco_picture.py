"""Placement picture of an ECO: the die, the banks, the base cells and the new cells in colour.

Run with the Python that has the klayout module:
  $PYTHON_EXE scripts/eco_picture.py --def ROUTED.def --lef A.lef ... --marked ADDED.txt --out PICTURE.png
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            block = re.search(r"CLASS\s+BLOCK", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--marked", required=True, help="instance names, one a line, first column")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.marked) as handle:
        marked = {line.split("\t")[0].replace("\\", "") for line in handle if line.strip()}
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no DIEAREA in {args.def_file}")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "base", "new"])}
    top.shapes(layers["die"]).insert(db.Box(*map(int, die.groups())))
    found = set()
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height, block = sizes[master]
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if block:
            kind = "macro"
        elif name in marked:
            kind = "new"
            found.add(name)
        else:
            kind = "base"
        top.shapes(layers[kind]).insert(box)
    missing = marked - found
    if missing:
        fail(f"{len(missing)} marked instances are not in the DEF, e.g. {sorted(missing)[:3]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"die": ("#000000", 1), "macro": ("#7f8c8d", 0), "base": ("#d0d3d4", 0), "new": ("#c0392b", 0)}
    for name, (colour, hollow) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    x0, y0, x1, y1 = map(int, die.groups())
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"{len(found)} new cells marked in {args.out}")


if __name__ == "__main__":
    main()
