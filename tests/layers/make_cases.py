#!/usr/bin/env python3
"""Writes small GDS pairs for the layer check: a metal-only change, a moved
cell and a shape on a base layer."""

import sys

import klayout.db as db


def write(path, cell_x, extra):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 1080))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 4000, 80))
    for layer, box in extra:
        top.shapes(layout.layer(*layer)).insert(box)
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/before.gds", 0, [])
write(f"{folder}/metal.gds", 0, [((30, 0), db.Box(0, 200, 80, 4000))])
write(f"{folder}/moved.gds", 216, [])
write(f"{folder}/base.gds", 0, [((7, 0), db.Box(0, 0, 80, 1080))])
