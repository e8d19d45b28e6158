#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import subprocess
import sys
from pathlib import Path

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_UNITS = ("u_core_occ", "u_mem_occ", "u_reg_clock_mux", "u_pipe_gate", "u_tracker_gate", "u_engine_gate",
               "u_core_reset", "u_mem_reset", "u_mem_reset_seen", "u_reg_reset")
CLOCKS = "clocks and resets"
TOP_LEVEL = "top-level"
PHYSICAL = "taps, ties, fill"


def fail(message):
    print(f"error: {message}")
    print("POWER UNITS FAIL")
    sys.exit(1)


# OpenDB is only importable inside openroad, so the labels are made there and this process judges its end.
def relay(args):
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--inside", str(args.database),
               "--masters", str(args.masters)]
    for table in args.table:
        command += ["--table", table]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish: {error}")
    lines = [line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")]
    print("\n".join(lines))
    verdict = lines[-1] if lines else ""
    if result.returncode == 0 and verdict == "POWER UNITS DONE":
        return
    if result.returncode == 1 and verdict == "POWER UNITS FAIL":
        sys.exit(1)
    print("\n".join(result.stderr.splitlines()[:5]))
    fail(f"openroad exited with {result.returncode} without a verdict")


# UNIT LABELS
# The rules of the layout picture (flow/layout_dump.py): registers by the unit prefix of their names, cells that
# drive a clock pin to the clock tree, top-level registers by the first word of their names, and every gate by
# majority over the labels of its loads. Every cell that drives a clock net also counts with the clock tree here,
# since the picture's rules leave the upper tree levels, which have no labelled loads, to the top level.
def unit_of(name):
    if not re.match(r"u_\w+\.", name):
        return None
    unit = name.split(".")[0]
    return CLOCKS if unit in CLOCK_UNITS else unit


def unit_labels(block):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() != "NONE"]
    labels = {}
    for inst in cells:
        name = inst.getName()
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        drives_clock = any(load.getMTerm().getSigType() == "CLOCK" and load.isInputSignal()
                           for net in outputs for load in net.getITerms())
        drives_clock = drives_clock or any(net.getSigType() == "CLOCK" for net in outputs)
        if unit_of(name):
            labels[name] = unit_of(name)
        elif drives_clock:
            labels[name] = CLOCKS
        elif inst.getMaster().isSequential():
            labels[name] = TOP_LEVEL + " " + name.lstrip("\\").split("_")[0] + "_*"
    sizes = collections.Counter(label for label in labels.values() if label.split()[0] == TOP_LEVEL)
    for name, label in labels.items():
        if label.split()[0] == TOP_LEVEL and sizes[label] < 0.05 * sum(sizes.values()):
            labels[name] = TOP_LEVEL

    loads = {}
    drivers = {}
    for inst in cells:
        name = inst.getName()
        loads[name] = []
        drivers[name] = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                if other.getInst().getName() == name:
                    continue
                if iterm.isOutputSignal() and other.isInputSignal():
                    loads[name].append(other.getInst().getName())
                elif iterm.isInputSignal() and other.isOutputSignal():
                    drivers[name].append(other.getInst().getName())

    sys.setrecursionlimit(100000)
    visiting = set()

    def label(name):
        if name in labels:
            return labels[name]
        if name in visiting or name not in loads:
            return None
        visiting.add(name)
        votes = collections.Counter(label(load) for load in loads[name])
        votes.pop(None, None)
        visiting.discard(name)
        if votes:
            labels[name] = votes.most_common(1)[0][0]
            return labels[name]
        return None

    for inst in cells:
        label(inst.getName())
    for inst in cells:
        name = inst.getName()
        if name not in labels:
            votes = collections.Counter(labels.get(driver) for driver in drivers[name])
            votes.pop(None, None)
            labels[name] = votes.most_common(1)[0][0] if votes else TOP_LEVEL
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            labels[inst.getName()] = "macros"
        elif inst.getName() not in labels:
            labels[inst.getName()] = PHYSICAL
    return {name.replace("\\", ""): label for name, label in labels.items()}


