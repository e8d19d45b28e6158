import glob
import os
import sys

import klayout.db as db

# DRC WINDOWS
# Reads the window GDS files that sign-off's drc check leaves in each given folder, takes each window as a square
# of 10 um around its centre, and prints how much of the die the draws covered together.
WINDOW_UM = 10.0
arguments = sys.argv[1:]
wires_path = None
macros_path = None
if "--macros" in arguments:
    # The placed DEF, whose SRAM and register file macros are black boxes with nothing for the deck to check.
    position = arguments.index("--macros")
    macros_path = arguments[position + 1]
    del arguments[position:position + 2]
if "--wires" in arguments:
    # The wires of an ECO's changed nets, one shape a line.
    position = arguments.index("--wires")
    wires_path = arguments[position + 1]
    del arguments[position:position + 2]
if len(arguments) < 3:
    sys.exit("usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM DRC_FOLDER... [--wires SHAPES] [--macros DEF]")
width, height = float(arguments[0]), float(arguments[1])


def window_centre(path):
    # Shapes that cross the window are kept whole, so a strap reaches far beyond it. The median of the layers'
    # bounding-box centres lies inside the window.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = [top.dbbox_per_layer(index).center() for index in layout.layer_indexes()
               if not top.dbbox_per_layer(index).empty()]
    if not centres:
        sys.exit(f"{path} is empty")
    xs = sorted(point.x for point in centres)
    ys = sorted(point.y for point in centres)
    return db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])


def square(centre):
    half = WINDOW_UM / 2
    return db.Region(db.Box(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half).to_itype(0.001)))


die = db.Region(db.Box(db.DBox(0, 0, width, height).to_itype(0.001)))
union = db.Region()
overlap = db.Region()
for folder in arguments[2:]:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"no window GDS in {folder}")
    draw = db.Region()
    for path in files:
        draw += square(window_centre(path))
    draw.merge()
    overlap += draw & union
    union = (union + draw).merged()
    print(f"{folder}: {len(files)} windows, {draw.area() * 1e-6:.0f} um2")
covered = (union & die).area() * 1e-6
print(f"die {width * height:.0f} um2, covered by at least one draw {covered:.0f} um2 ({100.0 * covered / (width * height):.1f}%), "
      f"by more than one {overlap.merged().area() * 1e-6:.0f} um2")

# MACROS
if macros_path:
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    units = None
    macros = db.Region()
    count = 0
    for line in open(macros_path):
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        if len(fields) < 10 or fields[0] != "-" or not fields[2].startswith(("fakeram", "fakeregfile")):
            continue
        if units is None:
            sys.exit(f"{macros_path} gives no distance units before its components")
        size = None
        for lef_line in open(os.path.join(lef_folder, fields[2] + ".lef")):
            lef_fields = lef_line.split()
            if lef_fields[:1] == ["SIZE"]:
                size = (float(lef_fields[1]), float(lef_fields[3]))
        if size is None:
            sys.exit(f"no SIZE for {fields[2]}")
        x, y = float(fields[6]) / units, float(fields[7]) / units
        if fields[9] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        macros.insert(db.Box(db.DBox(x, y, x + size[0], y + size[1]).to_itype(0.001)))
        count += 1
    if count == 0:
        sys.exit(f"no macro in {macros_path}")
    macros.merge()
    outside = die - macros
    outside_covered = (union & outside).area() * 1e-6
    print(f"{count} macros, {macros.area() * 1e-6:.0f} um2; outside them {outside.area() * 1e-6:.0f} um2, covered "
          f"{outside_covered:.0f} um2 ({100.0 * outside_covered / (outside.area() * 1e-6):.1f}%); inside them "
          f"covered {(union & macros).area() * 1e-6:.0f} um2")

# CHANGED WIRES
if wires_path:
    wires = db.Region()
    for line in open(wires_path):
        fields = line.split()
        if fields[0] == "wire" and fields[1] != "access":
            wires.insert(db.Box(db.DBox(*(float(value) for value in fields[3:7])).to_itype(0.001)))
    if wires.is_empty():
        sys.exit(f"no changed wires in {wires_path}")
    wires.merge()
    inside = (wires & union).area() * 1e-6
    print(f"changed wires {wires.area() * 1e-6:.1f} um2, inside the windows {inside:.1f} um2 "
          f"({100.0 * inside / (wires.area() * 1e-6):.1f}%)")

# MAP
# One character for each 10 um cell of the die: # mostly covered, + partly, . not at all.
columns = int(-(-width // WINDOW_UM))
rows = int(-(-height // WINDOW_UM))
for row in reversed(range(rows)):
    line = ""
    for column in range(columns):
        cell = db.Region(db.Box(db.DBox(column * WINDOW_UM, row * WINDOW_UM, min((column + 1) * WINDOW_UM, width),
                                        min((row + 1) * WINDOW_UM, height)).to_itype(0.001)))
        share = (cell & union).area() / cell.area()
        line += "#" if share > 0.5 else "+" if share > 0 else "."
    print(line)
