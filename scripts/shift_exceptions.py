import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_common import PASS_THROUGH, SEQUENTIAL, driver

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"SHIFT EXCEPTIONS FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--targets", default="constraints/aveiro_tsu_test.sdc")
arguments = parser.parse_args()

# TARGETS
# The hold exceptions of shift end on -to [get_cells {...}] lists in the test constraints.
text = open(arguments.targets).read()
shift_block = re.search(r'if \{\$test_mode eq "shift"\} \{(.*?)\n\}', text, re.S)
if shift_block is None:
    fail(f"{arguments.targets} has no shift block")
patterns = []
for targets in re.findall(r"set_false_path -hold .*?-to \[get_cells \{([^}]*)\}\]", shift_block.group(1)):
    patterns += targets.split()
if not patterns:
    fail(f"no hold exception of shift names its endpoints in {arguments.targets}")

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()


def source_port(net, depth=0):
    source = driver(net) if net is not None else None
    while isinstance(source, odb.dbITerm) and PASS_THROUGH.match(source.getInst().getMaster().getName()) and depth < 400:
        source = driver(source.getInst().findITerm("A").getNet())
        depth += 1
    return source.getName() if isinstance(source, odb.dbBTerm) else None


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
    if net.getBTerms():
        found.append(None)
    return found


def shifts(inst):
    return SCAN_FLOP.match(inst.getMaster().getName()) and source_port(inst.findITerm("SE").getNet()) == "scan_en"


# PROOF
# With scan_en at 1 a scan flop takes SI, so a hold exception to its D pin removes no check that matters. A
# plain flop is excepted only if its output reaches nothing but D pins of scan flops that shift.
checked = {"scan": 0, "plain": 0}
for pattern in patterns:
    matched = [inst for inst in block.getInsts()
               if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) and SEQUENTIAL.match(inst.getMaster().getName())]
    if not matched:
        fail(f"{pattern} matches no register")
    for inst in matched:
        name = inst.getName()
        if not FLOP.match(inst.getMaster().getName()):
            fail(f"{name} ({inst.getMaster().getName()}) is not a flop")
        if SCAN_FLOP.match(inst.getMaster().getName()):
            if not shifts(inst):
                fail(f"{name} is a scan flop whose SE does not come from scan_en")
            checked["scan"] += 1
            continue
        output = inst.findITerm("QN") or inst.findITerm("Q")
        for sink in loads(output.getNet()):
            if sink is None:
                fail(f"{name} reaches a port")
            if sink.getMTerm().getName() != "D" or not shifts(sink.getInst()):
                fail(f"{name} reaches {sink.getInst().getName()}/{sink.getMTerm().getName()}, not the D pin of a shifting scan flop")
        checked["plain"] += 1

print(f"patterns: {' '.join(patterns)}")
print(f"scan flops that take SI in shift: {checked['scan']}, plain flops seen only by them: {checked['plain']}")
print("SHIFT EXCEPTIONS PASS")
