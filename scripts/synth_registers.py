#!/usr/bin/env python3
import argparse
import re
import sys

STATE_CELL = re.compile(r"^sg13g2_(s?dfr|dl(?!ygate)|s?lgcp)")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
ANONYMOUS = re.compile(r"^_[0-9]+_$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Registers by the key that flow/eco.tcl matches them on: the instance name without Yosys's cell
# type, or the output net for the few that keep a number for a name.
def registers(path):
    found = {}
    text = open(path).read()
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if not STATE_CELL.match(master):
            continue
        pins = dict(PIN.findall(body))
        name = plain(name)
        output = plain(pins.get("Q", pins.get("GCLK", "")))
        key = output if ANONYMOUS.match(name) and output else TYPE_SUFFIX.sub("", name)
        found[key] = (name, output, master)
    if not found:
        sys.exit(f"{path}: no register found")
    return found


parser = argparse.ArgumentParser(description="Compare the registers of two synthesized netlists.")
parser.add_argument("first", help="gate netlist, such as build/synth/kwdr.v")
parser.add_argument("second", help="gate netlist, such as build/eco/synth/kwdr.v")
parser.add_argument("--names", help="file of register names, one a line, to look up in both netlists")
arguments = parser.parse_args()

first = registers(arguments.first)
second = registers(arguments.second)
common = sorted(set(first) & set(second))

# COUNTS AND DIFFERENCES
print(f"registers in {arguments.first}: {len(first)}")
print(f"registers in {arguments.second}: {len(second)}")
print(f"in both: {len(common)}")
print(f"in both, with another output net: {sum(first[key][1] != second[key][1] for key in common)}")
print(f"in both, with another instance name: {sum(first[key][0] != second[key][0] for key in common)}")
for key in sorted(set(first) - set(second)):
    print(f"only in the first: {key} ({first[key][0]}, output {first[key][1]})")
for key in sorted(set(second) - set(first)):
    print(f"only in the second: {key} ({second[key][0]}, output {second[key][1]})")
for key in common:
    if first[key][:2] != second[key][:2]:
        print(f"renamed: {key}: {first[key][0]} -> {second[key][0]}, output {first[key][1]} -> {second[key][1]}")

# NAMES LOOKED UP
# A name is found as a register key or as a register's output net, bus bits by their bit.
if arguments.names:
    wanted = [line.strip() for line in open(arguments.names) if line.strip()]
    first_known = set(first) | {entry[1] for entry in first.values()}
    second_known = set(second) | {entry[1] for entry in second.values()}
    counts = {"both": 0, "first only": 0, "second only": 0, "neither": 0}
    for name in wanted:
        if name in first_known and name in second_known:
            counts["both"] += 1
        elif name in first_known:
            counts["first only"] += 1
            print(f"listed, only in the first: {name}")
        elif name in second_known:
            counts["second only"] += 1
            print(f"listed, only in the second: {name}")
        else:
            counts["neither"] += 1
    print(f"listed names ({len(wanted)}): " + ", ".join(f"{label} {count}" for label, count in counts.items()))
