import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_common import domain, first_stage, loads, spare_flop, through_buffers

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
# The outline was sized at 54% and is frozen, so a later netlist may fill it less but must not fill it more.
if utilization > 0.54 + 0.01:
    fail(f"utilization {utilization:.4f} is more than 0.01 above 0.54")
aspect = core.dx() / core.dy()
if abs(aspect - 1.5) > 0.015:
    fail(f"core aspect {aspect:.3f} is not 3:2")

# OUTLINE
# The die and core are fixed numbers from the RTL freeze (doc/plan.rst, Floorplan).
margin = plan["die_margin_um"]
core_width, core_height = plan["core_um"]
expected_die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
expected_core = (margin, margin, core_width + margin, core_height + margin)
for name, box, expected in (("die", placed.getDieArea(), expected_die), ("core", placed.getCoreArea(), expected_core)):
    found = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    print(f"{name} {found[0]:.3f} {found[1]:.3f} {found[2]:.3f} {found[3]:.3f}")
    if any(abs(a - b) > 0.0005 for a, b in zip(found, expected)):
        fail(f"{name} is {found}, the plan fixes {expected}")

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
spares = set()
for inst in cells:
    master = inst.getMaster().getName()
    if master.startswith("SDFH") and spare_flop(inst):
        spares.add(inst.getName())
    elif master.startswith("SDFH"):
        scan_flops += 1
        if source_port(inst.findITerm("SE").getNet()) != "scan_en":
            fail(f"{inst.getName()} SE is not on scan_en")
    elif re.match(r"DFF(H|L)Q", master):
        if not re.search(r"u_(core|mem)_occ\.|\.meta\b", inst.getName()):
            plain.append(inst.getName())
print(f"spare scan flops {len(spares)}")
print(f"scan flops {scan_flops}, plain flops outside clock controllers and synchronizer first stages {len(plain)}")
if plain:
    fail(f"{len(plain)} replaceable flops are not scan flops, e.g. {plain[0]}")

# SCAN CHAINS
# Links are traced through the buffers and inverters that timing repair may add to them.
CHAIN_DOMAINS = ["core_clk"] * 10 + ["mem_clk", "reg_clk"]
BALANCE_FLOPS = 4  # largest spread of the core chain lengths


def scan_inputs(net):
    if net is None:
        return []
    return [load for load in loads(net) if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"
            and load.getInst().getMaster().getName().startswith("SDFH")]


def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def chain_leg(index):
    scan_out = placed.findBTerm(f"scan_out[{index}]")
    if scan_out is None or scan_out.getNet() is None:
        return None
    output = through_buffers(scan_out.getNet())
    if not isinstance(output, odb.dbITerm) or not output.getInst().getMaster().getName().startswith("AND2"):
        return None
    legs = [iterm for iterm in output.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    mode = [iterm for iterm in legs if isinstance(through_buffers(iterm.getNet()), odb.dbBTerm)
            and through_buffers(iterm.getNet()).getName() == "scan_mode"]
    others = [iterm for iterm in legs if pin_key(iterm) not in {pin_key(found) for found in mode}]
    return others[0] if len(mode) == 1 and len(others) == 1 else None


scan_cells = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")
              and inst.getName() not in spares}
scan_ports = sorted(bterm.getName() for bterm in placed.getBTerms() if re.match(r"scan_(in|out)\[", bterm.getName()))
expected_ports = sorted([f"scan_in[{i}]" for i in range(len(CHAIN_DOMAINS))]
                        + [f"scan_out[{i}]" for i in range(len(CHAIN_DOMAINS))])
if scan_ports != expected_ports:
    fail(f"scan ports {len(scan_ports)}, expected scan_in and scan_out [0:{len(CHAIN_DOMAINS) - 1}]")
owner = {}
chain_lengths = []
for index, expected in enumerate(CHAIN_DOMAINS):
    scan_in = placed.findBTerm(f"scan_in[{index}]")
    leg = chain_leg(index)
    if leg is None:
        fail(f"scan_out[{index}] is not an AND of scan_mode and one chain output")
    members = []
    targets = scan_inputs(scan_in.getNet()) if scan_in is not None else []
    if len(targets) != 1:
        fail(f"scan_in[{index}] reaches {len(targets)} scan inputs, expected 1")
    while len(targets) == 1:
        inst = targets[0].getInst()
        if inst.getName() in owner:
            fail(f"chain {index} reaches {inst.getName()}, already on chain {owner[inst.getName()]}")
            break
        owner[inst.getName()] = index
        members.append(inst)
        targets = scan_inputs(inst.findITerm("QN").getNet())
        if len(targets) > 1:
            fail(f"chain {index} forks after {inst.getName()} into {len(targets)} scan inputs")
    chain_lengths.append(len(members))
    if not members:
        continue
    last = members[-1]
    reached = {pin_key(load) for load in loads(last.findITerm("QN").getNet()) if isinstance(load, odb.dbITerm)}
    if leg is not None and pin_key(leg) not in reached:
        fail(f"chain {index} ends at {last.getName()}, whose output does not reach the gate of scan_out[{index}]")
    domains = {}
    for inst in members:
        for name in domain(inst):
            domains[name] = domains.get(name, 0) + 1
    if set(domains) != {expected} or any(len(domain(inst)) != 1 for inst in members):
        fail(f"chain {index} should be {expected} alone but holds {domains}")
    if first_stage(last) or ".meta" in last.getName():
        fail(f"chain {index} ends on synchronizer first stage {last.getName()}")
print("scan chain lengths " + " ".join(str(length) for length in chain_lengths))
unchained = [name for name in scan_cells if name not in owner]
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
core_lengths = chain_lengths[:CHAIN_DOMAINS.count("core_clk")]
if max(core_lengths) - min(core_lengths) > BALANCE_FLOPS:
    fail(f"core chains range from {min(core_lengths)} to {max(core_lengths)} flops")

print("check_floorplan: FAIL" if failures else "check_floorplan: PASS")
sys.exit(1 if failures else 0)
