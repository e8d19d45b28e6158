import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS BY KIND
colours = {"logic": 0x4a90d9, "flop": 0xe0a030, "buffer": 0x60c060, "tap": 0x606060, "macro": 0xc8c8c8, "pin": 0xff3060, "die": 0xffffff, "spare": 0xff40ff}
# A fourth argument names one kind to show bright over the others, which are dimmed.
if len(sys.argv) > 4:
    colours = {kind: (colour if kind in (sys.argv[4], "die", "macro") else 0x303848) for kind, colour in colours.items()}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("aveiro_tsu")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}

for line in open(sys.argv[1]):
    kind, *values = line.split()
    x0, y0, x1, y1 = (float(value) for value in values)
    box = db.DBox(x0, y0, x1, y1)
    if kind == "die":
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
    else:
        top.shapes(layers[kind]).insert(box)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@1"
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), int(int(sys.argv[3]) * 2 / 3))
