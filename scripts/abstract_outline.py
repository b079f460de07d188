#!/usr/bin/env python3
import argparse
import json
import re
import sys


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def fail(message):
    sys.exit(f"abstract_outline: {message}")


def outside_notch(rect, notch_x, notch_y):
    # The notch is open to the north and east, so that the tool's bloat past the die edge goes too.
    x0, y0, x1, y1 = rect
    if x1 <= notch_x or y1 <= notch_y:
        return [rect]
    pieces = []
    if y0 < notch_y:
        pieces.append((x0, y0, x1, notch_y))
    if x0 < notch_x:
        pieces.append((x0, max(y0, notch_y), notch_x, y1))
    return pieces


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
parser.add_argument("--antenna", required=True, metavar="JSON")
parser.add_argument("--extents", required=True, metavar="JSON")
parser.add_argument("--header", required=True)
parser.add_argument("rectangle_lef")
parser.add_argument("out_lef")
arguments = parser.parse_args()
die_x0, die_y0, die_x1, die_y1 = arguments.die
notch_x, notch_y = arguments.notch
if not (die_x0 < notch_x < die_x1 and die_y0 < notch_y < die_y1):
    fail(f"notch corner {notch_x} {notch_y} is not inside the die")

with open(arguments.rectangle_lef) as source:
    lines = source.read().splitlines()

# MACRO
macros = [index for index, line in enumerate(lines) if line.startswith("MACRO ")]
if len(macros) != 1:
    fail(f"expected one MACRO, found {len(macros)}")
name = lines[macros[0]].split()[1]
end = lines.index(f"END {name}")
size = [index for index in range(macros[0], end) if lines[index].strip().startswith("SIZE ")]
if len(size) != 1:
    fail("MACRO has no single SIZE line")
match = re.fullmatch(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lines[size[0]])
if not match or abs(float(match[1]) - (die_x1 - die_x0)) > 1e-3 or abs(float(match[2]) - (die_y1 - die_y0)) > 1e-3:
    fail(f"'{lines[size[0]].strip()}' is not the die's size")
if any(line.strip().startswith("ORIGIN") and line.split()[1:3] != ["0", "0"] for line in lines[macros[0]:end]):
    fail("MACRO has an origin other than 0 0")

starts = [index for index in range(macros[0], end) if lines[index].strip() == "OBS"]
if len(starts) != 1:
    fail(f"expected one OBS section, found {len(starts)}")
start = starts[0]

# PINS
for index in range(macros[0], start):
    match = re.fullmatch(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lines[index])
    if match and float(match[3]) > notch_x and float(match[4]) > notch_y:
        fail(f"line {index + 1} lies in the notch: {lines[index].strip()}")

