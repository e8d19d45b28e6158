import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
changed = [line.strip() for line in open(sys.argv[2]) if line.strip()]
used = set()
touched = set()
for line in open(sys.argv[3]):
    if line.startswith("spare "):
        used.add(line.split()[1])
    elif line.startswith("net "):
        touched.add(line.split()[1])


def um(box):
    return f"{box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}"


with open(sys.argv[4], "w") as out:
    out.write(f"die {um(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            out.write(f"macro {inst.getName()} {master.getName()} {um(inst.getBBox())}\n")
        elif master.getType() == "CORE" and not master.isFiller():
            name = inst.getName()
            kind = "used" if name in used else "spare" if name.startswith("spare_cell_") else "cell"
            out.write(f"cell {kind} {name} {um(inst.getBBox())}\n")

    # CHANGED NETS
    for net_name in changed:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"no net {net_name}")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"net {net_name} has no wire")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    label = net_name if net_name in touched else "access"
                    out.write(f"wire {label} {shape.shape.getTechLayer().getName()} {um(shape.shape)}\n")
