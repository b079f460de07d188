#!/usr/bin/env python3
# deliberate test bug: ties the scan data pin of the middle flop of chain 3 low in a copy of the
# netlist, which the scan shift test must reject. Arguments: netlist, chain order, output.
import re
import sys

netlist, order, output = sys.argv[1:4]
chain = "3"

members = [line.split()[2] for line in open(order) if line.split()[0] == chain]
victim = members[len(members) // 2].replace("\\", "")

text = open(netlist).read()
start = text.find("\\" + victim + " ")
if start < 0:
    sys.exit(f"scan_chain_broken: {victim} not found in {netlist}")
end = text.index(";", start)
statement = text[start:end]
broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement)
if count != 1:
    sys.exit(f"scan_chain_broken: {victim} has no scan data pin")
open(output, "w").write(text[:start] + broken + text[end:])
print(f"chain {chain}: scan data of {victim} tied low")
