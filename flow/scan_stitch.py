import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_common import PASS_THROUGH, domain, driver, first_stage, through_buffers

build = os.environ["FLOW_BUILD"]

tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::flow_result") != "0":
        sys.exit(f"{command}: {design.evalTclString('set ::flow_result')}")
    return design.evalTclString("set ::flow_result")


tcl(f"read_db {build}/5_gpl.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

CHAIN_DOMAINS = ["core_clk"] * 10 + ["mem_clk", "reg_clk"]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_point(term):
    found, x, y = term.getAvgXY() if isinstance(term, odb.dbITerm) else term.getFirstPinLocation()
    if not found:
        sys.exit(f"{term.getName()} has no placed shape")
    return (x / dbu, y / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# SCAN FLOPS BY DOMAIN
flops = {name: [] for name in set(CHAIN_DOMAINS)}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    found = domain(inst)
    if len(found) != 1:
        sys.exit(f"{inst.getName()}: clock reaches {sorted(found) or 'no clock port'}, expected exactly one")
    flops[next(iter(found))].append(inst)
for name, members in flops.items():
    if not members:
        sys.exit(f"no scan flops in {name}")

# PORTS AND OUTPUT GATES
# Each scan_out bit is an AND of scan_mode and scan_in, and the chain replaces the scan_in leg.
ends = []
for index in range(len(CHAIN_DOMAINS)):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        sys.exit(f"scan port {index} is missing or unconnected")
    gate_output = through_buffers(scan_out.getNet())
    if not isinstance(gate_output, odb.dbITerm) or not gate_output.getInst().getMaster().getName().startswith("AND2"):
        sys.exit(f"scan_out[{index}] is not driven by an AND2 gate")
    gate = gate_output.getInst()
    legs = {}
    for iterm in gate.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            source = through_buffers(iterm.getNet())
            if isinstance(source, odb.dbBTerm):
                legs[source.getName()] = iterm
    if set(legs) != {"scan_mode", scan_in.getName()}:
        sys.exit(f"gate {gate.getName()} of scan_out[{index}] has inputs from {sorted(legs)}")
    ends.append((scan_in, legs[scan_in.getName()]))


# ORDER BY LOCATION
def bisect(points, sizes):
    if len(sizes) == 1:
        return [points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: point[axis])
    half = len(sizes) // 2
    count = sum(sizes[:half])
    return bisect(points[:count], sizes[:half]) + bisect(points[count:], sizes[half:])


def bands(points, axis, count, reverse):
    low = min(point[axis] for point in points)
    width = (max(point[axis] for point in points) - low) / count + 1e-9
    slices = [[] for _ in range(count)]
    for point in points:
        slices[int((point[axis] - low) / width)].append(point)
    slices = [sorted(members, key=lambda point: point[1 - axis]) for members in slices if members]
    return slices[::-1] if reverse else slices


def snake(slices, forward):
    order = []
    for members in slices:
        order += members if forward else members[::-1]
        forward = not forward
    return order


def length(order, entry, finish):
    return distance(entry, order[0]) + sum(map(distance, order, order[1:])) + distance(order[-1], finish)


def band_counts(points, axis):
    extent = max(point[axis] for point in points) - min(point[axis] for point in points)
    return sorted({max(1, round(extent / (0.25 * step))) for step in range(4, 17)})


# A plain serpentine ends on the far side of its region. The folded order runs out along one half and back
# along the other, so both ends of a chain face its scan pins.
def candidates(points):
    for axis in (0, 1):
        for count in band_counts(points, axis):
            for reverse in (False, True):
                for forward in (False, True):
                    yield snake(bands(points, axis, count, reverse), forward)
        middle = sorted(point[1 - axis] for point in points)[len(points) // 2]
        halves = ([point for point in points if point[1 - axis] < middle],
                  [point for point in points if point[1 - axis] >= middle])
        if not halves[0] or not halves[1]:
            continue
        for count in band_counts(points, axis):
            for outward in (False, True):
                for first in (0, 1):
                    out = bands(halves[first], axis, count, not outward)
                    back = bands(halves[1 - first], axis, count, outward)
                    ascending = first == 0
                    out_forward = ascending if len(out) % 2 else not ascending
                    yield snake(out, out_forward) + snake(back, ascending)


def two_opt(order, entry, finish, window=40):
    nodes = [entry] + order + [finish]
    improved = True
    while improved:
        improved = False
        for i in range(len(nodes) - 3):
            for j in range(i + 2, min(i + window, len(nodes) - 1)):
                a, b, c, d = nodes[i], nodes[i + 1], nodes[j], nodes[j + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d) - 1e-6:
                    nodes[i + 1:j + 1] = nodes[j:i:-1]
                    improved = True
    return nodes[1:-1]


groups = []
core_points = [center(inst) + (inst,) for inst in flops["core_clk"]]
core_chains = CHAIN_DOMAINS.count("core_clk")
total = len(core_points)
sizes = [total // core_chains + (1 if index < total % core_chains else 0) for index in range(core_chains)]
groups += bisect(core_points, sizes)
groups += [[center(inst) + (inst,) for inst in flops[name]] for name in ("mem_clk", "reg_clk")]

chains = []
for index, points in enumerate(groups):
    scan_in, gate_input = ends[index]
    entry = pin_point(scan_in)
    finish = pin_point(gate_input)
    order = min(candidates(points), key=lambda order: length(order, entry, finish))
    order = two_opt(order, entry, finish)
    chains.append([point[2] for point in order])


# STITCH
def remove_if_unused(net):
    while net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        source = driver(net)
        upstream = None
        if source is not None:
            name = source.getInst().getMaster().getName()
            if not (name.startswith("TIELO") or PASS_THROUGH.match(name)):
                return
            upstream = source.getInst().findITerm("A").getNet() if PASS_THROUGH.match(name) else None
            odb.dbInst_destroy(source.getInst())
        odb.dbNet_destroy(net)
        net = upstream


def output_net(inst):
    output = inst.findITerm("QN")
    if output.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        output.connect(net)
    return output.getNet()


def connect(iterm, net):
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net)
    if old is not None and old.getId() != net.getId():
        return old
    return None


ties_before = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("TIELO"))
released = []
for index, members in enumerate(chains):
    scan_in, gate_input = ends[index]
    source = scan_in.getNet()
    for inst in members:
        released.append(connect(inst.findITerm("SI"), source))
        source = output_net(inst)
    released.append(connect(gate_input, source))
for net in {net.getId(): net for net in released if net is not None}.values():
    remove_if_unused(net)
ties_after = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("TIELO"))

# CHECK ENDS
for index, members in enumerate(chains):
    last = members[-1]
    if first_stage(last) or ".meta" in last.getName():
        sys.exit(f"chain {index} ends on synchronizer first stage {last.getName()}")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        source = driver(inst.findITerm("SI").getNet())
        if isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("TIE"):
            sys.exit(f"{inst.getName()} SI is still tied")

# REPORT
rows = []
for index, members in enumerate(chains):
    scan_in, gate_input = ends[index]
    points = ([pin_point(scan_in)] + [point for inst in members
              for point in (pin_point(inst.findITerm("SI")), pin_point(inst.findITerm("QN")))]
              + [pin_point(gate_input)])
    links = [distance(points[k], points[k + 1]) for k in range(0, len(points), 2)]
    inner = links[1:-1] or [0.0]
    rows.append((index, CHAIN_DOMAINS[index], len(members), sum(links), max(inner), links[0], links[-1]))

with open(f"{build}/5_stitch_report.txt", "w") as report:
    report.write("chain domain flops wire_um longest_inner_link_um scan_in_link_um scan_out_link_um\n")
    for row in rows:
        report.write("{} {} {} {:.1f} {:.1f} {:.1f} {:.1f}\n".format(*row))
    core_lengths = [row[2] for row in rows if row[1] == "core_clk"]
    report.write(f"scan flops stitched: {sum(row[2] for row in rows)}\n")
    report.write(f"core chain lengths: {min(core_lengths)} to {max(core_lengths)}\n")
    report.write(f"total scan wire estimate: {sum(row[3] for row in rows):.1f} um\n")
    report.write(f"tie-low cells: {ties_before} before, {ties_after} after\n")
    report.write("wire lengths are Manhattan distances between pin centres\n")

with open(f"{build}/scan_chains_stitched.txt", "w") as listing:
    for index, members in enumerate(chains):
        scan_in, gate_input = ends[index]
        listing.write(f"chain {index} {CHAIN_DOMAINS[index]} {len(members)} {scan_in.getName()} "
                      f"scan_out[{index}] {gate_input.getInst().getName()}/{gate_input.getMTerm().getName()}\n")
        for position, inst in enumerate(members, 1):
            listing.write(f"  {position} {inst.getName()}\n")

print(open(f"{build}/5_stitch_report.txt").read(), end="")
tcl(f"write_db {build}/5_stitch.odb")
