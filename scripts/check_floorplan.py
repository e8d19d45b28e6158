import os
import re
import sys
import tomllib

import odb

placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "3_floorplan.odb")
with open("flow/floorplan.toml", "rb") as handle:
    plan = tomllib.load(handle)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


placed = load(placed_path)
dbu = placed.getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# UTILIZATION AND SHAPE
floorplan = load(floorplan_path)
core = floorplan.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
utilization = sum(area(inst) for inst in floorplan.getInsts()) / core_area
print(f"utilization at floorplan {utilization:.4f}, setting {plan['utilization']}")
if abs(plan["utilization"] - 0.54) > 1e-9:
    fail(f"utilization setting {plan['utilization']} is not 0.54")
if abs(utilization - 0.54) > 0.01:
    fail(f"utilization {utilization:.4f} is more than 0.01 from 0.54")
aspect = core.dx() / core.dy()
if abs(aspect - 1.5) > 0.015:
    fail(f"core aspect {aspect:.3f} is not 3:2")

# MACROS AND KEEP-OUTS
core = placed.getCoreArea()
halo = int(plan["halo_um"] * dbu)
if plan["halo_um"] < 2.0 or plan["channel_um"] - 2 * plan["halo_um"] < 12.0:
    fail(f"halo {plan['halo_um']} um or logic channel {plan['channel_um'] - 2 * plan['halo_um']} um below target")
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
if len(macros) != 9:
    fail(f"{len(macros)} macros, expected 9")
for macro in macros:
    if macro.getOrient() not in plan["macro_orientations"]:
        fail(f"{macro.getName()} orientation {macro.getOrient()}")
    box = macro.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    intruders = [cell.getName() for cell in cells
                 if cell.getBBox().xMax() > keep_out[0] and cell.getBBox().xMin() < keep_out[2]
                 and cell.getBBox().yMax() > keep_out[1] and cell.getBBox().yMin() < keep_out[3]]
    if intruders:
        fail(f"{len(intruders)} cells inside the keep-out of {macro.getName()}, e.g. {intruders[0]}")

# PIN SIDES AND LAYERS
die = placed.getDieArea()
low, high = plan["signal_layers"]
allowed_layers = {f"M{number}" for number in range(int(low[1:]), int(high[1:]) + 1)}
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((edge for prefix, edge in plan["sides"].items() if name.startswith(prefix)), None)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            if side is None or not edges[side]:
                fail(f"pin {name} is not on the {side} edge")
            if box.getTechLayer().getName() not in allowed_layers:
                fail(f"pin {name} on {box.getTechLayer().getName()}")
    if not bterm.getBPins():
        fail(f"pin {name} is not placed")
settings = open("flow/settings.tcl").read()
if f"set signal_layers {low}-{high}" not in settings or (low, high) != ("M2", "M7"):
    fail("signal routing layers are not M2-M7 in the flow settings")

# SCAN
def source_port(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


plain = []
scan_flops = 0
for inst in cells:
    master = inst.getMaster().getName()
    if master.startswith("SDFH"):
        scan_flops += 1
        if source_port(inst.findITerm("SE").getNet()) != "scan_en":
            fail(f"{inst.getName()} SE is not on scan_en")
    elif re.match(r"DFF(H|L)Q", master):
        if not re.search(r"u_(core|mem)_occ\.|\.meta\b", inst.getName()):
            plain.append(inst.getName())
print(f"scan flops {scan_flops}, plain flops outside clock controllers and synchronizer first stages {len(plain)}")
if plain:
    fail(f"{len(plain)} replaceable flops are not scan flops, e.g. {plain[0]}")

print("check_floorplan: FAIL" if failures else "check_floorplan: PASS")
sys.exit(1 if failures else 0)
