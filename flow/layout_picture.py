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
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image_file, 900, 1400)
