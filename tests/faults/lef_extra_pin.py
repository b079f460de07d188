#!/usr/bin/env python3
# deliberate test bug: adds a copy of the clk PIN, named spare_in, to a copy of the rectangle abstract,
# which the outline script must reject for want of its antenna areas. Arguments: LEF, output.
import sys

source, output = sys.argv[1:3]
with open(source) as lef:
    lines = lef.read().splitlines()

start = lines.index("  PIN clk")
end = lines.index("  END clk", start)
spare = ["  PIN spare_in"] + lines[start + 1:end] + ["  END spare_in"]
lines[end + 1:end + 1] = spare
with open(output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"PIN spare_in after clk in {output}")
