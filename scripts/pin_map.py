import os
import re
import sys

import odb

EDGES = ["north", "east", "south", "west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    print(f"error: {message}")
    print("PIN MAP FAIL")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def runs(indices):
    """Contiguous runs of bit indices, highest first."""
    found = []
    for index in sorted(indices, reverse=True):
        if found and found[-1][-1] == index + 1:
            found[-1].append(index)
        else:
            found.append([index])
    return found


if len(sys.argv) != 2:
    fail("usage: openroad -python -no_splash -exit scripts/pin_map.py DATABASE")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"no database {path}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, path)
except Exception as error:
    fail(f"can't read {path}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{path} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
um = lambda value: value / dbu

# PINS BY EDGE
bits = {}
supplies = []
problems = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        problems.append(f"{name} has no pin shape")
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        supplies.append((name, len(boxes), layers))
        continue
    sides = set()
    for box in boxes:
        touching = [edge for edge, on_edge in (
            ("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
            ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax())) if on_edge]
        if len(touching) != 1:
            where = " and ".join(touching) if touching else "no"
            problems.append(f"{name} has a shape on {where} edge at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) um")
        sides.update(touching)
    if len(sides) != 1:
        continue
    edge = sides.pop()
    along = [(box.xMin(), box.xMax()) if edge in ("north", "south") else (box.yMin(), box.yMax()) for box in boxes]
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    bits.setdefault((edge, base), {})[index] = {
        "low": min(low for low, _ in along), "high": max(high for _, high in along),
        "layers": {box.getTechLayer().getName() for box in boxes},
        "direction": DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower()),
    }
for problem in problems:
    print(f"miss: {problem}")
if problems:
    fail(f"{len(problems)} pins are not on exactly one die edge")
if not bits:
    fail(f"{path} has no signal pins")

# BUSES
groups = []
for (edge, base), found in bits.items():
    if None in found:
        groups.append((edge, base, [None], found))
        continue
    for indices in runs(found):
        label = f"{base}[{indices[0]}]" if len(indices) == 1 else f"{base}[{indices[0]}:{indices[-1]}]"
        groups.append((edge, label, indices, found))

rows = []
counts = {edge: 0 for edge in EDGES}
for edge, label, indices, found in groups:
    members = [found[index] for index in indices]
    low = min(member["low"] for member in members)
    high = max(member["high"] for member in members)
    layers = sorted({layer for member in members for layer in member["layers"]}, key=lambda name: (len(name), name))
    directions = sorted({member["direction"] for member in members})
    counts[edge] += len(indices)
    rows.append((EDGES.index(edge), low, [edge, label, len(indices), "/".join(directions), ", ".join(layers),
                                          f"{um(low):.3f} to {um(high):.3f}"]))
rows.sort(key=lambda row: (row[0], row[1]))

# REPORT
title = f"{block.getName()} pins"
print(title)
print("=" * len(title))
print()
print(f"Die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, from ({um(die.xMin()):.3f}, {um(die.yMin()):.3f}). "
      "Spans run west to east on the north and south edges and south to north on the east and west edges.")
print()
print(table(["Edge", "Pins", "Bits", "Direction", "Layers", "Span (um)"], [row[2] for row in rows]))
print()
print(table(["Edge", "Signal pins"], [[edge, counts[edge]] for edge in EDGES] + [["all", sum(counts.values())]]))
if supplies:
    print()
    print("Supply pins are not on an edge and are listed apart.")
    print()
    print(table(["Supply", "Shapes", "Layers"], [[name, count, ", ".join(layers)] for name, count, layers in supplies]))
print()
print("PIN MAP PASS")
