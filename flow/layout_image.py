"""Draws a placed level as a PNG: layout_image.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell and macro outlines, placement blockages, pins and the top supply straps
styles = {
    "OUTLINE": (0x4060a0, 0xc8d4ec, 1),
    "PLACEMENT_BLK": (0xe08000, 0xe08000, 5),
    "M5.PIN": (0xd00000, 0xd00000, 0),
    "M4.PIN": (0xd00000, 0xd00000, 0),
    "M6.PIN": (0xd00000, 0xd00000, 0),
    "M7.PIN": (0xd00000, 0xd00000, 0),
    "M9": (0x60a060, 0x60a060, 1),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = next((k for k in styles if str(properties.source).startswith(k + " ")), None)
    if key is None:
        properties.visible = False
    else:
        frame, fill, dither = styles[key]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.visible = True
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 800, 800)
