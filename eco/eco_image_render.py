import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the changed nets and used spare cells of a metal-only ECO.")
parser.add_argument("shapes")
parser.add_argument("picture")
parser.add_argument("width", type=int)
parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="draw only this area")
parser.add_argument("--mark", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="outline this area")
arguments = parser.parse_args()
shapes, picture, width, zoom = arguments.shapes, arguments.picture, arguments.width, arguments.zoom

# COLOURS
# Each changed net takes its own colour, in name order; new nets are named eco_*.
net_colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0xb45ae0, 0x42d4f4, 0xf032e6, 0xbfef45,
               0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xaaffc3, 0x808000, 0xffd8b1, 0x00ffff, 0xff8080, 0x80ff80,
               0x8080ff]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
styles = {}


def layer(name, colour, frame=None):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), colour, colour if frame is None else frame)
    return styles[name][0]


def text(string, x, y, size, colour, halign=db.HAlign.HAlignLeft):
    shape = db.DText(string, db.DTrans(db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer(f"text{colour:06x}", colour)).insert(shape)


# SHAPES
die = None
cells = {"cell": [], "spare": [], "used": []}
used_names = []
wires = {}
for line in open(shapes):
    kind, *fields = line.split()
    if kind == "die":
        die = db.DBox(*(float(value) for value in fields))
    elif kind == "macro":
        top.shapes(layer("macro", 0x3a3a3a, 0x909090)).insert(db.DBox(*(float(value) for value in fields[2:])))
    elif kind == "cell":
        cells[fields[0]].append(db.DBox(*(float(value) for value in fields[2:])))
        if fields[0] == "used":
            used_names.append(fields[1])
    elif kind == "wire":
        wires.setdefault(fields[0], []).append(db.DBox(*(float(value) for value in fields[2:])))

# A zoomed picture keeps only what lies inside its area, so that the legend beside it stays clear.
area = db.DBox(*zoom) if zoom else die


def insert(name, colour, box):
    clipped = box & area
    if not clipped.empty():
        top.shapes(layer(name, colour)).insert(clipped)


for box in cells["cell"]:
    insert("cell", 0x303030, box)
for box in cells["spare"]:
    insert("spare", 0x707070, box)
# Nets routed again only for pin access share one colour and come last.
names = sorted(wires, key=lambda name: (name == "access", not name.startswith("eco_"), name))
colours = {name: net_colours[index % len(net_colours)] for index, name in enumerate(names)}
if "access" in colours:
    colours["access"] = 0xa0a0a0
for name in names:
    for box in wires[name]:
        # Wires are widened so that they show at the scale of the whole die.
        grow = 0.0 if zoom else 0.25
        insert(name, colours[name], box.enlarged(grow, grow))
for box in cells["used"]:
    insert("used", 0xffffff, box)
top.shapes(layer("die", 0x909090)).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                                    db.DPoint(die.left, die.top), die.p1], die.width() / 400))
frame = area
if not zoom:
    # The zoomed area is outlined on the whole die.
    marked = db.DBox(*arguments.mark) if arguments.mark else None
    if marked:
        top.shapes(layer("frame", 0xffffff)).insert(db.DPath([marked.p1, db.DPoint(marked.right, marked.bottom),
                                                              marked.p2, db.DPoint(marked.left, marked.top),
                                                              marked.p1], die.width() / 300))

# LEGEND
row = frame.height() / (len(names) + 6)
legend_left = frame.right + frame.width() * 0.04
for position, name in enumerate(names):
    y = frame.top - row * (position + 0.5)
    swatch = db.DBox(legend_left, y - row * 0.3, legend_left + row * 0.6, y + row * 0.3)
    top.shapes(layer(name, colours[name])).insert(swatch)
    text("routed again for pin access" if name == "access" else name, legend_left + row, y, row * 0.5, 0xe0e0e0)
y = frame.top - row * (len(names) + 1)
top.shapes(layer("used", 0xffffff)).insert(db.DBox(legend_left, y - row * 0.3, legend_left + row * 0.6, y + row * 0.3))
text(f"spare cells used ({len(used_names)})", legend_left + row, y, row * 0.5, 0xe0e0e0)
y -= row
top.shapes(layer("spare", 0x707070)).insert(db.DBox(legend_left, y - row * 0.3, legend_left + row * 0.6, y + row * 0.3))
text("spare cells left", legend_left + row, y, row * 0.5, 0xe0e0e0)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
for name, (number, fill, frame_colour) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame_colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
legend_right = legend_left + row * (1.5 + 0.42 * max(len(name) + 4 for name in names + ["spare cells used (99)", "routed again for pin access"]))
box = db.DBox(frame.left - frame.width() * 0.01, frame.bottom - frame.height() * 0.02, legend_right,
              frame.top + frame.height() * 0.02)
view.zoom_box(box)
view.save_image(picture, width, int(width * box.height() / box.width()))
