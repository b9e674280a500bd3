#!/usr/bin/env python3
# Test layout for the density check: a 2,100 um chip whose layers are half covered by stripes. With --sparse, Metal3
# has no stripes in the top right 600 um square, so only the extra corner window at the top right falls under
# MFil.h (21.9 %), while the regular windows and the global figure stay over their minima.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--sparse", action="store_true")
parser.add_argument("output")
args = parser.parse_args()

side = 2100.0
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_case")
top.shapes(layout.layer(39, 4)).insert(db.DBox(0, 0, side, side))
layers = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
for number, datatype in layers:
    shapes = top.shapes(layout.layer(number, datatype))
    x = 0.0
    while x < side:
        if args.sparse and (number, datatype) == (30, 0) and x >= 1500.0:
            shapes.insert(db.DBox(x, 0, x + 2.0, 1500.0))
        else:
            shapes.insert(db.DBox(x, 0, x + 2.0, side))
        x += 4.0
layout.write(args.output)
