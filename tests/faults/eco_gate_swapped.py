#!/usr/bin/env python3
# deliberate test bug: in a copy of the ECO netlist, the first NAND2 gate whose output is the data
# input of a register outside the ECO's changed registers becomes a NOR2, which scripts/eco_cones.py
# must reject. Arguments: ECO netlist, changed registers, output.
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
for m in re.finditer(r"^(\s*)sg13g2_nand2_1(\s+(\\\S+|\w+)\s*\((.*?)\);)", text, re.M | re.S):
    y = re.search(r"\.Y\(([^()]*)\)", m.group(4))
    if y and y.group(1).strip() in data_nets:
        swapped = text[:m.start()] + m.group(1) + "sg13g2_nor2_1" + m.group(2) + text[m.end():]
        open(output, "w").write(swapped)
        print(f"{m.group(3)}: sg13g2_nand2_1 replaced by sg13g2_nor2_1")
        sys.exit(0)
sys.exit("eco_gate_swapped: no NAND2 gate drives a register's data pin")
