"""Draws a placed level from its instance boxes: layout_picture.py BOXES PNG"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")

# kind: layer, frame colour, fill colour, dither pattern (0 solid, 1 hollow, 5 hatched)
styles = {
    "cell": (1, 0x6f8fc0, 0x6f8fc0, 0),
    "partition": (2, 0x404040, 0xd8d8d8, 0),
    "memory": (3, 0xb05000, 0xf0a040, 0),
    "blockage": (4, 0xa0a0a0, 0xa0a0a0, 5),
    "die": (5, 0x000000, 0xffffff, 0),
    "overflow": (6, 0xd02020, 0xd02020, 0),
}
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}

with open(boxes_file) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview().cell = top

# draw order: the outline at the bottom, then cells, then the blocks over them,
# then global route's overflowing gcells where the boxes list them
for kind in ["die", "cell", "blockage", "memory", "partition", "overflow"]:
    number, frame, fill, dither = styles[kind]
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
die = top.dbbox()
height = 600
width = max(200, int(height * die.width() / die.height()))
view.save_image(png_file, width, height)
