#!/usr/bin/env python3
"""Small GDS with TopMetal2 pairs around the TM2.bR limits; only pair A breaks it."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal1 = layout.layer(8, 0)
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)
top.shapes(metal1).insert(db.DBox(0, 0, 1, 1))
top.shapes(topmetal1).insert(db.DBox(0, 0, 5, 5))

# name: x, width of each line, length, space
pairs = {
    "A": (0, 6.0, 60.0, 4.0),    # wide, 60 um run, 4 um apart: violation
    "B": (100, 6.0, 40.0, 4.0),  # run of 40 um only
    "C": (200, 3.0, 60.0, 4.0),  # both lines narrow
    "D": (300, 6.0, 60.0, 5.2),  # far enough apart
}
for name, (x, width, length, space) in pairs.items():
    top.shapes(topmetal2).insert(db.DBox(x, 20, x + width, 20 + length))
    top.shapes(topmetal2).insert(db.DBox(x + width + space, 20, x + 2 * width + space, 20 + length))

layout.write(sys.argv[1])
