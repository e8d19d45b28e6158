import os
import re
import sys

import odb
from openroad import Design, Tech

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

CLOCK_PORTS = {"core_clk", "mem_clk", "reg_clk"}
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def through_buffers(net):
    source = driver(net)
    while isinstance(source, odb.dbITerm) and PASS_THROUGH.match(source.getInst().getMaster().getName()):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net)
    return source


# CLOCK DOMAINS
clock_roots = {}


def roots(net, depth=0):
    if net is None or depth > 40:
        return frozenset()
    key = net.getName()
    if key in clock_roots:
        return clock_roots[key]
    found = set()
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        if source.getName() in CLOCK_PORTS:
            found.add(source.getName())
    elif source is not None:
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            found |= roots(inst.findITerm("CLK").getNet(), depth + 1)
        elif not SEQUENTIAL.match(name):
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    found |= roots(iterm.getNet(), depth + 1)
    clock_roots[key] = frozenset(found)
    return clock_roots[key]


def domain(inst):
    return roots(inst.findITerm("CLK").getNet())


def clocked_by_port(inst):
    return isinstance(through_buffers(inst.findITerm("CLK").getNet()), odb.dbBTerm)


def loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if PASS_THROUGH.match(inst.getMaster().getName()):
            found += loads(inst.findITerm("Y").getNet())
        else:
            found.append(iterm)
    return found + [bterm for bterm in net.getBTerms()]


# A synchronizer first stage captures from another domain and feeds exactly one flop of its own.
def first_stage(inst):
    source = through_buffers(inst.findITerm("D").getNet())
    if not isinstance(source, odb.dbITerm):
        return False
    launch = source.getInst()
    if not SEQUENTIAL.match(launch.getMaster().getName()) or launch.findITerm("CLK") is None:
        return False
    if domain(launch) == domain(inst):
        return False
    sinks = loads(inst.findITerm("QN").getNet())
    return (len(sinks) == 1 and isinstance(sinks[0], odb.dbITerm) and sinks[0].getMTerm().getName() == "D"
            and domain(sinks[0].getInst()) == domain(inst))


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

# REPORT
with open(f"{build}/2_scan_report.txt", "w") as report:
    report.write(f"flops swapped to scan: {swapped}\n")
    report.write(f"flops kept off the chains: {len(kept)}\n")
    for name, reason in sorted(kept):
        report.write(f"  {name}  {reason}\n")
print(f"scan swap: {swapped} swapped, {len(kept)} kept")

tcl(f"write_db {build}/2_scan.odb")
tcl(f"write_verilog {build}/2_scan.v")