# PIN ANTENNA AREAS
try:
    with open(arguments.antenna) as source:
        antenna = json.load(source)
    areas = antenna["ports"]
    design = antenna["design"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the port areas in {arguments.antenna}: {error}")
if design != name:
    fail(f"{arguments.antenna} holds the areas of {design}, not of {name}")

head = []
pins = []
index = macros[0]
while index < start:
    line = lines[index]
    words = line.split()
    if words[:1] != ["PIN"]:
        if words and words[0] not in ("MACRO", "FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"):
            fail(f"line {index + 1} is outside every PIN: {line.strip()}")
        head.append(line)
        index += 1
        continue
    if not re.fullmatch(r"  PIN \S+", line):
        fail(f"line {index + 1} is not a PIN line of the form written by the tool: {line.strip()}")
    pin = words[1]
    if pin in pins:
        fail(f"PIN {pin} appears twice")
    pins.append(pin)
    close = next((other for other in range(index + 1, start) if lines[other] == f"  END {pin}"), None)
    ports = [other for other in range(index + 1, close or start) if lines[other].strip() == "PORT"]
    if close is None or not ports:
        fail(f"PIN {pin} at line {index + 1} has no {'END' if close is None else 'PORT'}")
    statements = [lines[other].split() for other in range(index + 1, ports[0])]
    keywords = [statement[0] for statement in statements]
    if any(len(statement) != 3 or statement[2] != ";" or statement[0] not in ("DIRECTION", "USE", "SHAPE")
           for statement in statements) or keywords.count("DIRECTION") != 1 or keywords.count("USE") != 1:
        fail(f"PIN {pin} at line {index + 1} does not open with one DIRECTION and one USE before its PORT")
    if any("PIN" in lines[other].split() or lines[other].strip().startswith("ANTENNA")
           for other in range(index + 1, close)):
        fail(f"PIN {pin} at line {index + 1} holds another PIN or antenna values already")
    if pin not in areas:
        fail(f"PIN {pin} has no entry in {arguments.antenna}")
    head.extend(lines[index:ports[0]])
    for keyword, key in (("ANTENNAGATEAREA", "gate_area"), ("ANTENNADIFFAREA", "diff_area")):
        area = areas[pin].get(key) if isinstance(areas[pin], dict) else None
        if not isinstance(area, (int, float)) or area < 0:
            fail(f"port {pin} has no {key} in {arguments.antenna}")
        if round(area, 4) > 0:
            head.append(f"    {keyword} {area:.4f} ;")
    head.extend(lines[ports[0]:close + 1])
    index = close + 1
missing = sorted(set(areas) - set(pins))
if missing:
    fail(f"{arguments.antenna} names ports that the LEF lacks: {' '.join(missing)}")

# OBSTRUCTIONS
stop = next(index for index in range(start, end) if lines[index].strip() == "END")
layers = {}
layer = None
for line in lines[start + 1:stop]:
    words = line.split()
    if words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
        layer = words[1]
        layers.setdefault(layer, [])
    elif words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6 and layer:
        layers[layer].append(tuple(float(word) for word in words[1:5]))
    else:
        fail(f"unexpected line in OBS: {line.strip()}")
if not layers or "OVERLAP" in layers:
    fail("OBS has no layer, or has an OVERLAP layer already")

# LAYER EXTENTS
# The tool obstructs every used layer over the bounding box of all layers' shapes. Each layer gets
# the extent of its own shapes in the GDS instead, which must lie inside the die.
try:
    with open(arguments.extents) as source:
        extents = json.load(source)
    extent_design = extents["design"]
    extents = {layer: tuple(float(value) for value in box) for layer, box in extents["layers"].items()}
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"cannot read the layer extents in {arguments.extents}: {error}")
if extent_design != name:
    fail(f"{arguments.extents} holds the extents of {extent_design}, not of {name}")
for layer in layers:
    if layer not in extents or len(extents[layer]) != 4:
        fail(f"OBS layer {layer} has no extent in {arguments.extents}")
    x0, y0, x1, y1 = extents[layer]
    if x0 < die_x0 or y0 < die_y0 or x1 > die_x1 or y1 > die_y1:
        fail(f"the shapes of {layer} reach outside the die: x {number(x0)} to {number(x1)}, y {number(y0)} to {number(y1)}")
    layers[layer] = [extents[layer]]

outline = [(die_x0, die_y0), (die_x1, die_y0), (die_x1, notch_y), (notch_x, notch_y), (notch_x, die_y1),
           (die_x0, die_y1)]
obstructions = ["  OBS", "    LAYER OVERLAP ;",
                "     POLYGON  " + " ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;"]
for layer, rects in layers.items():
    obstructions.append(f"    LAYER {layer} ;")
    for rect in rects:
        for piece in outside_notch(rect, notch_x, notch_y):
            obstructions.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
obstructions.append("  END")

with open(arguments.out_lef, "w") as out:
    out.write("\n".join([f"# {arguments.header}"] + lines[:macros[0]] + head + obstructions + lines[stop + 1:]) + "\n")
print(f"abstract_outline: {name}, OVERLAP polygon of the L, {len(layers)} layers obstructed over their own "
      f"shapes' extents, notch from {number(notch_x)} {number(notch_y)} cut out")
print(f"abstract_outline: {len(pins)} pins, {sum(line.startswith('    ANTENNAGATEAREA ') for line in head)} "
      f"with gate area, {sum(line.startswith('    ANTENNADIFFAREA ') for line in head)} with diffusion area")
