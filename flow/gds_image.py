import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, picture, size = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(picture, size, int(size * box.height() / box.width()))
