#!/usr/bin/env python3
# deliberate test bug: draws a 2 um Metal2 square in the middle of the notch in a copy of the GDS,
# which the notch check must reject. Arguments: GDS, output.
import sys

import klayout.db as db

source, output = sys.argv[1:3]
notch_centre = (2389.2, 1544.13)

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal2 = layout.layer(10, 0)
x, y = notch_centre
top.shapes(metal2).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
layout.write(output)
print(f"Metal2 square at {x} {y} in {top.name}")
