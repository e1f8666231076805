#!/usr/bin/env python3
"""A small GDS for the stricter antenna deck: one inverter whose input takes
a Metal1 plate. With JOIN=diode a second inverter's output joins the plate
through Metal2 only, so the kit's deck credits the diode and the stricter
one must not; with JOIN=none the plate has no diode at all.

Usage: antenna_gds.py CELL_GDS OUT_GDS none|diode
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    units = 1 / layout.dbu
    cell.shapes(layout.layer(*layer)).insert(db.Box(int(x0 * units), int(y0 * units), int(x1 * units), int(y1 * units)))


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("none", "diode"):
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_case")
    units = 1 / layout.dbu
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # the plate on the input pin A (Metal1 0.31 to 0.625 by 1.52 to 1.85)
    box(top, layout, METAL1, -30.0, 0.5, -2.0, 28.5)
    box(top, layout, METAL1, -2.0, 1.58, 0.5, 1.79)

    if sys.argv[3] == "diode":
        # a driver 40 um away whose output pin Y joins the plate on Metal2
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(int(-40.0 * units), 0)))
        box(top, layout, METAL1, -39.2, 1.9, -38.9, 2.3)
        box(top, layout, VIA1, -39.14, 1.98, -38.95, 2.17)
        box(top, layout, METAL2, -39.3, 1.9, -29.0, 2.3)
        box(top, layout, VIA1, -29.9, 1.98, -29.71, 2.17)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(sys.argv[2], options)


if __name__ == "__main__":
    main()
