import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
clock_units = ("u_core_occ", "u_mem_occ", "u_reg_clock_mux", "u_pipe_gate", "u_tracker_gate", "u_engine_gate",
               "u_core_reset", "u_mem_reset", "u_mem_reset_seen", "u_reg_reset")
clocks = "clocks and resets"
top_level = "top-level"


def um(box):
    return f"{box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}"


def unit_of(name):
    if not re.match(r"u_\w+\.", name):
        return None
    unit = name.split(".")[0]
    return clocks if unit in clock_units else unit


# CELLS WITH A UNIT
# Registers keep their unit's prefix through flat synthesis, and gates don't. A cell that drives a clock pin
# belongs to the clock tree.
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() != "NONE"]
labels = {}
for inst in cells:
    name = inst.getName()
    master = inst.getMaster()
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    drives_clock = any(load.getMTerm().getSigType() == "CLOCK" and load.isInputSignal()
                       for net in outputs for load in net.getITerms())
    if unit_of(name):
        labels[name] = unit_of(name)
    elif drives_clock:
        labels[name] = clocks
    elif master.isSequential():
        labels[name] = top_level + " " + name.lstrip("\\").split("_")[0] + "_*"

# Top-level registers form groups by the first word of their names, and small groups count as other top-level
# logic.
sizes = collections.Counter(label for label in labels.values() if label.split()[0] == top_level)
for name, label in labels.items():
    if label.split()[0] == top_level and sizes[label] < 0.05 * sum(sizes.values()):
        labels[name] = top_level

# GATES BY THEIR LOADS
# A gate is counted with the registers that it feeds, by majority over its loads.
loads = {}
drivers = {}
for inst in cells:
    name = inst.getName()
    loads[name] = []
    drivers[name] = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() == name:
                continue
            if iterm.isOutputSignal() and other.isInputSignal():
                loads[name].append(other.getInst().getName())
            elif iterm.isInputSignal() and other.isOutputSignal():
                drivers[name].append(other.getInst().getName())

sys.setrecursionlimit(100000)
visiting = set()


def label(name):
    if name in labels:
        return labels[name]
    if name in visiting or name not in loads:
        return None
    visiting.add(name)
    votes = collections.Counter(label(load) for load in loads[name])
    votes.pop(None, None)
    visiting.discard(name)
    if votes:
        labels[name] = votes.most_common(1)[0][0]
        return labels[name]
    return None


for inst in cells:
    label(inst.getName())

# Gates that only drive ports take the unit of their drivers.
for inst in cells:
    name = inst.getName()
    if name not in labels:
        votes = collections.Counter(labels.get(driver) for driver in drivers[name])
        votes.pop(None, None)
        labels[name] = votes.most_common(1)[0][0] if votes else top_level

# OUTPUT
with open(sys.argv[2], "w") as out:
    out.write(f"die {um(block.getDieArea())}\n")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            out.write(f"macro {inst.getName()} {inst.getMaster().getName()} {um(inst.getBBox())}\n")
    for inst in cells:
        out.write(f"cell {labels[inst.getName()].replace(' ', ':')} {um(inst.getBBox())}\n")

    # Signal wiring only, since the supply grid would hide the cells.
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    out.write(f"wire {shape.shape.getTechLayer().getName()} {um(shape.shape)}\n")
