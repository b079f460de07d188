#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

QUIET_LIMIT = 0.01  # Q transitions per clock cycle


class BreakdownError(Exception):
    pass


# READERS
def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise BreakdownError(f"{path}: header is {first}, expected {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable power figure") from None
            if fields[0] in instances:
                raise BreakdownError(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], powers[3])
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# The file ends with the loop that hands the figures to the timer. Exactly these lines are
# accepted after the last figure, so a changed trailer is an unread line.
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if trailer or not match:
                if len(trailer) < len(ACTIVITY_TRAILER) and line == ACTIVITY_TRAILER[len(trailer)]:
                    trailer.append(line)
                    continue
                raise BreakdownError(f"{path}:{number}: unread line")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[pin] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable density or duty") from None
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    if trailer and len(trailer) != len(ACTIVITY_TRAILER):
        raise BreakdownError(f"{path}: the closing loop is cut short")
    return activity


MAP_FIELDS = {"cell": 10, "sink": 9, "unit": 5}


def read_map(path):
    cells, sinks, units = {}, [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] not in MAP_FIELDS or len(fields) != MAP_FIELDS[fields[0]]:
                raise BreakdownError(f"{path}:{number}: unread line")
            try:
                if fields[0] == "cell":
                    _, name, cell, clock, gate, level, kind, registers, macros, unit = fields
                    cells[name] = dict(cell=cell, clock=clock, gate=gate, level=int(level), kind=kind,
                                       registers=int(registers), macros=int(macros), unit=unit)
                elif fields[0] == "sink":
                    _, name, cell, clock, gate, level, pin, driver, unit = fields
                    sinks.append(dict(name=name, cell=cell, clock=clock, gate=gate, level=int(level),
                                      pin=pin, driver=driver, unit=unit))
                else:
                    _, name, cell, unit, source = fields
                    units[name] = dict(cell=cell, unit=unit, source=source)
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable number") from None
    if not cells or not sinks:
        raise BreakdownError(f"{path}: no clock network")
    return cells, sinks, units


# CLASSES
REPAIR = re.compile(r"^(wire|fanout|max_length|max_cap|load_slew|rebuffer|input|output|electrical_buffer_|eco_fanout_)\d+$")
HOLD = re.compile(r"^(hold\d+|hold_delay_\d+_\d+|electrical_hold_\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clksplit_|clkroot_|delaybuf_|read_skew_buffer_|gate_lag_buffer_)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")
SRAM_UNITS = [("tile banks", ".g_bank["), ("input buffers", ".u_ibuf."), ("output buffers", ".u_obuf.")]


def unit_of(name):
    levels = re.sub(r"\[\d+\]", "[]", name).split(".")
    if len(levels) > 2 and re.match(r"(u|g)_", levels[1]):
        return ".".join(levels[:2])
    return levels[0]


def sram_unit(name):
    for label, marker in SRAM_UNITS:
        if marker in name:
            return label
    raise BreakdownError(f"{name}: SRAM outside the tile banks and buffers")


def classify(name, cell, cells):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if re.match(r"^sg13g2_s?dfr", cell):
        return "flip-flops"
    if name in cells:
        return "clock tree and clock gates"
    if CLOCK_NAME.match(name) or cell == "sg13g2_slgcp_1":
        raise BreakdownError(f"{name}: clock cell that no clock port reaches")
    if cell.startswith("sg13g2_dlygate4sd") or HOLD.match(name):
        return "hold delay cells"
    if REPAIR.match(name) or re.match(r"^scan_(in|out)_\d+_buffer$", name):
        return "buffers (repair)"
    if PHYSICAL.match(cell):
        return "fill, antenna and tie cells"
    if name.startswith("_") or "." in name or re.match(r"^eco_\d+$", name):
        return "other logic"
    raise BreakdownError(f"{name} ({cell}): in no group")


def repair_kind(name):
    if name.startswith("scan_"):
        return name.split("_")[1] == "in" and "scan_in" or "scan_out"
    return re.sub(r"_?\d+$", "", name)


# TABLES
def milliwatts(watts):
    return watts * 1e3


