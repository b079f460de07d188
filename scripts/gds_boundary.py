#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--settings", default="flow/settings.tcl")
arguments = parser.parse_args()

with open(arguments.settings) as settings:
    frozen = dict(re.findall(r"^set frozen_(\w+) ([0-9.]+)\s*$", settings.read(), re.M))
if {"width", "height", "notch_width", "notch_height"} - frozen.keys():
    sys.exit(f"{arguments.settings} does not set the frozen outline")
width, height = float(frozen["width"]), float(frozen["height"])
notch_x, notch_y = width - float(frozen["notch_width"]), height - float(frozen["notch_height"])

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"{arguments.gds} has {len(top)} top cells")
top = top[0]

# BOUNDARY
# The DEF's die area is the L's bounding rectangle, because the pin placer crashes on a polygon die,
# so the stream's boundary marker (prBoundary) covers the notch. It is drawn as the L instead.
boundary = layout.find_layer(189, 4)
if boundary is None:
    sys.exit(f"{arguments.gds} has no prBoundary layer (189/4)")
shapes = top.shapes(boundary)
if shapes.size() != 1:
    sys.exit(f"{top.name} has {shapes.size()} boundary shapes on 189/4, expected the die rectangle")
die = next(iter(shapes.each())).bbox().to_dtype(layout.dbu)
if abs(die.right - width) > 1e-3 or abs(die.top - height) > 1e-3 or die.left != 0 or die.bottom != 0:
    sys.exit(f"boundary {die} is not the frozen rectangle {width} x {height} um")
shapes.clear()
points = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
shapes.insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))
layout.write(arguments.gds)
print(f"boundary of {top.name} drawn as the L, notch from x {notch_x:.2f} um and y {notch_y:.2f} um")
