#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block, and the
cell placements of both, which a metal-only change must leave alone."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FLOW FAIL: {message}")
    sys.exit(1)


def layer_names(lyt):
    names = {}
    text = open(lyt).read()
    match = re.search(r"layer_map\(([^)]+)\)", text)
    for entry in re.findall(r"'([^']+)'", match.group(1) if match else ""):
        name, number = [part.strip() for part in entry.split(":")]
        names[number] = name
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top, names):
    """Cell placements, and via placements by the cut layer of each via."""
    cells = []
    vias = {}
    cut_of = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        entry = (cell.name, str(instance.trans), instance.size())
        if re.search(r"_ASAP7_75t_|^fakeram", cell.name):
            cells.append(entry)
            continue
        if cell.cell_index() not in cut_of:
            cut = "other"
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                name = names.get(f"{info.layer}/{info.datatype}", "")
                if re.match(r"^V\d$", name) and not cell.shapes(index).is_empty():
                    cut = name
            cut_of[cell.cell_index()] = cut
        vias.setdefault(cut_of[cell.cell_index()], []).append(entry)
    return sorted(cells), vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    before, before_top = load(args.before)
    after, after_top = load(args.after)

    lines = ["layer\tname\tshapes_before\tshapes_after\tdiffering_polygons"]
    differing = []
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    for layer, datatype in keys:
        regions = []
        counts = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            shapes = top.shapes(index)
            counts.append(shapes.size())
            regions.append(db.Region(shapes))
        changed = (regions[0] ^ regions[1]).merged().count()
        name = names.get(f"{layer}/{datatype}", "-")
        if not counts[0] and not counts[1]:
            continue
        lines.append(f"{layer}/{datatype}\t{name}\t{counts[0]}\t{counts[1]}\t{changed}")
        if changed:
            differing.append(name or f"{layer}/{datatype}")

    before_cells, before_vias = placements(before, before_top, names)
    after_cells, after_vias = placements(after, after_top, names)
    moved = len(set(before_cells) ^ set(after_cells))
    lines.append("")
    lines.append("via layer\tvias_before\tvias_after\tdiffering_vias")
    for cut in sorted(set(before_vias) | set(after_vias)):
        old_vias = before_vias.get(cut, [])
        new_vias = after_vias.get(cut, [])
        changed = len(set(old_vias) ^ set(new_vias))
        lines.append(f"{cut}\t{len(old_vias)}\t{len(new_vias)}\t{changed}")
        if changed:
            differing.append(cut)
    lines.append("")
    lines.append(f"cell placements: {len(before_cells)} before, {len(after_cells)} after, {moved} differ")
    lines.append("layers that differ: " + (", ".join(differing) if differing else "none"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if moved:
        fail(f"{moved} cell placements differ, so the base layers changed")
    base = [name for name in differing if not re.match(r"^(M[2-9]|V[1-9])(\.|$)", name)]
    if base:
        fail(f"shapes differ on {', '.join(base)}, outside the metal and via layers that a metal-only change may touch")


if __name__ == "__main__":
    main()
