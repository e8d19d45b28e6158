import sys

import klayout.lay as lay

gds, layers, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# Metal drawing layers M3 to M7 only, so the routing shows over the cells and rails
colours = {"30/0": 0xd04040, "40/0": 0x40b040, "50/0": 0x4070e0, "60/0": 0xe0c040, "70/0": 0xc050c0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.load_layer_props(layers)
node = view.begin_layers()
while not node.at_end():
    source = node.current().source.split("@")[0]
    node.current().visible = source in colours
    if source in colours:
        node.current().fill_color = colours[source]
        node.current().frame_color = colours[source]
        node.current().dither_pattern = 1
        node.current().transparent = True
    node.next()
view.max_hier()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
view.save_image(picture, width, int(width * box.height() / box.width()))
