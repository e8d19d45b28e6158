#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: slack_compare.py BEFORE_NAME BEFORE_REPORT AFTER_NAME AFTER_REPORT")
names = sys.argv[1], sys.argv[3]
figures = []
for path in sys.argv[2], sys.argv[4]:
    with open(path) as handle:
        report = json.load(handle)
    slack = report["checks"].get("slack")
    if slack is None or slack.get("status") not in ("pass", "fail"):
        sys.exit(f"{path}: no slack check that ran")
    figures.append({name: value["value"] for name, value in slack["figures"].items()})

rows = []
for mode in ("func", "shift", "capture"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if any(key not in figure for figure in figures):
                sys.exit(f"figure {key} is missing")
            before, after = (1000 * figure[key] for figure in figures)
            rows.append((mode, corner, kind, f"{before:+.1f}", f"{after:+.1f}", f"{after - before:+.1f}"))

header = ("Mode", "Corner", "Check", f"{names[0]} (ps)", f"{names[1]} (ps)", "Change (ps)")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
