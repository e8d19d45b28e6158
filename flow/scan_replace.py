import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_common import clocked_by_port, first_stage

build = os.environ["FLOW_BUILD"]
top = os.environ["TOP"]

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


tcl("source flow/settings.tcl")
tcl(f"read_verilog {build}/1_synth.v")
tcl(f"link_design {top}")
db = design.getTech().getDB()
block = design.getBlock()

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


# SWAP
flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
scan_enable = block.findNet("scan_en")
if scan_enable is None:
    sys.exit("scan_en net not found")

tie_master = db.findMaster("TIELOx1_ASAP7_75t_L")
tie = odb.dbInst_create(block, tie_master, "scan_tie_low")
tie_net = odb.dbNet_create(block, "scan_tie_low_net")
tie.findITerm("L").connect(tie_net)

kept = []
swapped = 0
for inst in flops:
    if re.search(r"u_(core|mem)_occ\.", inst.getName()) or clocked_by_port(inst):
        kept.append((inst.getName(), "clock controller"))
        continue
    if re.search(r"\.meta\b", inst.getName()) or first_stage(inst):
        kept.append((inst.getName(), "synchronizer first stage"))
        continue
    strength, vt = FLOP.match(inst.getMaster().getName()).groups()
    master = db.findMaster(f"SDFHx{strength}_ASAP7_75t_{vt}")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(tie_net)
    swapped += 1

# REGISTER GATES
# Synthesis ties the test enable of the gates that it infers to a tie-low cell. The clock controllers' capture
# gates keep theirs tied low.
test_enabled = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG") or not inst.getName().startswith("register_gate_"):
        continue
    term = inst.findITerm("SE")
    net = term.getNet()
    if net is None:
        sys.exit(f"{inst.getName()} has no net on SE")
    if net.getName() == scan_enable.getName():
        continue
    sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(sources) != 1 or not sources[0].getInst().getMaster().getName().startswith("TIELO"):
        sys.exit(f"{inst.getName()} has SE on {net.getName()}, which is neither scan_en nor tied low")
    term.disconnect()
    term.connect(scan_enable)
    test_enabled += 1

# REPORT
with open(f"{build}/2_scan_report.txt", "w") as report:
    report.write(f"flops swapped to scan: {swapped}\n")
    report.write(f"register gates put on scan_en: {test_enabled}\n")
    report.write(f"flops kept off the chains: {len(kept)}\n")
    for name, reason in sorted(kept):
        report.write(f"  {name}  {reason}\n")
print(f"scan swap: {swapped} swapped, {len(kept)} kept, {test_enabled} register gates on scan_en")

tcl(f"write_db {build}/2_scan.odb")
tcl(f"write_verilog {build}/2_scan.v")
