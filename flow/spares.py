import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


tcl("source flow/settings.tcl")
tcl(f"read_db {build}/5_stitch.odb")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

# SPARE GROUP
# Each group holds the gates that a metal-only change most often needs, one scan flop and its own tie cell.
# The tie cell is the RVT flavour, which the tie fanout repair leaves alone, so every spare input stays on it.
GROUP = [
    ("inv0", "INVx2_ASAP7_75t_R"),
    ("inv1", "INVx2_ASAP7_75t_R"),
    ("buf", "BUFx2_ASAP7_75t_R"),
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("ao21", "AO21x1_ASAP7_75t_R"),
    ("oa21", "OA21x2_ASAP7_75t_R"),
    ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("mux", "AO22x1_ASAP7_75t_R"),
    ("flop", "SDFHx1_ASAP7_75t_L"),
]
TIE = "TIELOx1_ASAP7_75t_R"
COLUMNS = 12
ROWS = 8
CLEARANCE_UM = 6.0  # from a macro edge to a group's centre

# CLOCK
# Spare flops hang on the core clock's root net, which the clock tree stage moves onto the ungated branch.
mode_mux = block.findInst("u_core_occ.u_mode_mux.u_mux")
if mode_mux is None or mode_mux.findITerm("Y").getNet() is None:
    sys.exit("no core clock root net at u_core_occ.u_mode_mux.u_mux")
core_clock = mode_mux.findITerm("Y").getNet()

# SITES
core = block.getCoreArea()
clearance = int(CLEARANCE_UM * dbu)
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def free(x, y):
    return all(not (box.xMin() - clearance < x < box.xMax() + clearance
                    and box.yMin() - clearance < y < box.yMax() + clearance) for box in macro_boxes)


sites = []
for column in range(COLUMNS):
    for row in range(ROWS):
        x = core.xMin() + (2 * column + 1) * core.dx() // (2 * COLUMNS)
        y = core.yMin() + (2 * row + 1) * core.dy() // (2 * ROWS)
        if free(x, y):
            sites.append((column, row, x, y))
if not sites:
    sys.exit("no free site for spare cells")


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


# GROUPS
# The supply pins are joined here, because global_connect passes over dont_touch instances.
supply = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supply.values():
    sys.exit("no VDD or VSS net")
created = {}
for column, row, x, y in sites:
    prefix = f"spare_cell_{column}_{row}"
    tie = odb.dbInst_create(block, master(TIE), f"{prefix}_tie")
    low = odb.dbNet_create(block, f"{prefix}_low")
    tie.findITerm("L").connect(low)
    members = [tie]
    for kind, cell in GROUP:
        inst = odb.dbInst_create(block, master(cell), f"{prefix}_{kind}")
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
                iterm.connect(core_clock)
            else:
                iterm.connect(low)
        members.append(inst)
        created[cell] = created.get(cell, 0) + 1
    for inst in members:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                iterm.connect(supply[iterm.getMTerm().getSigType()])
    width = sum(inst.getMaster().getWidth() for inst in members)
    left = x - width // 2
    for inst in members:
        inst.setLocation(left, y)
        inst.setPlacementStatus("PLACED")
        left += inst.getMaster().getWidth()
        if not inst.getMaster().getName().startswith("SDFH"):
            inst.setDoNotTouch(True)
    low.setDoNotTouch(True)

tcl("source flow/supply.tcl")
tcl(f"write_db {build}/5_spares.odb")

# REPORT
total = sum(created.values())
with open(f"{build}/5_spares_report.txt", "w") as report:
    report.write(f"groups {len(sites)}\n")
    report.write(f"spare_cells {total}\n")
    report.write(f"tie_cells {len(sites)}\n")
    for cell, number in sorted(created.items()):
        report.write(f"cell {cell} {number}\n")
    for column, row, x, y in sites:
        report.write(f"group spare_cell_{column}_{row} {x / dbu:.2f} {y / dbu:.2f}\n")
print(f"spares: {total} cells in {len(sites)} groups")
