"""Verdict of the strict antenna check on one layout (make strict-antennas, make strict-antennas-fault).

Reads the report database that the stricter copy of the kit's antenna deck wrote (make
strict-antennas builds that copy from the kit's deck at run time), and its log. In that copy a
gate's metal on a layer counts unless a diffusion (a diode or a driver) joins the gate by that
layer or a lower one, and Ant.b's limit (200, no diode) applies to every gate. The deck reports a
gate on each layer from the lowest one over the limit upward; here each gate is listed once, with
its lowest layer over the limit and the cumulative ratio there.

A gate with a metal ratio up to --stand (220) is listed as standing; one above it, or any marker
of another rule, fails the check. A missing or unreadable report, a log without the deck's last
rule, an item that cannot be parsed or a category that is not known fails it too.

Usage: strict_antennas.py REPORT.lyrdb DRC.log OUT.txt [--limit 200] [--stand 220]
Writes OUT.txt (the list) and OUT.txt's markers as OUT.tsv (category, box in um, ratio) for
scripts/strict_antennas_where.tcl. Exit status 1 on a failure.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
KNOWN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.{r}_{m}" for r in "be" for m in LAYERS} | {
    f"Ant.{r}_{v}" for r in "df" for v in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]}


def fail(message):
    print(f"strict antennas: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("out")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if "Executing rule Ant.i" not in log:
        fail(f"the deck did not reach its last rule (Ant.i) in {args.log}")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"no readable report: {error}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")

    gates = {}      # polygon text -> [layer index, ratio, category]
    other = []      # markers of rules other than Ant.b
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in KNOWN:
            fail(f"unknown category {category!r}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box): ", text):
                polygon = text
            else:
                fail(f"unparsed value {text!r} in {category}")
        if polygon is None:
            fail(f"a {category} item without a shape")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        if not points:
            fail(f"unparsed shape {polygon!r}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            name = RATIO_OF[layer]
            if name not in values:
                fail(f"{category} item at {box} without its ratio {name}")
            index = LAYERS.index(layer)
            known = gates.get(box)
            if known is None or index < known[0]:
                gates[box] = [index, values[name], category]
        else:
            other.append((category, box))

    standing = sorted((g for g in gates.items() if g[1][1] <= args.stand), key=lambda g: -g[1][1])
    over = sorted((g for g in gates.items() if g[1][1] > args.stand), key=lambda g: -g[1][1])
    with open(args.out, "w") as out, open(re.sub(r"\.txt$", "", args.out) + ".tsv", "w") as tsv:
        out.write(f"strict antenna check: {args.report}\n")
        out.write(f"gates over the limit of {args.limit:g}: {len(gates)}; over {args.stand:g}: {len(over)}; "
                  f"markers of other rules: {len(other)}\n")
        for label, group in (("over", over), ("standing", standing)):
            for box, (index, ratio, category) in group:
                out.write(f"{label:9s} {LAYERS[index]:9s} ratio {ratio:8.1f}  gate at "
                          f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})\n")
                tsv.write(f"{label}\t{LAYERS[index]}\t{ratio:.1f}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
        for category, box in other:
            out.write(f"other     {category:9s} at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f})\n")
            tsv.write(f"other\t{category}\t0\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
    print(open(args.out).read(), end="")
    if over or other:
        print(f"strict antennas: FAIL {len(over)} gates over {args.stand:g}, {len(other)} markers of other rules")
        sys.exit(1)
    print(f"strict antennas: pass, {len(standing)} gates between {args.limit:g} and {args.stand:g}")


if __name__ == "__main__":
    main()
