import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_common import PASS_THROUGH, driver, first_stage

build = os.environ["FLOW_BUILD"]

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


tcl(f"read_db {build}/8_cts.odb")
block = design.getBlock()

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


def leaf(inst):
    source = driver(inst.findITerm("CLK").getNet())
    if not isinstance(source, odb.dbITerm):
        sys.exit(f"{inst.getName()} has no clock driver")
    return source.getInst().getName()


# ORDER BY CLOCK LEAF
# Neighbours on one leaf buffer see almost no skew, so each chain visits its leaves one after another, in the
# order of the stitched path, and keeps the stitched order within a leaf. That leaves hold repair only the links
# between leaves.
crossings = [0, 0]
for chain in chains:
    members = chain["members"]
    position = {inst.getName(): index for index, inst in enumerate(members)}
    groups = {}
    for inst in members:
        groups.setdefault(leaf(inst), []).append(inst)
    ordered = sorted(groups.values(), key=lambda group: sum(position[inst.getName()] for inst in group) / len(group))
    new_members = [inst for group in ordered for inst in group]
    while first_stage(new_members[-1]):
        last = max(index for index, inst in enumerate(new_members) if not first_stage(inst))
        new_members.append(new_members.pop(last))
    crossings[0] += sum(1 for a, b in zip(members, members[1:]) if leaf(a) != leaf(b))
    crossings[1] += sum(1 for a, b in zip(new_members, new_members[1:]) if leaf(a) != leaf(b))
    chain["new"] = new_members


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
    for previous, inst in zip(members, members[1:]):
        if inst.findITerm("SI").getNet().getId() != previous.findITerm("QN").getNet().getId():
            sys.exit(f"{inst.getName()} does not follow {previous.getName()}")
    if first_stage(members[-1]):
        sys.exit(f"chain ends on synchronizer first stage {members[-1].getName()}")

# REPORT
with open(f"{build}/scan_chains.txt", "w") as listing:
    for chain in chains:
        listing.write(" ".join(chain["header"]) + "\n")
        for position, inst in enumerate(chain["new"], 1):
            listing.write(f"  {position} {inst.getName()}\n")
print(f"links between clock leaves: {crossings[0]} as stitched, {crossings[1]} after ordering by leaf")
tcl(f"write_db {build}/8_scan_order.odb")
