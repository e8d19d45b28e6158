import re
import sys

import odb

# SPARE GROUPS
# Prints the spare groups of a placed or routed database as an RST table, by group site.
if len(sys.argv) != 2:
    sys.exit("usage: spare_list.py DATABASE")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
groups = {}
for inst in block.getInsts():
    found = re.match(r"(spare_cell_(\d+)_(\d+))_(\w+)$", inst.getName())
    if found:
        groups.setdefault((int(found.group(2)), int(found.group(3))), []).append(inst)
if not groups:
    sys.exit("no spare cells in the database")

rows = []
mix = {}
for (column, row), members in sorted(groups.items()):
    boxes = [inst.getBBox() for inst in members]
    x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
    y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
    spread = max(max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes),
                 max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / dbu
    for inst in members:
        master = inst.getMaster().getName()
        mix[master] = mix.get(master, 0) + 1
    rows.append((f"spare_cell_{column}_{row}", f"{x:.1f}", f"{y:.1f}", f"{spread:.1f}", str(len(members))))

header = ("Group", "x (um)", "y (um)", "Spread (um)", "Cells")
widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
print()
for master, count in sorted(mix.items()):
    print(f"{master} {count}")
print(f"groups {len(groups)}, cells {sum(mix.values())}")
