# ============================================================================
# layout_picture.py    picture of the streamed layout
# ============================================================================

import os
import sys

import klayout.lay as lay

stream, image_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(stream, False)
view.max_hier()
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))

# Signal metals only, each in one solid colour: the wells, fill and cell
# layers, and the M8 and M9 straps, cover the whole core
colours = {"M2": 0x3060d0, "M3": 0xd04040, "M4": 0x30a050, "M5": 0xe09020, "M6": 0x8050c0, "M7": 0x806040}
for layer in view.each_layer():
    words = layer.name.split() if layer.name else []
    metal = words[3] if len(words) > 4 and words[4] == "drawing" else ""
    layer.visible = metal in colours
    if layer.visible:
        layer.fill_color = colours[metal]
        layer.frame_color = colours[metal]
        layer.dither_pattern = 0

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image_file, 900, 1400)
