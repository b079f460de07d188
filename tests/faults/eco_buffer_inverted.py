#!/usr/bin/env python3
# deliberate test bug: in a copy of the ECO netlist, the first delay cell (or, with none, the first
# buffer) whose output is the data input of a register outside the ECO's changed registers becomes
# an inverter, which scripts/eco_cones.py must reject: it sees through buffers and delay cells, and
# never through an inverting cell. Arguments: ECO netlist, changed registers, output.
import re
import sys

netlist, changed_path, output = sys.argv[1:4]
changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
text = open(netlist).read()
data_nets = set()
for m in re.finditer(r"^\s*sg13g2_s?dfrbp\w*\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if m.group(1).replace("\\", "") in changed:
        continue
    d = re.search(r"\.D\(([^()]*)\)", m.group(2))
    if d:
        data_nets.add(d.group(1).strip())
for kind in (r"sg13g2_dlygate4sd\d_1", r"sg13g2_buf_\d+"):
    for m in re.finditer(r"^(\s*)(" + kind + r")(\s+(\\\S+|\w+)\s*\()(.*?)(\);)", text, re.M | re.S):
        x = re.search(r"\.X\(([^()]*)\)", m.group(5))
        if x and x.group(1).strip() in data_nets:
            pins = m.group(5).replace(".X(", ".Y(")
            inverted = text[:m.start()] + m.group(1) + "sg13g2_inv_1" + m.group(3) + pins + m.group(6) + text[m.end():]
            open(output, "w").write(inverted)
            print(f"{m.group(4)}: {m.group(2)} replaced by sg13g2_inv_1")
            sys.exit(0)
sys.exit("eco_buffer_inverted: no delay cell or buffer drives a register's data pin")
