import re

import odb

CLOCK_PORTS = {"core_clk", "mem_clk", "reg_clk"}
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


# A spare flop has D, SI and SE on tie cells and drives nothing.
TIE_CELL = re.compile(r"^TIE(HI|LO)")


def spare_flop(inst):
    for pin in ("D", "SI", "SE"):
        iterm = inst.findITerm(pin)
        source = driver(iterm.getNet()) if iterm is not None and iterm.getNet() is not None else None
        if not isinstance(source, odb.dbITerm) or not TIE_CELL.match(source.getInst().getMaster().getName()):
            return False
    output = inst.findITerm("QN")
    return output.getNet() is None or not loads(output.getNet())
