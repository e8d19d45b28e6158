import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# COLOURS
# Units take colours in name order, so a unit keeps its colour from run to run.
unit_colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0xb45ae0, 0x42d4f4, 0xf032e6, 0xbfef45,
                0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xaaffc3, 0x808000, 0xffd8b1]
fixed_colours = {"clocks and resets": 0xffffff, "top-level": 0x7a7a7a}
wire_colours = {"M2": 0x202020, "M3": 0x202020, "M4": 0x262626, "M5": 0x2e2e2e, "M6": 0x2e2e2e, "M7": 0x363636}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
styles = {}


def layer(name, colour, frame=None):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), colour, colour if frame is None else frame)
    return styles[name][0]


def text(string, x, y, size, colour, vertical=False, halign=db.HAlign.HAlignCenter):
    shape = db.DText(string, db.DTrans(1 if vertical else 0, False, db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer(f"text{colour:06x}", colour)).insert(shape)


# SHAPES
# Layers are drawn in the order they are made: wiring, cells, then macros and their names on top.
die = None
macros = []
cells = collections.defaultdict(list)
for line in open(shapes):
    kind, *fields = line.split()
    if kind == "die":
        die = db.DBox(*(float(value) for value in fields))
    elif kind == "macro":
        macros.append((fields[0], fields[1], db.DBox(*(float(value) for value in fields[2:]))))
    elif kind == "cell":
        cells[fields[0].replace(":", " ")].append(db.DBox(*(float(value) for value in fields[1:])))
    elif kind == "wire" and fields[0] in wire_colours:
        box = db.DBox(*(float(value) for value in fields[1:]))
        top.shapes(layer(fields[0], wire_colours[fields[0]])).insert(box)

units = sorted((name for name in cells if name not in fixed_colours),
               key=lambda name: (not name.startswith("u_"), name))
colours = dict(zip(units, unit_colours))
colours.update(fixed_colours)
for unit in units + list(fixed_colours):
    for box in cells.get(unit, []):
        top.shapes(layer(unit, colours[unit])).insert(box)

# MACROS
# A macro is named by its unit and index, with its master below in smaller type.
for name, master, box in macros:
    top.shapes(layer("macro", 0x4a4a4a, 0xd0d0d0)).insert(box)
    index = "".join(re.findall(r"\[\d+\]", name.replace("\\", "")))
    title = name.split(".")[0] + index
    vertical = box.height() > box.width()
    long_side = max(box.width(), box.height())
    short_side = min(box.width(), box.height())
    # Characters of font 2 advance about 0.8 of their size.
    size = min(0.85 * long_side / (0.8 * len(title)), 0.45 * short_side, die.width() / 45)
    small = min(size * 0.6, 0.85 * long_side / (0.8 * len(master)))
    centre = box.center()
    # The master's name is left out where it would be too small to read.
    offset = (size + small) * 0.7 if small > die.width() / 150 else 0
    if vertical:
        text(title, centre.x - offset / 2, centre.y, size, 0xffffff, vertical=True)
    else:
        text(title, centre.x, centre.y + offset / 2, size, 0xffffff)
    if offset and vertical:
        text(master, centre.x + offset / 2, centre.y, small, 0xc0c0c0, vertical=True)
    elif offset:
        text(master, centre.x, centre.y - offset / 2, small, 0xc0c0c0)
top.shapes(layer("die", 0x909090)).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                                    db.DPoint(die.left, die.top), die.p1], die.width() / 400))

# LEGEND
row = die.height() / (len(colours) + 4)
legend_left = die.right + die.width() * 0.04
for position, unit in enumerate(units + list(fixed_colours)):
    y = die.top - row * (position + 0.5)
    swatch = db.DBox(legend_left, y - row * 0.3, legend_left + row * 0.6, y + row * 0.3)
    top.shapes(layer(unit, colours[unit])).insert(swatch)
    text(f"{unit}  {len(cells.get(unit, []))}", legend_left + row, y, row * 0.5, 0xe0e0e0,
         halign=db.HAlign.HAlignLeft)
text("standard cells by unit;", legend_left, die.top - row * (len(colours) + 1), row * 0.4, 0xa0a0a0,
     halign=db.HAlign.HAlignLeft)
text("gates counted with the", legend_left, die.top - row * (len(colours) + 1.6), row * 0.4, 0xa0a0a0,
     halign=db.HAlign.HAlignLeft)
text("registers that they feed", legend_left, die.top - row * (len(colours) + 2.2), row * 0.4, 0xa0a0a0,
     halign=db.HAlign.HAlignLeft)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
for name, (number, fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Texts count as points in a bounding box, so the frame is set by hand.
legend_right = legend_left + row * (1.5 + 0.42 * max(len(unit) + 7 for unit in colours))
area = db.DBox(die.left - die.width() * 0.01, die.bottom - die.height() * 0.02, legend_right,
               die.top + die.height() * 0.02)
view.zoom_box(area)
view.save_image(picture, width, int(width * area.height() / area.width()))
