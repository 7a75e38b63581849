#!/usr/bin/env python3
"""PNG of a GDS: the ASAP7 metal layers M1 to M9 in KLayout's default colours.

usage: gds_picture.py LAYOUT.gds OUT.png WIDTH_PIXELS [TOP_CELL [M7]]
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
top = sys.argv[4] if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
if top:
    view.active_cellview().set_cell_name(top)
    view.max_hier()
view.add_missing_layers()

# metals only (GDS layers 19, 20, 30 to 90), so wells and implants don't cover the routing
# With a fifth argument of M7, the power straps on M8 and M9 are left out too.
metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
if len(sys.argv) > 5 and sys.argv[5] == "M7":
    metals -= {80, 90}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in metals
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"{out}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
