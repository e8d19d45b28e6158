import os
import sys

import odb

# INSTANCE OUTLINES
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isEndCap():
            kind = "tap"
        elif inst.getPlacementStatus() == "NONE":
            continue
        elif inst.getName().startswith("spare_cell_"):
            kind = "spare"
        elif master.getName().startswith(("SDF", "DFF")):
            kind = "flop"
        elif master.getName().startswith(("BUF", "INV", "HB")):
            kind = "buffer"
        else:
            kind = "logic"
        out.write(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                out.write(f"pin {shape.xMin() / scale} {shape.yMin() / scale} {shape.xMax() / scale} {shape.yMax() / scale}\n")