# POWER TABLES
def read_table(path):
    """Rows of sign-off's power/instances.tsv or of power_ratio's instances_WINDOW.tsv, as instance, cell and
    dynamic, leakage and (where given) state-weighed leakage in watts."""
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                if "leakage_w" in row:
                    leakage, state = float(row["leakage_w"]), None
                else:
                    leakage, state = float(row["leakage_opensta_w"]), float(row["leakage_state_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
            rows.append((row["instance"].replace("\\", ""), row["cell"], dynamic, leakage, state))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def threshold(cell):
    stem, _, suffix = cell.rpartition("_")
    return THRESHOLDS.get(suffix) if stem.endswith("_ASAP7_75t") else "macro"


def report(title, rows, labels, masters):
    missing = [row[0] for row in rows if row[0] not in labels]
    if missing:
        fail(f"{title}: {len(missing)} instances are not in the database, first: {' '.join(missing[:3])}")
    if len(rows) != len(labels):
        fail(f"{title}: {len(rows)} rows for {len(labels)} instances of the database")
    kinds = [("unit", lambda row: labels[row[0]]),
             ("threshold", lambda row: PHYSICAL if labels[row[0]] == PHYSICAL else threshold(row[1]))]
    if masters:
        kinds.append(("master", lambda row: row[1]))
    for kind, key in kinds:
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for row in rows:
            entry = sums[key(row)]
            entry[0] += 1
            entry[1] += row[2]
            entry[2] += row[3]
            entry[3] += row[3] if row[4] is None else row[4]
        total = sum(entry[1] + entry[3] for entry in sums.values())
        by_state = rows[0][4] is not None
        print(f"\n{title}, by {kind} (mW; leakage as OpenSTA weighs it" +
              (", then by state, which the total takes):" if by_state else "; no state leakage in this table):"))
        print(f"  {kind:28s} {'cells':>7s} {'dynamic':>9s} {'leakage':>9s} {'by state':>9s} {'total':>9s} {'share':>6s}")
        state = (lambda value: f"{value * 1e3:9.4f}") if by_state else (lambda value: f"{'-':>9s}")
        order = sorted(sums.items(), key=lambda item: -(item[1][3] if kind == "master" else item[1][1] + item[1][3]))
        if kind == "master":
            order = order[:masters]
            print(f"  (the {masters} masters with the most leakage)")
        for name, entry in order:
            print(f"  {name:28s} {entry[0]:7d} {entry[1] * 1e3:9.4f} {entry[2] * 1e3:9.4f} {state(entry[3])} "
                  f"{(entry[1] + entry[3]) * 1e3:9.4f} {100.0 * (entry[1] + entry[3]) / total:5.1f}%")
        print(f"  {'all':28s} {sum(e[0] for e in sums.values()):7d} {sum(e[1] for e in sums.values()) * 1e3:9.4f} "
              f"{sum(e[2] for e in sums.values()) * 1e3:9.4f} {state(sum(e[3] for e in sums.values()))} "
              f"{total * 1e3:9.4f}")


def main():
    parser = argparse.ArgumentParser(description="Power of each unit and threshold flavour from per-instance tables.")
    parser.add_argument("database", type=Path)
    parser.add_argument("--table", action="append", required=True, help="TITLE=PATH of a per-instance power table")
    parser.add_argument("--masters", type=int, default=0, help="also list this many masters with the most leakage")
    parser.add_argument("--inside", action="store_true", help="run inside openroad (used by the script itself)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.database.is_file():
        fail(f"no database {args.database}")
    tables = []
    for table in args.table:
        title, _, path = table.partition("=")
        if not path or not Path(path).is_file():
            fail(f"no power table in {table!r}")
        tables.append((title, Path(path)))
    if not args.inside:
        relay(args)
        return
    import odb
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(args.database))
    except Exception as error:
        fail(f"can't read {args.database}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{args.database} holds no block")
    labels = unit_labels(database.getChip().getBlock())
    print(f"database {args.database}: {len(labels)} cells and macros labelled")
    for title, path in tables:
        report(title, read_table(path), labels, args.masters)
    print("POWER UNITS DONE")


if __name__ == "__main__":
    main()
