#!/usr/bin/env python3
# deliberate test bug: draws a 2 um Metal1 square across the die's west edge in a copy of the GDS,
# which the outline check must reject. Arguments: GDS, output.
import sys

import klayout.db as db

source, output = sys.argv[1:3]
west_edge_middle = (0.0, 996.03)

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal1 = layout.layer(8, 0)
x, y = west_edge_middle
top.shapes(metal1).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
layout.write(output)
print(f"Metal1 square across the west edge at {x} {y} in {top.name}")
