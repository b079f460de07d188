#!/usr/bin/env python3
"""Unchanged logic of the ECO revision, against the base revision's final netlist.

Usage: eco_cones.py BASE.v ECO.v CHANGED_REGISTERS REPORT

Both netlists are flat gate-level Verilog as OpenROAD writes it. Every net gets a structural hash
over its fan-in cone: the driving cell's master, its input pins and their nets' hashes, down to
registers, macros, clock gates and ports, which are known by name. The script compares, in the
two netlists,

- the data, reset and clock pin of every register that both hold, except those named in
  CHANGED_REGISTERS (one instance name a line: the ECO's changed and new registers),
- every input pin of every macro,
- every output port but scan_out, whose chains the ECO extends,

and fails on any cone that differs, on a register or macro that the ECO netlist lacks, on an
unparsed cell statement, and on an empty comparison. Scan data pins (SCD, SCE) are left out: the
ECO joins its new flops to the chains, and functional mode holds scan_en at 0. The sizes of logic
cells count as differences: the ECO stage resizes no cell of the base revision.

Buffers and delay cells are seen through: a cell whose Liberty view has one input, one output whose
function is that input, and no three-state condition (sg13g2_buf_*, sg13g2_dlygate4sd*) takes the
hash of its input net. The reason: the ECO's hold step (flow/eco_finish.tcl, repair_timing -hold
with a 0.03 ns margin) and its electrical stage put delay cells in front of base registers and
macro pins whenever the ECO's own extraction finds a hold miss, as it did on the ECO on R38, where
59 base cones differed from the base netlist by delay cells alone. A delay cell changes no
function, so such a cone is unchanged logic. The report lists these cones apart, with the count,
and they do not fail the check. An inverting or three-state cell is never seen through, and a
buffer whose input is another net gives another hash.

The check stands in for the part of sign-off's rtl check that the ECO does not change (see
signoff/pending, kwdr_eco:rtl). It proves nothing about the changed registers themselves: their
function is proved by sign-off's equiv check against the resynthesized patched RTL.
"""
import re
import sys
import hashlib

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl(?!ygate)|sdf|lgcp|slgcp)|^RM_")
TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def liberty_cells(paths):
    """cell -> set of output pin names (bus pins by their base name), and the set of buffers:
    cells with one input, one output whose function is that input, and no three-state pin"""
    outputs = {}
    inputs = {}
    functions = {}
    three_state = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            m = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if m:
                cell = m.group(1)
                pin = None
                outputs.setdefault(cell, set())
                inputs.setdefault(cell, set())
                continue
            m = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if m:
                pin = m.group(1)
                continue
            if not (cell and pin):
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            elif re.match(r"\s*direction\s*:\s*\"?input", line):
                inputs[cell].add(pin)
            m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if m:
                functions[(cell, pin)] = m.group(1).strip()
            if re.match(r"\s*three_state\s*:", line):
                three_state.add(cell)
    buffers = set()
    for cell, pins in outputs.items():
        if len(pins) != 1 or len(inputs[cell]) != 1 or cell in three_state:
            continue
        (pin,) = pins
        if functions.get((cell, pin)) == next(iter(inputs[cell])):
            buffers.add(cell)
    return outputs, buffers


def parse(path, outputs):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    aliases = {}
    ports_out = []
    for m in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if m.group(1) is None:
            ports_out.append(m.group(3))
        else:
            high, low = int(m.group(1)), int(m.group(2))
            ports_out += [f"{m.group(3)}[{i}]" for i in range(low, high + 1)]
    for m in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[m.group(1)] = m.group(2)
    statements = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S)
    for m in statements:
        master, name, pins = m.group(1), m.group(2), m.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            sys.exit(f"eco_cones: {path}: {name} has a master that no Liberty file holds: {master}")
        connections = {}
        for pm in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", pins, re.S):
            pin, value = pm.group(1), pm.group(2).strip()
            if value.startswith("{"):
                nets = TOKEN.findall(value)
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
            elif value:
                nets = TOKEN.findall(value)
                if len(nets) != 1:
                    sys.exit(f"eco_cones: {path}: {name} pin {pin}: unparsed connection {value!r}")
                connections[pin] = nets[0]
        cells[name.lstrip("\\").strip()] = (master, connections)
    if not cells:
        sys.exit(f"eco_cones: {path}: no cell statement parsed")
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin.split("[")[0] in outputs[master]:
                drivers[net] = (name, pin)
    return cells, drivers, aliases, ports_out


