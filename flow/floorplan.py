import fnmatch
import math
import os
import re
import sys
import tomllib

from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
with open("flow/floorplan.toml", "rb") as handle:
    plan = tomllib.load(handle)

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


tcl("source flow/settings.tcl")
tcl(f"read_db {build}/2_scan.odb")
tcl("source $platform/setRC.tcl")
tcl("read_sdc constraints/aveiro_tsu.sdc")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


# CORE SIZE
# The outline is fixed at the size that 54% gives on the frozen RTL (doc/plan.rst, Floorplan), so that spare
# cells and later changes fit inside it.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
grid_y = 2.16
width, height = plan["core_um"]
margin = plan["die_margin_um"]
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}}")
tcl("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# MACRO QUERIES
def group(master, pattern, count):
    found = sorted((inst for inst in macros
                    if inst.getMaster().getName() == master and re.search(pattern, inst.getName())),
                   key=lambda inst: inst.getName())
    if len(found) != count:
        sys.exit(f"expected {count} {master} matching '{pattern}', found {len(found)}")
    return found


remap = group("fakeram_256x128", r"remap", 2)
directory = group("fakeram_256x64", r"dir", 2)
count = group("fakeram_256x64", r"count|cnt", 4)
fifo = group("fakeregfile_32x46", r"fifo", 1)

# MACRO PLACEMENT
# Pins sit on the west edge in R0, so the west macro of a pair is mirrored (MY) to face its partner.
left, bottom, right, top = margin, margin, margin + width, margin + height


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def place(inst, x, y, orientation):
    x = snap(x, 0.054)
    y = snap(y, grid_y)
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")


def pair_width(inst):
    return 2 * um(inst.getMaster().getWidth()) + plan["channel_um"]


def place_pair(pair, x, y):
    macro_width = um(pair[0].getMaster().getWidth())
    place(pair[0], x, y, "MY")
    place(pair[1], x + macro_width + plan["channel_um"], y, "R0")


remap_height = um(remap[0].getMaster().getHeight())
remap_x = left + plan["host_column_um"]
place_pair(remap, remap_x, top - remap_height)
directory_height = um(directory[0].getMaster().getHeight())
directory_x = remap_x + pair_width(remap[0]) + plan["back_gap_um"]
place_pair(directory, directory_x, top - directory_height)
north_macros_end = directory_x + pair_width(directory[0])

count_width = 2 * pair_width(count[0]) + plan["back_gap_um"]
count_x = snap(right - count_width, 0.054)
place_pair(count[0:2], count_x, bottom)
place_pair(count[2:4], count_x + pair_width(count[0]) + plan["back_gap_um"], bottom)
count_top = bottom + um(count[0].getMaster().getHeight())

# The FIFO's own grid reaches the block's supply only through the M7 pair above it, so the macro is moved west
# until an M7 pair of the core grid runs over its middle.
fifo_width = um(fifo[0].getMaster().getWidth())
fifo_x = count_x - plan["fifo_gap_um"] - fifo_width
m7 = plan["m7_straps"]
pair_centre = left + m7["offset_um"] + (m7["width_um"] + m7["spacing_um"]) / 2
fifo_centre = pair_centre + math.floor((fifo_x + fifo_width / 2 - pair_centre) / m7["pitch_um"]) * m7["pitch_um"]
fifo_x = fifo_centre - fifo_width / 2
place(fifo[0], fifo_x, bottom, "R0")

# PINS
# West: host. East: flash above the count banks. South: DRAM and mem_clk west of the FIFO.
# North: core_clk beside the directory pair, then reg_clk, scan_clk, register and scan ports.
die_right = width + 2 * margin
die_top = height + 2 * margin
regions = [
    ("left", top * 0.15, top * 0.85, ["host_*"]),
    ("right", count_top + 4, top - 4, ["flash_*"]),
    ("bottom", left + 10, fifo_x + fifo_width, ["mem_clk", "mem_rst_n", "dram_*"]),
    ("top", north_macros_end + 2, die_right - 4,
     ["core_clk", "core_rst_n", "reg_clk", "reg_rst_n", "scan_clk", "reg_*", "scan_*"]),
]
placed = set()
for edge, start, end, patterns in regions:
    names = []
    for pattern in patterns:
        for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
            name = bterm.getName()
            if fnmatch.fnmatchcase(name, pattern) and name not in placed:
                names.append(name)
                placed.add(name)
    pins = " ".join("{" + name + "}" for name in names)
    tcl(f"set_io_pin_constraint -region {edge}:{start:.2f}-{end:.2f} -group -order -pin_names [get_ports [list {pins}]]")
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if missing:
    sys.exit(f"ports without a side: {missing}")
layers = plan["pin_layers"]
tcl(f"place_pins -hor_layers {layers['horizontal']} -ver_layers {layers['vertical']} -min_distance 0.4")

# REPORT
with open(f"{build}/3_floorplan_report.txt", "w") as report:
    report.write(f"cell_area_um2 {cell_area:.1f}\n")
    report.write(f"macro_area_um2 {macro_area:.1f}\n")
    report.write(f"core_um {width:.3f} x {height:.3f}\n")
    report.write(f"die_um {die_right:.3f} x {die_top:.3f}\n")
    report.write(f"utilization {(cell_area + macro_area) / (width * height):.4f}\n")
    for inst in macros:
        box = inst.getBBox()
        report.write(f"macro {inst.getName()} {inst.getOrient()} {um(box.xMin()):.3f} {um(box.yMin()):.3f}"
                     f" {um(box.xMax()):.3f} {um(box.yMax()):.3f}\n")
tcl(f"write_db {build}/3_floorplan.odb")
