import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_common import PASS_THROUGH, driver, first_stage, spare_flop

build = os.environ["FLOW_BUILD"]

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


# TIMING VIEW
# Arrivals are read in func at FF, where hold binds. In shift the kit's ICG arcs carry a condition that hides every
# gated register from the timer, and a chain never mixes domains, so the func tree below the clock controller orders
# a chain exactly as the shift tree does.
tcl("set ::env(FLOW_CORNERS) FF")
tcl("source flow/settings.tcl")
tcl("source flow/checks.tcl")
tcl(f"read_db {build}/8_cts.odb")
tcl("source $platform/setRC.tcl")
tcl("set_wire_rc -clock -layer M6")
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
tcl("set_propagated_clock [all_clocks]")
tcl("estimate_parasitics -placement")
tcl("""proc clock_arrivals {names} {
  set result {}
  foreach name $names {
    set pin [get_pins $name]
    lappend result [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
  return $result
}""")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def arrivals(names):
    values = tcl("clock_arrivals {" + " ".join("{" + name + "}" for name in names) + "}").split()
    if len(values) != 2 * len(names):
        sys.exit("no clock arrival at some of " + " ".join(names[:5]))
    return {name: (float(values[2 * k]), float(values[2 * k + 1])) for k, name in enumerate(names)}


# CHAINS AS STITCHED
chains = []
with open(f"{build}/scan_chains_stitched.txt") as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "chain":
            gate_name, pin_name = fields[6].rsplit("/", 1)
            chains.append({"header": fields, "gate": gate_name, "pin": pin_name, "members": []})
        else:
            inst = block.findInst(fields[1])
            if inst is None:
                sys.exit(f"scan flop {fields[1]} is not in the database")
            chains[-1]["members"].append(inst)


# CLOCK GROUPS
# Flops on one clock net form a group. Its clock path is the list of driver outputs up to the first cell that is
# neither a buffer, an inverter nor a clock gate, so register-level gates count as tree levels.
def clock_path(net):
    path = []
    while net is not None:
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            break
        inst = source.getInst()
        path.append(f"{inst.getName()}/{source.getMTerm().getName()}")
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            break
    return path[::-1]


groups = {}
for chain in chains:
    for inst in chain["members"]:
        net = inst.findITerm("CLK").getNet()
        if net is None or driver(net) is None:
            sys.exit(f"{inst.getName()} has no clock driver")
        group = groups.setdefault(net.getName(), {"net": net.getName(), "flops": []})
        group["flops"].append(inst)

clock_pins = [f"{inst.getName()}/CLK" for group in groups.values() for inst in group["flops"]]
flop_arrivals = arrivals(clock_pins)
tree_pins = set()
for group in groups.values():
    group["path"] = clock_path(block.findNet(group["net"]))
    tree_pins.update(group["path"])
tree_arrivals = arrivals(sorted(tree_pins))
for group in groups.values():
    times = [flop_arrivals[f"{inst.getName()}/CLK"] for inst in group["flops"]]
    group["early"] = min(time[0] for time in times)
    group["late"] = max(time[1] for time in times)


# A link from group a to group b holds without padding when the capture clock is not later than the launch clock
# by more than the budget. The capture clock counts late and the launch clock early, and the pessimism of the path
# they share is given back, as the timer does.
def link_skew(a, b):
    common = 0
    for pin_a, pin_b in zip(a["path"], b["path"]):
        if pin_a != pin_b:
            break
        early, late = tree_arrivals[pin_a]
        common = late - early
    return b["late"] - a["early"] - common


# SDFH clock to QN is about 31 ps at FF and its SI hold about 5 ps. With the 8 ps hold uncertainty and the 8 ps
# hold margin of the repair stages, 10 ps of skew is left for a link.
link_budget = 10.0
window = 20.0


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin_point(term):
    found, x, y = term.getAvgXY()
    if not found:
        sys.exit(f"{term.getName()} has no placed shape")
    return (x / dbu, y / dbu)