class Cones:
    """Structural hash of each net's fan-in cone. Cells in `transparent` take their input's hash."""

    def __init__(self, cells, drivers, aliases, transparent=frozenset()):
        self.cells, self.drivers, self.aliases = cells, drivers, aliases
        self.transparent = transparent
        self.memo = {}

    def net(self, net):
        net = self.aliases.get(net, net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop:" + net
        if "'" in net:
            value = "const:" + net
        elif net not in self.drivers:
            value = "port:" + net.lstrip("\\").strip()
        else:
            name, pin = self.drivers[net]
            master, connections = self.cells[name]
            if SEQUENTIAL.match(master):
                value = f"state:{name}/{pin}"
            elif master in self.transparent:
                sources = [net for p, net in connections.items() if p != pin]
                if len(sources) != 1:
                    sys.exit(f"eco_cones: buffer {name} ({master}) has {len(sources)} connected inputs")
                value = self.net(sources[0])
            else:
                parts = [master, pin]
                for p in sorted(connections):
                    if p.split("[")[0] == pin.split("[")[0]:
                        continue
                    parts.append(p + "=" + self.net(connections[p]))
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_path, eco_path, changed_path, report_path = sys.argv[1:5]
    import glob
    import os
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    libs = glob.glob(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    libs += glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*P_512x*_c2_bm_bist_typ_1p20V_25C.lib"))
    if len(libs) < 2:
        sys.exit("eco_cones: Liberty files of the kit not found under " + kit)
    outputs, buffers = liberty_cells(libs)
    if not {"sg13g2_buf_1", "sg13g2_dlygate4sd3_1"} <= buffers or "sg13g2_ebufn_2" in buffers:
        sys.exit("eco_cones: the Liberty files' buffers were not read as expected: " + " ".join(sorted(buffers)))
    changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
    if not changed:
        sys.exit(f"eco_cones: {changed_path} names no register")

    base_cells, base_drivers, base_aliases, base_ports = parse(base_path, outputs)
    eco_cells, eco_drivers, eco_aliases, eco_ports = parse(eco_path, outputs)
    base = Cones(base_cells, base_drivers, base_aliases, buffers)
    eco = Cones(eco_cells, eco_drivers, eco_aliases, buffers)
    base_strict = Cones(base_cells, base_drivers, base_aliases)
    eco_strict = Cones(eco_cells, eco_drivers, eco_aliases)

    missing = []
    differ = []
    buffered = []
    compared = {"register pins": 0, "macro pins": 0, "outputs": 0}
    for name, (master, connections) in sorted(base_cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        if name.replace("\\", "") in changed:
            continue
        if name not in eco_cells:
            missing.append(name)
            continue
        eco_master, eco_connections = eco_cells[name]
        macro = master.startswith("RM_")
        for pin, net in sorted(connections.items()):
            if pin.split("[")[0] in outputs[master] or pin in ("SCD", "SCE"):
                continue
            other = eco_connections.get(pin)
            if other is None or master != eco_master or base.net(net) != eco.net(other):
                differ.append(f"{name}/{pin}")
            elif base_strict.net(net) != eco_strict.net(other):
                buffered.append(f"{name}/{pin}")
            compared["macro pins" if macro else "register pins"] += 1
    for port in base_ports:
        if port.startswith("scan_out"):
            continue
        if base.net(port) != eco.net(port):
            differ.append(port)
        elif base_strict.net(port) != eco_strict.net(port):
            buffered.append(port)
        compared["outputs"] += 1
    found = [name for name in changed if name not in {n.replace("\\", "") for n in eco_cells}]

    with open(report_path, "w") as report:
        report.write(f"base netlist {base_path}: {len(base_cells)} cells\n")
        report.write(f"ECO netlist  {eco_path}: {len(eco_cells)} cells\n")
        report.write(f"changed and new registers left out: {len(changed)} ({changed_path})\n")
        for key, value in compared.items():
            report.write(f"compared {key}: {value}\n")
        report.write(f"registers or macros missing from the ECO netlist: {len(missing)}\n")
        for name in missing[:50]:
            report.write(f"  missing {name}\n")
        report.write(f"changed registers not in the ECO netlist: {len(found)}\n")
        for name in found:
            report.write(f"  not found {name}\n")
        report.write(f"cones that differ by buffers and delay cells alone (no fail): {len(buffered)}\n")
        for name in buffered[:200]:
            report.write(f"  buffered {name}\n")
        report.write(f"cones that differ: {len(differ)}\n")
        for name in differ[:200]:
            report.write(f"  differs {name}\n")
    print(open(report_path).read(), end="")
    if min(compared.values()) == 0:
        sys.exit("eco_cones: FAIL, an empty comparison")
    if missing or differ or found:
        sys.exit("eco_cones: FAIL")
    print("eco_cones: PASS")


if __name__ == "__main__":
    main()
