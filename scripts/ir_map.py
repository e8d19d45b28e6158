import argparse
import csv
import glob
import math
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="the ir folder of a sign-off run")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--bin", type=float, default=1.5, help="square in um over which the worst drop is shown")
args = parser.parse_args()

# DROP BY NET
# Sign-off writes one voltage per instance supply pin, and its log gives the net's supply: a power net drops from
# it and a ground net rises from 0 V. Both are shown against the power supply.
nets = {}
for table in sorted(glob.glob(os.path.join(args.ir, "*.voltage.csv"))):
    net = os.path.basename(table).split(".")[0]
    with open(os.path.join(args.ir, f"{net}.log")) as log:
        volts = float(re.search(r"Supply voltage\s*:\s*(\S+)", log.read()).group(1))
    points = []
    with open(table) as rows:
        for row in csv.DictReader(rows):
            voltage = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]), abs(volts - voltage), row["Instance"]))
    nets[net] = (volts, points)
supply = max(volts for volts, _ in nets.values())

x_low = min(x for _, points in nets.values() for x, _, _, _ in points)
y_low = min(y for _, points in nets.values() for _, y, _, _ in points)
x_high = max(x for _, points in nets.values() for x, _, _, _ in points)
y_high = max(y for _, points in nets.values() for _, y, _, _ in points)
width = x_high - x_low
height = y_high - y_low
worst = max(1e-6, max(drop for _, points in nets.values() for _, _, drop, _ in points))

# COLOURS
# Blue to red in equal steps of drop, one scale for both nets.
palette = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027,
           0xa50026]
steps = len(palette)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
styles = {}


def layer(name, colour):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), colour)
    return styles[name][0]


def label(text, x, y, size, halign=db.HAlign.HAlignLeft):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    top.shapes(layer("text", 0x000000)).insert(shape)


# PANELS
gap = width * 0.08
text_size = width * 0.035
for column, (net, (volts, points)) in enumerate(nets.items()):
    left = column * (width + gap)
    top.shapes(layer("core", 0xd8d8d8)).insert(db.DBox(left, 0, left + width, height))
    bins = {}
    for x, y, drop, _ in points:
        key = (int((x - x_low) / args.bin), int((y - y_low) / args.bin))
        bins[key] = max(bins.get(key, 0.0), drop)
    for (i, j), drop in bins.items():
        step = min(steps - 1, int(drop / worst * steps))
        x0 = left + i * args.bin
        y0 = j * args.bin
        box = db.DBox(x0, y0, min(x0 + args.bin, left + width), min(y0 + args.bin, height))
        top.shapes(layer(f"step{step}", palette[step])).insert(box)

    x, y, drop, instance = max(points, key=lambda point: point[2])
    centre = db.DPoint(left + x - x_low, y - y_low)
    radius = width * 0.03
    circle = [centre + db.DVector(radius * math.cos(angle * math.pi / 18), radius * math.sin(angle * math.pi / 18))
              for angle in range(37)]
    top.shapes(layer("worst", 0x000000)).insert(db.DPath(circle, radius * 0.15))
    label(f"worst at {instance} ({x:.1f}, {y:.1f})", left + width / 2, -text_size * 1.6, text_size * 0.6,
          db.HAlign.HAlignCenter)
    label(f"{net}: {drop * 1000:.1f} mV, {drop / supply * 100:.2f}% of {supply:.2f} V",
          left + width / 2, height + text_size * 0.6, text_size * 0.9, db.HAlign.HAlignCenter)

# SCALE
scale_width = min(width + gap, len(nets) * (width + gap) - gap)
scale_left = (len(nets) * (width + gap) - gap - scale_width) / 2
scale_bottom = -text_size * 5
for step, colour in enumerate(palette):
    x0 = scale_left + step * scale_width / steps
    top.shapes(layer(f"step{step}", colour)).insert(
        db.DBox(x0, scale_bottom, x0 + scale_width / steps, scale_bottom + text_size))
for step in range(0, steps + 1, 2):
    value = worst * step / steps
    label(f"{value * 1000:.1f} mV", scale_left + step * scale_width / steps, scale_bottom - text_size * 1.2,
          text_size * 0.6, db.HAlign.HAlignCenter)
label("static drop, worst in each square; grey: no cell pin (macros, channels)",
      scale_left + scale_width / 2, scale_bottom - text_size * 2.6, text_size * 0.6, db.HAlign.HAlignCenter)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
for name, (number, colour) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Texts count as points in a bounding box, so the frame is set by hand.
right = len(nets) * (width + gap) - gap / 2
area = db.DBox(-gap / 2, scale_bottom - text_size * 3.4, right, height + text_size * 2.2)
view.zoom_box(area)
view.save_image(args.picture, args.width, int(args.width * area.height() / area.width()))