def table(out, title, header, rows):
    out.append("")
    out.append(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        out.append("  " + "  ".join(cells).rstrip())


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def breakdown(instances, activity, cells, sinks, units, reported_mw):
    out = []
    total = math.fsum(power for _, power in instances.values())

    groups = defaultdict(list)
    for name, (cell, power) in instances.items():
        groups[classify(name, cell, cells)].append((name, cell, power))
    missing = [name for name in cells if name not in instances]
    if missing:
        raise BreakdownError(f"{len(missing)} clock network cells missing from the power report, e.g. {missing[0]}")

    # GROUPS
    order = ["SRAMs", "flip-flops", "clock tree and clock gates", "buffers (repair)", "hold delay cells",
             "other logic", "fill, antenna and tie cells"]
    rows = []
    grouped = 0.0
    for group in order:
        members = groups.get(group, [])
        power = math.fsum(member[2] for member in members)
        grouped += power
        rows.append([group, len(members), f"{milliwatts(power):.3f}", share(power, total)])
        if group == "SRAMs":
            for label, _ in SRAM_UNITS:
                part = [member for member in members if sram_unit(member[0]) == label]
                power = math.fsum(member[2] for member in part)
                rows.append(["  " + label, len(part), f"{milliwatts(power):.3f}", share(power, total)])
    if abs(grouped - total) > 1e-9 * max(total, 1e-12):
        raise BreakdownError(f"groups sum to {grouped} W, instances to {total} W")
    rows.append(["total", len(instances), f"{milliwatts(total):.3f}", "100.0%"])
    table(out, "POWER BY GROUP", ["group", "count", "mW", "share"], rows)
    out.append(f"  sum of instances.tsv: {milliwatts(total):.3f} mW, report.json power_mw: {reported_mw:.3f} mW, "
               f"difference {milliwatts(total) - reported_mw:+.6f} mW")

    # FLIP-FLOPS BY UNIT
    clock_of = {}
    for sink in sinks:
        if sink["pin"] == "CLK" and re.match(r"^sg13g2_s?dfr", sink["cell"]):
            clock_of[sink["name"]] = sink
    cycles = {}
    for clock in sorted({sink["clock"] for sink in sinks}):
        if clock not in activity:
            raise BreakdownError(f"no activity for clock port {clock}")
        cycles[clock] = activity[clock][0] / 2.0
    by_unit = defaultdict(lambda: [0, 0.0, 0])
    for name, cell, power in groups["flip-flops"]:
        if name not in clock_of:
            raise BreakdownError(f"{name}: flip-flop that no clock port reaches")
        if f"{name}.Q" not in activity:
            raise BreakdownError(f"{name}: no activity on Q")
        sink = clock_of[name]
        entry = by_unit[sink["unit"]]
        entry[0] += 1
        entry[1] += power
        if activity[f"{name}.Q"][0] < QUIET_LIMIT * cycles[sink["clock"]]:
            entry[2] += 1
    rows = [[unit, count, f"{milliwatts(power):.3f}", quiet]
            for unit, (count, power, quiet) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    rows.append(["total", sum(entry[0] for entry in by_unit.values()),
                 f"{milliwatts(sum(entry[1] for entry in by_unit.values())):.3f}",
                 sum(entry[2] for entry in by_unit.values())])
    table(out, f"FLIP-FLOPS BY UNIT (quiet: Q toggles in fewer than {QUIET_LIMIT:.0%} of its clock's cycles)",
          ["unit", "count", "mW", "quiet"], rows)

    # CLOCK TREE
    tree = [(name, entry, instances[name][1]) for name, entry in cells.items()]

    def tally(key, title, header):
        sums = defaultdict(lambda: [0, 0.0])
        for name, entry, power in tree:
            sums[key(name, entry)][0] += 1
            sums[key(name, entry)][1] += power
        rows = [list(group) + [count, f"{milliwatts(power):.3f}"] for group, (count, power) in sorted(sums.items())]
        rows.append(["total"] + [""] * (len(header) - 3) + [len(tree), f"{milliwatts(sum(p for _, _, p in tree)):.3f}"])
        table(out, title, header, rows)

    tally(lambda name, entry: (entry["clock"], entry["gate"]), "CLOCK TREE BY CLOCK AND GATE",
          ["clock", "gate", "count", "mW"])
    tally(lambda name, entry: (entry["clock"], str(entry["level"]).rjust(2)), "CLOCK TREE BY LEVEL FROM THE PORT",
          ["clock", "level", "count", "mW"])
    tally(lambda name, entry: (entry["kind"], entry["cell"]), "CLOCK TREE BY KIND AND CELL",
          ["kind", "cell", "count", "mW"])

    leaves = defaultdict(lambda: [0, 0, 0.0])
    for name, entry, power in tree:
        if entry["kind"] == "leaf":
            leaf = leaves[entry["unit"]]
            leaf[0] += 1
            leaf[1] += entry["registers"]
            leaf[2] += power
    rows = [[unit, count, registers, f"{registers / count:.1f}", f"{milliwatts(power):.3f}"]
            for unit, (count, registers, power) in sorted(leaves.items(), key=lambda item: -item[1][2])]
    table(out, "CLOCK LEAVES BY THE UNIT OF THEIR REGISTERS (leaves driving only SRAMs under -)",
          ["unit", "leaves", "registers", "per leaf", "mW"], rows)

    # REPAIR BUFFERS
    def repair_unit(name):
        if name in units:
            entry = units[name]
            return entry["unit"] if entry["source"] in ("net", "loads") else f"unattributed ({entry['source']})"
        if "." in name:
            return unit_of(name)
        raise BreakdownError(f"{name}: repair buffer missing from the map")

    for title, key in [("REPAIR BUFFERS BY KIND", lambda name, cell: (repair_kind(name), cell)),
                       ("REPAIR BUFFERS BY UNIT", lambda name, cell: (repair_unit(name),))]:
        sums = defaultdict(lambda: [0, 0.0])
        for name, cell, power in groups["buffers (repair)"]:
            sums[key(name, cell)][0] += 1
            sums[key(name, cell)][1] += power
        rows = [list(group) + [count, f"{milliwatts(power):.3f}"]
                for group, (count, power) in sorted(sums.items(), key=lambda item: -item[1][1])]
        header = ["kind", "cell", "count", "mW"] if title.endswith("KIND") else ["unit", "count", "mW"]
        table(out, title, header, rows)

    # SRAMS
    rows = []
    for name, cell, power in sorted(groups["SRAMs"]):
        ports = [port for port in "AB" if f"{name}.{port}_CLK" in activity]
        if not ports:
            raise BreakdownError(f"{name}: no clock activity")
        for port in ports:
            duties = []
            for signal in ("MEN", "REN", "WEN"):
                pin = f"{name}.{port}_{signal}"
                if pin not in activity:
                    raise BreakdownError(f"{pin}: no activity")
                duties.append(f"{activity[pin][1]:.3f}")
            label = re.sub(r"\.u_sram\.u_macro$", "", name)
            rows.append([label if port == ports[0] else "", cell.replace("RM_IHPSG13_", "") if port == ports[0] else "",
                         port] + duties + [f"{milliwatts(power):.3f}" if port == ports[0] else ""])
    table(out, "SRAMS (duty of each port's enables)", ["macro", "cell", "port", "MEN", "REN", "WEN", "mW"], rows)

    # CLOCK GATES
    rows = []
    for name, entry, power in sorted(tree):
        if entry["kind"] != "gate":
            continue
        pins = [f"{name}.{pin}" for pin in ("CLK", "GCLK", "GATE")]
        for pin in pins:
            if pin not in activity:
                raise BreakdownError(f"{pin}: no activity")
        clock_density = activity[pins[0]][0]
        if clock_density <= 0:
            raise BreakdownError(f"{pins[0]}: no clock transitions")
        below = [power for other, other_entry, power in tree if other_entry["gate"] == name]
        rows.append([name, f"{activity[pins[1]][0] / clock_density:.3f}", f"{activity[pins[2]][1]:.3f}",
                     len(below), f"{milliwatts(math.fsum(below)):.3f}"])
    table(out, "CLOCK GATES (open rate = GCLK density / CLK density)",
          ["gate", "open rate", "GATE duty", "cells below", "mW below"], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description="Power breakdown from sign-off's power and activity reports")
    parser.add_argument("signoff", help="sign-off folder (power/, activity/, report.json)")
    parser.add_argument("clock_map", help="map from scripts/clock_tree_map.tcl")
    parser.add_argument("--instances", help="instance power table, by default the folder's power/instances.tsv")
    arguments = parser.parse_args()
    try:
        instances = read_instances(arguments.instances or f"{arguments.signoff}/power/instances.tsv")
        activity = read_activity(f"{arguments.signoff}/activity/activity.tcl")
        cells, sinks, units = read_map(arguments.clock_map)
        with open(f"{arguments.signoff}/report.json") as handle:
            reported_mw = float(json.load(handle)["figures"]["power_mw"])
        lines = breakdown(instances, activity, cells, sinks, units, reported_mw)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    print(f"Power breakdown of {arguments.signoff}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
