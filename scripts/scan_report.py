import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_common import SEQUENTIAL, clocked_by_port, domain, driver, first_stage, loads, spare_flop

SHIFT_MHZ = 100
CHAIN_COUNT = 12
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"SCAN REPORT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) >= 6:
                chains.append({"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]),
                               "scan_in": fields[4], "scan_out": fields[5], "flops": []})
            elif len(fields) == 2 and fields[0].isdigit() and chains:
                chains[-1]["flops"].append(fields[1])
                if int(fields[0]) != len(chains[-1]["flops"]):
                    fail(f"{path}:{number}: position {fields[0]} out of order")
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {[chain['index'] for chain in chains]}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


# REASONS
# Every reason is read from the connections, so a flop that only carries a familiar name gets none.
def cone_sources(net, depth=0):
    """Ports and flops in the combinational fan-in of a net; a tie cell gives a marker."""
    if net is None or depth > 16:
        return {"?"}
    source = driver(net)
    if source is None:
        return {"?"}
    if isinstance(source, odb.dbBTerm):
        return {source.getName()}
    inst = source.getInst()
    master = inst.getMaster().getName()
    if TIE.match(master):
        return {"tie"}
    if SEQUENTIAL.match(master):
        return {inst}
    found = set()
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found |= cone_sources(iterm.getNet(), depth + 1)
    return found


# A reset synchronizer may also take its raw reset from another reset synchronizer, which stretches the reset.
def reset_synchronizer(inst, depth=0):
    """A flop whose asynchronous clear or preset comes from reset ports or reset synchronizers alone."""
    if depth > 2:
        return False
    cones = [cone_sources(inst.findITerm(pin).getNet()) for pin in ("RESETN", "SETN", "CLR", "SET", "PRE")
             if inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None]
    driven = [cone for cone in cones if cone != {"tie"}]

    def reset_source(item):
        if isinstance(item, str):
            return item.endswith("_rst_n")
        return item.getName() != inst.getName() and reset_synchronizer(item, depth + 1)

    return bool(driven) and all(cone and all(reset_source(item) for item in cone) for cone in driven)


# The output of a reset synchronizer asserts asynchronously, so the flop that first samples it as data in the same
# clock is a synchronizer first stage too.
def reset_first_stage(inst):
    sources = cone_sources(inst.findITerm("D").getNet())
    if len(sources) != 1:
        return False
    source = next(iter(sources))
    if isinstance(source, str) or not reset_synchronizer(source):
        return False
    sinks = loads(inst.findITerm("QN").getNet())
    return (len(sinks) == 1 and isinstance(sinks[0], odb.dbITerm) and sinks[0].getMTerm().getName() == "D"
            and domain(sinks[0].getInst()) == domain(inst))


def reason(inst):
    master = inst.getMaster().getName()
    if SCAN_FLOP.match(master):
        return "spare" if spare_flop(inst) else None
    if clocked_by_port(inst):
        ports = domain(inst)
        if ports and ports <= {"core_clk", "mem_clk"}:
            return "clock controller"
        return None
    if reset_synchronizer(inst):
        return "reset synchronizer"
    if first_stage(inst) or reset_first_stage(inst):
        return "synchronizer first stage"
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan accounting of a placed or routed aveiro_tsu database.")
    parser.add_argument("database")
    parser.add_argument("chains")
    args = parser.parse_args()

    for path in (args.database, args.chains):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {args.database}")
    chains = read_chains(args.chains)

    # FLOPS
    flops = {}
    clock_gates = 0
    latches = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if FLOP.match(master):
            flops[inst.getName()] = inst
        elif CLOCK_GATE.match(master):
            clock_gates += 1
        elif SEQUENTIAL.match(master):
            latches.append(inst)
    if not flops:
        fail(f"no flops in {args.database}")
    scan_flops = sum(1 for inst in flops.values() if SCAN_FLOP.match(inst.getMaster().getName()))

    # CHAINS
    owner = {}
    for chain in chains:
        for name in chain["flops"]:
            inst = flops.get(name)
            if inst is None:
                fail(f"chain {chain['index']} lists {name}, which is no flop of the database")
            if not SCAN_FLOP.match(inst.getMaster().getName()):
                fail(f"chain {chain['index']} lists {name}, a {inst.getMaster().getName()} without scan input")
            if name in owner:
                fail(f"{name} is on chains {owner[name]} and {chain['index']}")
            owner[name] = chain["index"]

    # OFF THE CHAINS
    off_chain = sorted(name for name in flops if name not in owner)
    classes = {}
    unknown = []
    rows = []
    for name in off_chain:
        inst = flops[name]
        found = reason(inst)
        if found is None:
            unknown.append(name)
            found = "unknown, scan flop on no chain" if SCAN_FLOP.match(inst.getMaster().getName()) else "unknown"
        classes[found] = classes.get(found, 0) + 1
        rows.append((name, inst.getMaster().getName(), ",".join(sorted(domain(inst))) or "-", found))
    unknown += [inst.getName() for inst in latches]

    print(f"flops: {len(flops)} ({scan_flops} scan, {len(flops) - scan_flops} plain); "
          f"clock gates: {clock_gates}; latches: {len(latches)}")
    print(f"on chains: {len(owner)} of {len(flops)} flops ({100.0 * len(owner) / len(flops):.2f}%)")
    print(f"off chains: {len(off_chain)}")
    print()
    class_width = max(len(name) for name in list(classes) + ["class"])
    print(f"{'class':{class_width}s}  flops")
    for name in sorted(classes):
        print(f"{name:{class_width}s}  {classes[name]:5d}")
    print()
    width = max(len(row[0]) for row in rows) if rows else 4
    print(f"{'flop':{width}s}  {'master':24s} {'clock':9s} class")
    for name, master, clock, found in rows:
        print(f"{name:{width}s}  {master:24s} {clock:9s} {found}")
    for inst in latches:
        print(f"{inst.getName():{width}s}  {inst.getMaster().getName():24s} {'-':9s} unknown")
    print()

    print("chain domain    flops  scan_in      scan_out")
    for chain in chains:
        print(f"{chain['index']:5d} {chain['domain']:9s} {chain['length']:5d}  {chain['scan_in']:12s} {chain['scan_out']}")
    longest = max(chain["length"] for chain in chains)
    core = [chain["length"] for chain in chains if chain["domain"] == "core_clk"]
    print(f"core chains {min(core)} to {max(core)} flops; longest chain {longest} flops, {longest} shift cycles, "
          f"{longest / SHIFT_MHZ:.2f} us at {SHIFT_MHZ} MHz for one load, "
          "with the unload of the previous pattern in the same cycles")

    if unknown:
        fail(f"{len(unknown)} off-chain flops or latches without a known reason, e.g. {unknown[0]}")
    print(f"SCAN REPORT PASS: {len(owner)} of {len(flops)} flops on {len(chains)} chains, {len(off_chain)} off "
          f"({', '.join(f'{classes[name]} {name}' for name in sorted(classes))}), longest shift "
          f"{longest / SHIFT_MHZ:.2f} us")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