# ORDER BY CLOCK ARRIVAL
# Each chain visits its groups from the latest clock to the earliest. The next group is the nearest one among those
# whose clock is within the window of the latest group still left and whose link fits the budget, so a chain
# never strands a late group behind an early one. A group keeps its stitched order, entered from its nearer end.
def order_chain(members, entry):
    left = {}
    for inst in members:
        left.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    order = []
    current = None
    point = entry
    while left:
        latest = max(groups[key]["late"] for key in left)
        candidates = [key for key in left if groups[key]["late"] >= latest - window]
        if current is not None:
            fitting = [key for key in candidates if link_skew(groups[current], groups[key]) <= link_budget]
            if not fitting:
                fitting = [min(candidates, key=lambda key: link_skew(groups[current], groups[key]))]
            candidates = fitting

        def reach(key):
            flops = left[key]
            return min(distance(point, center(flops[0])), distance(point, center(flops[-1])))

        chosen = min(candidates, key=reach)
        flops = left.pop(chosen)
        if distance(point, center(flops[-1])) < distance(point, center(flops[0])):
            flops = flops[::-1]
        order += flops
        point = center(flops[-1])
        current = chosen
    while first_stage(order[-1]):
        last = max(index for index, inst in enumerate(order) if not first_stage(inst))
        order.append(order.pop(last))
    return order


def chain_figures(members, entry, finish):
    points = [entry] + [center(inst) for inst in members] + [finish]
    wire = sum(distance(a, b) for a, b in zip(points, points[1:]))
    crossings = 0
    over = 0
    for a, b in zip(members, members[1:]):
        group_a = groups[a.findITerm("CLK").getNet().getName()]
        group_b = groups[b.findITerm("CLK").getNet().getName()]
        if group_a is not group_b:
            crossings += 1
            if link_skew(group_a, group_b) > link_budget:
                over += 1
    return wire, crossings, over


totals = {"before": [0.0, 0, 0], "after": [0.0, 0, 0]}
for chain in chains:
    members = chain["members"]
    entry = pin_point(members[0].findITerm("SI"))
    finish = pin_point(block.findInst(chain["gate"]).findITerm(chain["pin"]))
    chain["new"] = order_chain(members, entry)
    for label, order in (("before", members), ("after", chain["new"])):
        figures = chain_figures(order, entry, finish)
        totals[label] = [total + figure for total, figure in zip(totals[label], figures)]


# RESTITCH
def output_net(inst):
    output = inst.findITerm("QN")
    if output.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        output.connect(net)
    return output.getNet()


def reconnect(iterm, net):
    old = iterm.getNet()
    if old is not None and old.getId() == net.getId():
        return None
    iterm.disconnect()
    iterm.connect(net)
    return old


def remove_if_unused(net):
    while net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        source = driver(net)
        upstream = None
        if isinstance(source, odb.dbITerm):
            if not PASS_THROUGH.match(source.getInst().getMaster().getName()):
                return
            upstream = source.getInst().findITerm("A").getNet()
            odb.dbInst_destroy(source.getInst())
        odb.dbNet_destroy(net)
        net = upstream


released = []
for chain in chains:
    head = chain["members"][0].findITerm("SI").getNet()
    source = head
    for inst in chain["new"]:
        released.append(reconnect(inst.findITerm("SI"), source))
        source = output_net(inst)
    gate_input = block.findInst(chain["gate"]).findITerm(chain["pin"])
    released.append(reconnect(gate_input, source))
for net in {net.getId(): net for net in released if net is not None}.values():
    remove_if_unused(net)

# CHECK LINKS
for chain in chains:
    members = chain["new"]
    if sorted(inst.getName() for inst in members) != sorted(inst.getName() for inst in chain["members"]):
        sys.exit(f"chain {chain['header'][1]} lost or gained flops")
    for previous, inst in zip(members, members[1:]):
        if inst.findITerm("SI").getNet().getId() != previous.findITerm("QN").getNet().getId():
            sys.exit(f"{inst.getName()} does not follow {previous.getName()}")
    if first_stage(members[-1]):
        sys.exit(f"chain ends on synchronizer first stage {members[-1].getName()}")
listed = {inst.getName() for chain in chains for inst in chain["new"]}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in listed and not spare_flop(inst):
        sys.exit(f"scan flop {inst.getName()} is on no chain")

# REPORT
with open(f"{build}/scan_chains.txt", "w") as listing:
    for chain in chains:
        listing.write(" ".join(chain["header"]) + "\n")
        for position, inst in enumerate(chain["new"], 1):
            listing.write(f"  {position} {inst.getName()}\n")
for label, (wire, crossings, over) in totals.items():
    print(f"{label} ordering: {crossings} links between clock groups, {over} over the {link_budget:.0f} ps skew budget, "
          f"scan wire {wire:.0f} um")
tcl(f"write_db {build}/8_scan_order.odb")
