"""Draws a routed level's own wires from its GDS: routed_picture.py GDS PNG

The metals M2 to M7 of the top cell are drawn at the GDS layers of the
platform's layer properties (KLayout/asap7.lyp), datatype 0, over the frames of
the instances; what lies inside the instances (cells, partitions, memories) is
left out, so that the level's routes show.
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top

# metal, GDS layer, colour: lower metals first, so the upper ones lie on top
metals = [
    ("M2", 20, 0x2fb0e0),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xe0e040),
    ("M5", 50, 0xc02060),
    ("M6", 60, 0xff6090),
    ("M7", 70, 0x9fd8f0),
]
for name, number, colour in metals:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("cell-frame-color", "#808080")
view.max_hier_levels = 1
view.zoom_fit()
box = top.dbbox()
height = 1058
width = max(200, int(height * box.width() / box.height()))
view.save_image(png_file, width, height)
