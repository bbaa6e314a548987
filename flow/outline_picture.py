"""Draws the outline picture of the integration guide (doc/integration_outline.png): outline_picture.py OUTLINE PNG"""

import fnmatch
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

outline_file, png_file = sys.argv[1:]

die = core = notch = None
partitions = {}
memories = []
pins = []
with open(outline_file) as lines:
    for line in lines:
        kind, *fields = line.split()
        if kind in ("die", "core", "notch"):
            box = db.DBox(*(float(value) for value in fields))
            if kind == "die":
                die = box
            elif kind == "core":
                core = box
            else:
                notch = box
        elif kind == "partition":
            partitions[fields[0]] = db.DBox(*(float(value) for value in fields[2:]))
        elif kind == "memory":
            memories.append(db.DBox(*(float(value) for value in fields[2:])))
        elif kind == "pin":
            name, _, layer_name, *corners = fields
            pins.append((name, layer_name, db.DBox(*(float(value) for value in corners))))


# edge of a pin shape and its outward direction
def edge_of(box, tolerance=0.001):
    if abs(box.top - die.top) < tolerance:
        return "north", (0, 1)
    if abs(box.bottom - die.bottom) < tolerance:
        return "south", (0, -1)
    if abs(box.left - die.left) < tolerance:
        return "west", (-1, 0)
    if abs(box.right - die.right) < tolerance:
        return "east", (1, 0)
    if abs(box.top - notch.bottom) < tolerance:
        return "notch, horizontal edge", (0, 1)
    if abs(box.right - notch.left) < tolerance:
        return "notch, vertical edge", (1, 0)
    return "inside", (0, 0)


def span(boxes, direction):
    if direction[0] == 0:
        return min(box.left for box in boxes), max(box.right for box in boxes)
    return min(box.bottom for box in boxes), max(box.top for box in boxes)


# one line a port: bits, edge, span along it and layers with their pin counts
ports = {}
for name, layer_name, box in pins:
    ports.setdefault(re.sub(r"\[\d+\]$", "", name), []).append((name, layer_name, box))
for port, shapes in sorted(ports.items()):
    edges = sorted({edge_of(box)[0] for _, _, box in shapes})
    low, high = span([box for _, _, box in shapes], edge_of(shapes[0][2])[1])
    layer_counts = Counter(layer_name for _, layer_name, _ in shapes)
    layer_text = " ".join(f"{layer_name}:{count}" for layer_name, count in sorted(layer_counts.items()))
    bits = len({name for name, _, _ in shapes})
    print(f"{port:16} {bits:4} {'/'.join(edges):24} {low:9.3f} {high:9.3f}  {layer_text}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("outline")

# kind: frame colour, fill colour, dither pattern (0 solid, 1 hollow, 5 hatched)
styles = {
    "die": (0x000000, 0xffffff, 0),
    "band": (0xe8e0b0, 0xf6f0d0, 0),
    "notch": (0x808080, 0xa0a0a0, 5),
    "memory": (0x706050, 0xc8bca8, 0),
    "partition": (0x404040, 0xd8d8d8, 0),
    "text": (0x000000, 0x000000, 0),
}
groups = [
    ("cand_*", ["cand_*"], 0x1f5fb4),
    ("clk, rst_n", ["clk", "rst_n"], 0xd62728),
    ("batch_*", ["batch_*"], 0x2c9f2c),
    ("l1_*", ["l1_*"], 0x8a4fbd),
    ("apb_*", ["apb_*"], 0xff7f0e),
    ("scan_*, test_mode", ["scan_*", "test_mode"], 0x14a5b0),
]
for label_text, _, colour in groups:
    styles[label_text] = (colour, colour, 0)
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}


def label(text, x, y, height, rotate=False, anchor="center"):
    text_object = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)), height, 2)
    text_object.halign = db.HAlign.HAlignLeft if anchor == "left" else db.HAlign.HAlignCenter
    text_object.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text_object)


# outline, band, notch and macros
top.shapes(layers["die"]).insert(die)
band_top = min(box.bottom for box in partitions.values())
top.shapes(layers["band"]).insert(db.DBox(core.left, core.bottom, core.right, band_top))
top.shapes(layers["notch"]).insert(notch)
label("notch", notch.center().x, notch.center().y, 10)
for box in memories:
    top.shapes(layers["memory"]).insert(box)
for name, box in partitions.items():
    top.shapes(layers["partition"]).insert(box)
    label(name, box.center().x, box.center().y, 8)
label("band", core.center().x, (max(box.top for box in memories) + band_top) / 2, 8)

# channels
upper, middle, lower = (partitions[f"u_partition{index}"] for index in range(3))
label("ch01", upper.center().x, (middle.top + upper.bottom) / 2, 6)
label("ch12", middle.center().x, (lower.top + middle.bottom) / 2, 6)
east_partition = partitions["u_partition3"]
label("east channel", (lower.right + east_partition.left) / 2, (east_partition.top + notch.bottom) / 2, 6, rotate=True)

# port groups: a bar outside the edge over each group's span, stacked per edge
gap, thickness, pitch = 1.5, 3.0, 4.5
levels = {}
for label_text, patterns, _ in groups:
    shapes = [box for name, _, box in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    by_edge = {}
    for box in shapes:
        by_edge.setdefault(edge_of(box), []).append(box)
    for (edge, direction), boxes in by_edge.items():
        low, high = span(boxes, direction)
        if high - low < 2.0:
            low, high = (low + high) / 2 - 1.0, (low + high) / 2 + 1.0
        level = levels.get(edge, 0)
        levels[edge] = level + 1
        start = gap + level * pitch
        if direction[0] == 0:
            base = boxes[0].top if direction[1] > 0 else boxes[0].bottom
            y0, y1 = sorted((base + direction[1] * start, base + direction[1] * (start + thickness)))
            bar = db.DBox(low, y0, high, y1)
        else:
            base = boxes[0].right if direction[0] > 0 else boxes[0].left
            x0, x1 = sorted((base + direction[0] * start, base + direction[0] * (start + thickness)))
            bar = db.DBox(x0, low, x1, high)
        top.shapes(layers[label_text]).insert(bar)

# legend beside the east edge
# The viewer marks a text's origin with a dot, so each legend text starts under
# its swatch, which is drawn over it, behind a space.
x = die.right + 12
y = die.top - 10
for label_text, _, _ in groups:
    top.shapes(layers[label_text]).insert(db.DBox(x, y - 2.5, x + 10, y + 2.5))
    label(" " + label_text, x + 9, y, 6, anchor="left")
    y -= 12

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, True)
view.active_cellview().cell = top
for kind, (frame, fill, dither) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 2 if kind == "text" else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
# texts have no extent in the layout, so the legend's is estimated
legend_width = 14 + 6 * 0.9 * max(len(label_text) for label_text, _, _ in groups)
frame = (top.dbbox() + db.DBox(x, y, x + legend_width, die.top)).enlarged(6, 6)
view.zoom_box(frame)
height = 1000
width = int(height * frame.width() / frame.height())
view.save_image(png_file, width, height)
