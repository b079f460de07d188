#!/usr/bin/env python3
import argparse
import json
import sys

import klayout.db as db

# GDS layer numbers of the kit's routing layers, drawing and pin purposes
ROUTING_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PURPOSES = (0, 2)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out_json")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"layer_extents: {arguments.gds} has {len(tops)} top cells")
top = tops[0]

extents = {}
for name, number in ROUTING_LAYERS.items():
    box = db.Box()
    for purpose in PURPOSES:
        index = layout.find_layer(number, purpose)
        if index is not None:
            box += top.bbox_per_layer(index)
    if box.empty():
        continue
    extent = box.to_dtype(layout.dbu)
    extents[name] = [round(extent.left, 3), round(extent.bottom, 3), round(extent.right, 3), round(extent.top, 3)]
if not extents:
    sys.exit(f"layer_extents: {arguments.gds} has no shape on any routing layer")

with open(arguments.out_json, "w") as out:
    json.dump({"design": top.name, "layers": extents}, out, indent=1)
for name, extent in extents.items():
    print(f"layer_extents: {name:<9} x {extent[0]:.3f} to {extent[2]:.3f}, y {extent[1]:.3f} to {extent[3]:.3f} um")
