import os
import re
from collections import Counter, defaultdict

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lef_files = [platform + "/lef/sg13g2_stdcell.lef"] + [
    pdk + "/libs.ref/sg13g2_sram/lef/" + master + ".lef"
    for master in ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
]
routing_file = globals().get("routing_file")
window = globals().get("window")
highlight_file = globals().get("highlight_file")

# UNITS
# Colour, legend text and instance name prefixes, first match wins.
units = [
    ("#4e79a7", "input stage", ["u_input.", "u_reset."]),
    ("#9c755f", "SRAM wrappers", ["u_filter.u_ibuf.", "u_filter.g_bank", "u_drain.u_obuf."]),
    ("#59a14f", "filter lanes", ["u_filter.g_lane"]),
    ("#edc948", "crossbars", ["u_filter.u_crossbar_"]),
    ("#b07aa1", "sequencer, output writer", ["u_filter."]),
    ("#e15759", "drain paths, lookup", ["u_drain.g_path", "u_drain.u_lookup."]),
    ("#f28e2b", "output queue", ["u_drain."]),
    ("#76b7b2", "configuration", ["u_config."]),
]
untraced_colour = "#c8c8c8"
macro_roles = [
    (r"u_ibuf\.g_buffer\\?\[(\d+)", "input buffer", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    (r"g_bank\\?\[(\d+)", "tile bank", "RM_IHPSG13_2P_512x32_c2_bm_bist"),
    (r"u_obuf\.g_buffer\\?\[(\d+)", "output buffer", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
]
wire_colours = {
    "Metal1": "#1f77b4",
    "Metal2": "#d62728",
    "Metal3": "#2ca02c",
    "Metal4": "#9467bd",
    "Metal5": "#ff7f0e",
    "TopMetal1": "#8c564b",
    "TopMetal2": "#17becf",
}

# WINDOW AND HIGHLIGHTS
window_box = None
if window:
    try:
        corners = [float(value) for value in window.split(",")]
    except ValueError:
        corners = []
    if len(corners) != 4 or corners[2] <= corners[0] or corners[3] <= corners[1]:
        raise RuntimeError("window must be x0,y0,x1,y1 in um with x0 < x1 and y0 < y1, not '%s'" % window)
    window_box = pya.DBox(*corners)

highlighted = []
if highlight_file:
    with open(highlight_file) as names:
        for line in names:
            name = line.strip()
            if name and not name.startswith("#"):
                highlighted.append(name)
    highlighted = list(dict.fromkeys(highlighted))
    if not highlighted:
        raise RuntimeError("%s names no instance to highlight" % highlight_file)

# CELL SIZES
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and master:
                sizes[master] = (float(fields[1]), float(fields[3]))

# READ DEF
# Only COMPONENTS, BLOCKAGES and NETS are needed. SPECIALNETS holds the power grid and is skipped.
components = []
connections = []
wires = defaultdict(list)
die = None
notch = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(def_file) as design:
    section = None
    net_pins = None
    layer = None
    for line in design:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]

        if section is None:
            if keyword == "UNITS":
                dbu_per_um = int(fields[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif keyword in ("COMPONENTS", "BLOCKAGES", "NETS"):
                section = keyword
            continue
        if keyword == "END":
            section = None
            continue

        if section == "COMPONENTS":
            status = next((index for index, field in enumerate(fields) if field in ("PLACED", "FIXED")), None)
            if keyword == "-" and status:
                components.append((fields[1], fields[2], int(fields[status + 2]), int(fields[status + 3]), fields[status + 5]))
        elif section == "BLOCKAGES":
            if keyword == "-" and fields[1] == "PLACEMENT":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                notch = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "NETS":
            if keyword == "-":
                net_pins = []
                connections.append(net_pins)
                fields = fields[2:]
                keyword = fields[0] if fields else ""
            if net_pins is not None and keyword == "(":
                net_pins.extend(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line))
                continue
            net_pins = None
            if not routing_file:
                continue
            if keyword in ("+", "NEW"):
                if keyword == "+" and (len(fields) < 3 or fields[1] not in ("ROUTED", "FIXED", "COVER")):
                    continue
                layer = fields[2] if keyword == "+" else fields[1]
                if "RECT" in fields or "VIRTUAL" in fields:
                    continue
            elif keyword != "(" or layer is None:
                continue
            previous = None
            for x, y in point.findall(line):
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if current != previous:
                        wires[layer].append((previous, current))
                previous = current

um = dbu_per_um

placed = {component[0] for component in components}
missing = [name for name in highlighted if name not in placed]
if missing:
    raise RuntimeError("%d of the %d names in %s are not placed instances of %s: %s%s" % (
        len(missing), len(highlighted), highlight_file, def_file, ", ".join(missing[:10]), " ..." if len(missing) > 10 else ""))

# UNIT OF EVERY CELL
# Synthesis flattens the block, so only flops and a few named cells keep their hierarchical name
# and most gates are anonymous. An anonymous cell takes the unit that most of its named neighbours
# have, over nets of at most 24 pins so that clocks, resets and scan enables do not decide.
def unit_of(name):
    for index, (colour, text, prefixes) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


skip = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
cells = [component for component in components if not component[1].startswith(skip) and component[1] in sizes]
unit = {name: unit_of(name) for name, master, x, y, orient in cells}
neighbours = defaultdict(list)
for net_pins in connections:
    members = [pin for pin in net_pins if pin in unit]
    if 2 <= len(members) <= 24:
        for member in members:
            neighbours[member].append(members)

open_cells = [name for name in unit if unit[name] is None]
while open_cells:
    found = {}
    for name in open_cells:
        votes = Counter(unit[other] for members in neighbours[name] for other in members if unit[other] is not None)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell("kwdr")
font = pya.TextGenerator.default_generator()


def layer_of(name):
    return layout.layer(pya.LayerInfo(name))


def text_region(string, height, x, y, align="left", fit=None):
    region = font.text(string, layout.dbu)
    box = region.bbox()
    scale = height * um / box.height()
    if fit and box.width() * scale > 0.9 * fit:
        scale = 0.9 * fit / box.width()
    region = region.transformed(pya.ICplxTrans(scale, 0, False, 0, 0)).sized(round(0.015 * scale * box.height()))
    box = region.bbox()
    if align == "left":
        return region.moved(x - box.left, y - box.bottom)
    return region.moved(x - box.center().x, y - box.center().y)


outline = pya.Region(die)
if notch:
    outline -= pya.Region(notch)
top.shapes(layer_of("die")).insert(outline)

# Cells and highlights in the window are also gathered as regions, so that the legend can avoid them.
frame_box = window_box.to_itype(layout.dbu) if window_box else die
covered = pya.Region()
marked = pya.Region()
layers_shown = set()
highlight = set(highlighted)
macros = []
for name, master, x, y, orient in components:
    size_x, size_y = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.Box(x, y, x + round(size_x * um), y + round(size_y * um))
    seen = window_box is not None and box.overlaps(frame_box)
    if name in highlight:
        top.shapes(layer_of("eco")).insert(box)
        if seen:
            marked.insert(box)
    role = next((role for pattern, role, role_master in macro_roles if master == role_master), None)
    if role:
        macros.append((name, master, box))
    elif name in unit:
        layer = "unit%d" % unit[name] if unit[name] is not None else "untraced"
        top.shapes(layer_of(layer)).insert(box)
        if seen:
            covered.insert(box)
            layers_shown.add(layer)

# A macro is numbered by its generate index, or by its position if the name has lost it.
labels = []
for pattern, role, role_master in macro_roles:
    group = sorted((box.left, box.bottom, name, box) for name, master, box in macros if master == role_master)
    for position, (left, bottom, name, box) in enumerate(group):
        match = re.search(pattern, name)
        labels.append((box, "%s %s" % (role, match.group(1) if match else position)))


def open_part(box, panel):
    box = box & frame_box
    if box.empty() or not panel or not box.overlaps(panel):
        return box
    parts = [
        pya.Box(box.left, box.bottom, panel.left, box.top),
        pya.Box(panel.right, box.bottom, box.right, box.top),
        pya.Box(box.left, box.bottom, box.right, panel.bottom),
        pya.Box(box.left, panel.top, box.right, box.top),
    ]
    parts = [part & box for part in parts]
    parts = [part for part in parts if part.width() > 0 and part.height() > 0]
    return max(parts, key=lambda part: part.area(), default=pya.Box())


# In a window, a label goes in the middle of the largest part of its macro that shows and is clear of
# the legend, and is left out where it would shrink to less than half its size.
def draw_macros(panel=None):
    for box, label in labels:
        top.shapes(layer_of("macro")).insert(box)
        if window_box:
            box = open_part(box, panel)
            if box.empty() or box.height() < 72 * um:
                continue
        caption = text_region(label, 36, box.center().x, box.center().y, "centre", box.width())
        if window_box and caption.bbox().height() < 18 * um:
            continue
        top.shapes(layer_of("label")).insert(caption)


# LEGEND
def draw_legend(entries, title, cell, x, y, size=1.0, prefix=""):
    cell.shapes(layer_of(prefix + "label")).insert(text_region(title, 44 * size, x, y))
    for colour_layer, text in entries:
        y -= round(78 * size * um)
        cell.shapes(layer_of(prefix + colour_layer)).insert(pya.Box(x, y, x + round(50 * size * um), y + round(44 * size * um)))
        cell.shapes(layer_of(prefix + "label")).insert(text_region(text, 36 * size, x + round(80 * size * um), y + round(4 * size * um)))


# The legend sits in the notch, which is outside the block. A window seldom shows the notch, so there the
# legend goes on a panel in a corner, sized to the picture's pixels rather than to the die. The corner is the
# one that hides no highlighted cell if it can, and the fewest cells; macro labels make way for it.
def legend(entries, title, picture_width, picture_height):
    if not window_box:
        area = notch if notch else pya.Box(die.right, die.top - round(900 * um), die.right + round(1000 * um), die.top)
        draw_legend(entries, title, top, area.left + round(90 * um), area.top - round(110 * um))
        return None

    um_per_pixel = fit(picture_width, picture_height)[2]
    key = layout.create_cell("legend")
    draw_legend(entries, title, key, 0, 0, um_per_pixel / 3, "key_")
    panel = key.bbox().enlarged(round(10 * um_per_pixel * um))
    key.shapes(layer_of("key_panel")).insert(panel)

    inset = round(8 * um_per_pixel * um)
    left = frame_box.left + inset - panel.left
    right = frame_box.right - inset - panel.right
    bottom = frame_box.bottom + inset - panel.bottom
    upper = frame_box.top - inset - panel.top
    corners = [(left, upper), (right, upper), (left, bottom), (right, bottom)]

    def hidden(corner):
        spot = pya.Region(panel.moved(*corner))
        return (marked & spot).area(), (covered & spot).area()

    corner = min(corners, key=hidden)
    top.insert(pya.CellInstArray(key.cell_index(), pya.Trans(*corner)))
    return panel.moved(*corner)


# VIEW
def show(view, name, fill, frame, width):
    properties = pya.LayerPropertiesNode()
    properties.source = "%s@1" % name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def show_key(view, entries, styles):
    show(view, "key_panel", "#ffffff", "#202020", 1)
    for colour_layer, text in entries:
        show(view, "key_" + colour_layer, *styles[colour_layer])
    show(view, "key_label", "#202020", "#202020", 0)


# A window keeps its aspect and is fitted into the picture size that was asked for.
def fit(picture_width, picture_height):
    scale = min(int(picture_width) / window_box.width(), int(picture_height) / window_box.height())
    return max(1, round(window_box.width() * scale)), max(1, round(window_box.height() * scale)), 1 / scale


def save(view, png, picture_width, picture_height):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("no-stipple", "false")
    view.max_hier()
    if window_box:
        frame = window_box
        picture_width, picture_height = fit(picture_width, picture_height)[:2]
    else:
        margin = 40 * um
        frame = pya.DBox(die.enlarged(margin, margin)) * layout.dbu
    view.save_image_with_options(png, int(picture_width), int(picture_height), 0, 3, 0, frame, False)


unit_entries = [("unit%d" % index, text) for index, (colour, text, prefixes) in enumerate(units)]
if None in unit.values():
    unit_entries.append(("untraced", "not traced to a unit"))
if window_box:
    unit_entries = [entry for entry in unit_entries if entry[0] in layers_shown]
if highlighted:
    unit_entries.append(("eco", "ECO cells (%d)" % len(highlighted)))
draw_macros(legend(unit_entries, "Units", width, height))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
show(view, "die", "#f2f2f2", "#202020", 2)
for index, (colour, text, prefixes) in enumerate(units):
    show(view, "unit%d" % index, colour, colour, 0)
show(view, "untraced", untraced_colour, untraced_colour, 0)
show(view, "macro", "#ffffff", "#202020", 2)
show(view, "label", "#202020", "#202020", 0)
if highlighted:
    show(view, "eco", "#000000", "#000000", 3)
if window_box:
    styles = {"unit%d" % index: (colour, colour, 0) for index, (colour, text, prefixes) in enumerate(units)}
    styles["untraced"] = (untraced_colour, untraced_colour, 0)
    styles["eco"] = ("#000000", "#000000", 3)
    show_key(view, unit_entries, styles)
save(view, png_file, width, height)

# ROUTING
# Signal wires only, drawn without the cells so that the channels and the spine read.
if routing_file:
    # The first view owns the first layout, so the routing gets a layout of its own.
    layout = pya.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("kwdr")
    top.shapes(layer_of("die")).insert(outline)
    for layer, segments in wires.items():
        shapes = top.shapes(layer_of(layer))
        for start, end in segments:
            shapes.insert(pya.Edge(start[0], start[1], end[0], end[1]))
    present = [layer for layer in wire_colours if wires.get(layer)]
    wire_entries = [(layer, layer) for layer in present]
    draw_macros(legend(wire_entries, "Signal wires", routing_width, routing_height))

    routing_view = pya.LayoutView()
    routing_view.show_layout(layout, False)
    routing_view.clear_layers()
    show(routing_view, "die", "#ffffff", "#202020", 2)
    show(routing_view, "macro", "#f2f2f2", "#202020", 2)
    for layer in present:
        show(routing_view, layer, wire_colours[layer], wire_colours[layer], 1)
    show(routing_view, "label", "#202020", "#202020", 0)
    if window_box:
        show_key(routing_view, wire_entries, {layer: (wire_colours[layer], wire_colours[layer], 1) for layer in present})
    save(routing_view, routing_file, routing_width, routing_height)
