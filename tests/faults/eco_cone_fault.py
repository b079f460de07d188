#!/usr/bin/env python3
# deliberate test bugs for scripts/eco_cones.py, each in a copy of the ECO netlist, which the check
# must reject. Arguments: kind, ECO netlist, changed registers, output.
#   gate-swapped     the first NAND2 gate whose output is the data input of a register outside the
#                    ECO's changed registers becomes a NOR2
#   buffer-inverted  the first delay cell (or, with none, the first buffer) whose output is such a
#                    data input becomes an inverter: the check sees through buffers and delay
#                    cells, never through an inverting cell
import re
import sys

kind, netlist, changed_path, output = sys.argv[1:5]
changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
text = open(netlist).read()
data_nets = set()
for m in re.finditer(r"^\s*sg13g2_s?dfrbp\w*\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if m.group(1).replace("\\", "") in changed:
        continue
    d = re.search(r"\.D\(([^()]*)\)", m.group(2))
    if d:
        data_nets.add(d.group(1).strip())

if kind == "gate-swapped":
    masters, out_pin, new_master, new_pin = [r"sg13g2_nand2_1"], "Y", "sg13g2_nor2_1", "Y"
elif kind == "buffer-inverted":
    masters, out_pin, new_master, new_pin = [r"sg13g2_dlygate4sd\d_1", r"sg13g2_buf_\d+"], "X", "sg13g2_inv_1", "Y"
else:
    sys.exit(f"eco_cone_fault: unknown kind {kind}")
for master in masters:
    for m in re.finditer(r"^(\s*)(" + master + r")(\s+(\\\S+|\w+)\s*\()(.*?)(\);)", text, re.M | re.S):
        pin = re.search(r"\." + out_pin + r"\(([^()]*)\)", m.group(5))
        if pin and pin.group(1).strip() in data_nets:
            pins = m.group(5).replace(f".{out_pin}(", f".{new_pin}(")
            faulty = text[:m.start()] + m.group(1) + new_master + m.group(3) + pins + m.group(6) + text[m.end():]
            open(output, "w").write(faulty)
            print(f"{m.group(4)}: {m.group(2)} replaced by {new_master}")
            sys.exit(0)
sys.exit(f"eco_cone_fault: {kind}: no {' or '.join(masters)} drives a register's data pin")
