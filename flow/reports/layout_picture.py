# Layout picture of the final GDS
#
# Draws M3 to M7 of the streamed GDS, each metal in one colour, blended, on a dark ground, with the
# SRAM outlines. M8 and M9, the top's grid over the whole block, are left out so that the macros,
# channels and buses show; M2, which carries the rails over every row, is left out too.

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "flow", "results", "asap7", "kv_page_gather", "base", "6_final.gds")
path = sys.argv[2] if len(sys.argv) > 2 else os.path.join("runs", "layout.png")

# GDS layer and colour of M3 to M7
COLOURS = {
    (30, 0): 0x30a060,
    (40, 0): 0xc09030,
    (50, 0): 0xc04040,
    (60, 0): 0x40b0d0,
    (70, 0): 0xd060c0,
}

view = lay.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
print(f"picture: read {gds}, top cell {top.name}")

# The last layer of the list is drawn on top: list the metals from M3 up
view.clear_layers()
found = 0
infos = [layout.get_info(layer_index) for layer_index in layout.layer_indexes()]
for info in sorted(infos, key=lambda info: info.layer):
    colour = COLOURS.get((info.layer, info.datatype))
    if colour is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
    found += 1
if found == 0:
    sys.exit("picture: no M3 to M7 shapes in the GDS")
view.max_hier()
view.zoom_fit()
view.save_image(path, 1600, 800)
print(f"picture: wrote {path} with {found} layers")
