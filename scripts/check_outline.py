#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--settings", default="flow/settings.tcl")
arguments = parser.parse_args()

# DIE AND NOTCH FROM THE FROZEN OUTLINE
with open(arguments.settings) as settings:
    frozen = dict(re.findall(r"^set frozen_(\w+) ([0-9.]+)\s*$", settings.read(), re.M))
missing = {"width", "height", "notch_width", "notch_height"} - frozen.keys()
if missing:
    sys.exit(f"FAIL  {arguments.settings} does not set frozen_{', frozen_'.join(sorted(missing))}")
width, height = float(frozen["width"]), float(frozen["height"])
notch = db.DBox(width - float(frozen["notch_width"]), height - float(frozen["notch_height"]), width, height)
die = db.DBox(0, 0, width, height)

# LAYER NAMES
names = {}
layer_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.exists(layer_file):
    with open(layer_file) as layers:
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", layers.read()):
            names[source] = name

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL  {arguments.gds} has {len(tops)} top cells")
top = tops[0]
box = notch.to_itype(layout.dbu)
notch_region = db.Region(box)
print(f"notch of {top.name}: x {notch.left:.2f} to {notch.right:.2f} um, y {notch.bottom:.2f} to {notch.top:.2f} um")

# SHAPES IN THE NOTCH
# Only area inside the notch counts, so a shape that ends on the notch line passes.
failed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    source = f"{info.layer}/{info.datatype}"
    inside = db.Region(db.RecursiveShapeIterator(layout, top, index, box, True)) & notch_region
    texts = []
    # A label has no area, so it is searched in touching mode and then held to the open box.
    iterator = db.RecursiveShapeIterator(layout, top, index, box, False)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        position = item.shape().text.transformed(item.trans()).trans.disp
        if box.left < position.x < box.right and box.bottom < position.y < box.top:
            texts.append(item.shape().text_string)
    if inside.is_empty() and not texts:
        continue
    failed += 1
    line = f"FAIL  {source} {names.get(source, '')}:"
    if not inside.is_empty():
        depth = max(min(piece.bbox().right - box.left, piece.bbox().top - box.bottom) for piece in inside.each_merged())
        reach = inside.bbox().to_dtype(layout.dbu)
        count = inside.count()
        noun = "polygon reaches" if count == 1 else "polygons reach"
        line += (f" {count} {noun} {depth * layout.dbu:.3f} um into the notch,"
                 f" within x {reach.left:.2f} to {reach.right:.2f}, y {reach.bottom:.2f} to {reach.top:.2f}")
    if texts:
        line += f" {len(texts)} label{'' if len(texts) == 1 else 's'} ({', '.join(texts[:4])})"
    print(line)

layers = len(layout.layer_indexes())
if failed:
    print(f"FAIL  {failed} of {layers} layers hold shapes in the notch")
else:
    print(f"PASS  no shape on any of {layers} layers lies in the notch")

# SHAPES OUTSIDE THE DIE
# Four strips around the die, each reaching past the layout's extent, are searched; a shape that
# ends on the die's edge passes.
print(f"die of {top.name}: x 0 to {width:.2f} um, y 0 to {height:.2f} um")
die_box = die.to_itype(layout.dbu)
reach = top.bbox().enlarged(1000, 1000) + die_box.enlarged(1000, 1000)
strips = [
    db.Box(reach.left, reach.bottom, reach.right, die_box.bottom),
    db.Box(reach.left, die_box.top, reach.right, reach.top),
    db.Box(reach.left, die_box.bottom, die_box.left, die_box.top),
    db.Box(die_box.right, die_box.bottom, reach.right, die_box.top),
]
outside_failed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    source = f"{info.layer}/{info.datatype}"
    outside = db.Region()
    texts = []
    for strip in strips:
        outside += db.Region(db.RecursiveShapeIterator(layout, top, index, strip, True)) & db.Region(strip)
        iterator = db.RecursiveShapeIterator(layout, top, index, strip, False)
        iterator.shape_flags = db.Shapes.STexts
        for item in iterator.each():
            position = item.shape().text.transformed(item.trans()).trans.disp
            if not die_box.contains(position):
                texts.append(item.shape().text_string)
    if outside.is_empty() and not texts:
        continue
    outside_failed += 1
    line = f"FAIL  {source} {names.get(source, '')}:"
    if not outside.is_empty():
        extent = outside.bbox().to_dtype(layout.dbu)
        line += (f" {outside.count()} polygon(s) outside the die,"
                 f" within x {extent.left:.2f} to {extent.right:.2f}, y {extent.bottom:.2f} to {extent.top:.2f}")
    if texts:
        line += f" {len(texts)} label(s) outside the die ({', '.join(texts[:4])})"
    print(line)
if outside_failed:
    print(f"FAIL  {outside_failed} of {layers} layers hold shapes outside the die")
else:
    print(f"PASS  no shape on any of {layers} layers lies outside the die")
if failed or outside_failed:
    sys.exit(1)
