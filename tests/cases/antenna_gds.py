"""Writes the two small layouts of the strict antenna check's cases.

    $PYTHON_EXE tests/cases/antenna_gds.py FOLDER

antenna_plate.gds: one transistor gate of 0.2 um2 whose poly is joined by a
contact to a Metal1 plate of 60 um2 (ratio 300 against the limit of 200),
with no diffusion on its net. The check must flag it.
antenna_plate_diode.gds: the same with an n diffusion of 1.5 um2 joined to
the plate by Metal1. The check must pass it.
"""
import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(top, layout, GATPOLY, 0.9, -0.5, 1.1, 1.5)
    box(top, layout, GATPOLY, 0.8, 1.5, 1.2, 1.9)
    box(top, layout, CONT, 0.92, 1.62, 1.08, 1.78)
    box(top, layout, METAL1, 0.7, 1.5, 10.7, 7.5)
    if diode:
        box(top, layout, ACTIV, 20.0, 0.0, 21.5, 1.0)
        box(top, layout, CONT, 20.5, 0.42, 20.66, 0.58)
        box(top, layout, METAL1, 10.0, 0.2, 21.0, 2.0)
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "antenna_plate.gds"), False)
write(os.path.join(folder, "antenna_plate_diode.gds"), True)
