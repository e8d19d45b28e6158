#!/usr/bin/env python3
import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

# The resizer names every buffer of a hold repair "hold" and a number (RSZ-0032 counts them). Buffers of
# electrical and setup repair get other prefixes (place, wire, split, rebuffer).
HOLD_NAME = re.compile(r"^hold\d+$")
SINKS = ("scan input", "functional pin", "macro input", "scan and functional", "port")


def fail(message):
    print(f"error: {message}")
    print("HOLD BUFFERS FAIL")
    sys.exit(1)


# OpenDB is only importable inside openroad, so the count runs there and this process judges its end.
def relay(args):
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--count"] + [str(path) for path in args.databases]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish: {error}")
    lines = [line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")]
    print("\n".join(lines))
    verdict = lines[-1] if lines else ""
    if result.returncode == 0 and verdict == "HOLD BUFFERS DONE":
        if args.max is not None:
            found = [line for line in lines if line.startswith(f"database {args.databases[-1]}:")]
            if len(found) != 1:
                fail(f"no count for {args.databases[-1]}")
            total = int(found[0].split(", ")[1].split()[0])
            if total > args.max:
                fail(f"{total} hold buffers in {args.databases[-1]}, more than {args.max}")
            print(f"{total} hold buffers in {args.databases[-1]} (at most {args.max})")
            print("HOLD BUFFERS PASS")
        return
    if result.returncode == 1 and verdict == "HOLD BUFFERS FAIL":
        sys.exit(1)
    print("\n".join(result.stderr.splitlines()[:5]))
    fail(f"openroad exited with {result.returncode} without a verdict")


def signal_terms(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return inputs, outputs


def is_buffer(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    inputs, outputs = signal_terms(inst)
    return len(inputs) == 1 and len(outputs) == 1 and master.getName().startswith(("BUF", "HB"))


def sinks(net, seen):
    """Kinds of the pins that a net reaches through buffers."""
    found = set()
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    if net.getBTerms():
        found.add("port")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_buffer(inst):
            found |= sinks(signal_terms(inst)[1][0].getNet(), seen)
        elif master.isBlock():
            found.add("macro input")
        elif master.isSequential() and iterm.getMTerm().getName() == "SI":
            found.add("scan input")
        else:
            found.add("functional pin")
    return found


def source(net):
    """What drives a net, looking back through buffers: flop output, port, macro or logic."""
    for _ in range(1000):
        if net is None:
            return "none"
        if net.getBTerms() and not any(iterm.isOutputSignal() for iterm in net.getITerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "none"
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            master = inst.getMaster()
            return "macro" if master.isBlock() else "flop output" if master.isSequential() else "logic"
        net = signal_terms(inst)[0][0].getNet()
    return "none"


def count(path):
    import odb
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(path))
    except Exception as error:
        fail(f"can't read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    cells = 0
    buffers = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE":
            cells += 1
        if not HOLD_NAME.match(inst.getName()):
            continue
        if not is_buffer(inst):
            fail(f"{path}: {inst.getName()} ({inst.getMaster().getName()}) has a hold name but is not a buffer")
        inputs, outputs = signal_terms(inst)
        reached = sinks(outputs[0].getNet(), set())
        if not reached:
            fail(f"{path}: {inst.getName()} drives nothing")
        if reached <= {"scan input"}:
            sink = "scan input"
        elif reached <= {"functional pin"}:
            sink = "functional pin"
        elif "macro input" in reached:
            sink = "macro input"
        elif reached <= {"scan input", "functional pin"}:
            sink = "scan and functional"
        else:
            sink = "port"
        buffers[inst.getName()] = (inst.getMaster().getName(), sink, source(inputs[0].getNet()))
    odb.dbDatabase.destroy(database)
    return cells, buffers


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of one or more stage databases, given in flow order.")
    parser.add_argument("databases", type=Path, nargs="+")
    parser.add_argument("--count", action="store_true", help="count inside openroad (used by the script itself)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max", type=int, help="fail if the last database holds more hold buffers")
    args = parser.parse_args()

    for path in args.databases:
        if not path.is_file():
            fail(f"no database {path}")
    if not args.count:
        relay(args)
        return

    # EACH DATABASE
    stages = []
    for path in args.databases:
        cells, buffers = count(path)
        stages.append((path, cells, buffers))
        by_sink = collections.Counter(sink for _, sink, _ in buffers.values())
        links = sum(1 for _, sink, origin in buffers.values() if sink == "scan input" and origin == "flop output")
        masters = collections.Counter(master for master, _, _ in buffers.values())
        print(f"database {path}: {cells} core cells, {len(buffers)} hold buffers")
        print("  by what they reach: " + ", ".join(f"{kind} {by_sink[kind]}" for kind in SINKS))
        print(f"  on scan links (flop output to scan input): {links}")
        print("  masters: " + ", ".join(f"{name} {number}" for name, number in masters.most_common()))

    # STAGE THAT PLACED THEM
    if len(stages) > 1:
        last_path, _, last = stages[-1]
        print(f"\nhold buffers of {last_path} by the first database that holds them:")
        print(f"  {'database':36s} {'placed':>7s} {'kept':>7s} {'removed':>8s} {'scan links':>11s}")
        placed_before = set()
        previous = {}
        for path, _, buffers in stages:
            new = set(buffers) - set(previous)
            removed = set(previous) - set(buffers)
            kept = {name for name in new if name in last and name not in placed_before}
            links = sum(1 for name in kept if last[name][1] == "scan input" and last[name][2] == "flop output")
            print(f"  {path.name:36s} {len(new):7d} {len(kept):7d} {len(removed):8d} {links:11d}")
            placed_before |= new
            previous = buffers
        first = {}
        for _, _, buffers in stages:
            for name, entry in buffers.items():
                first.setdefault(name, entry[0])
        resized = sum(1 for name, entry in last.items() if first[name] != entry[0])
        print(f"  resized since they were placed: {resized}")
    print("HOLD BUFFERS DONE")


if __name__ == "__main__":
    main()
