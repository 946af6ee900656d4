# Azurite-AME layout picture

import os
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# Load the GDS without grid, texts or cell frames
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()

# Draw the signal layers in solid colours
# Cell internals, wells and the supply straps on M8 and M9 cover the whole core and would hide the routing.
colours = {20: 0x3060ff, 30: 0xff4040, 40: 0x40c040, 50: 0xe0c020, 60: 0xd040d0, 70: 0x40d0d0}
view.clear_layers()
for layer, colour in colours.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# Save the picture at the die's aspect ratio
cell = view.active_cellview().cell
box = cell.dbbox()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture: wrote {picture}, {width} x {height} px")
