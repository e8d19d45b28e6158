import sys

base, table, output = sys.argv[1:4]

rows = [line.rstrip("\n").split("\t") for line in open(table) if line.strip() and not line.startswith("#")]
header, rows = rows[0], rows[1:]
if header != ["flop", "before"] or not rows:
    sys.exit(f"{table}: expected a header 'flop before' and rows")

chains = []
for line in open(base):
    fields = line.split()
    if fields[0] == "chain":
        chains.append({"header": fields, "flops": []})
    elif len(fields) == 2 and fields[0].isdigit() and chains:
        chains[-1]["flops"].append(fields[1])
    else:
        sys.exit(f"{base}: unread line {line.rstrip()}")

# INSERTION
for flop, before in rows:
    owners = [chain for chain in chains if before in chain["flops"]]
    if len(owners) != 1:
        sys.exit(f"{before} is on {len(owners)} chains")
    if any(flop in chain["flops"] for chain in chains):
        sys.exit(f"{flop} is already on a chain")
    chain = owners[0]
    chain["flops"].insert(chain["flops"].index(before), flop)
    chain["header"][3] = str(len(chain["flops"]))
    print(f"{flop} joins chain {chain['header'][1]} ahead of {before}, {len(chain['flops'])} flops")

with open(output, "w") as out:
    for chain in chains:
        out.write(" ".join(chain["header"]) + "\n")
        for position, name in enumerate(chain["flops"], 1):
            out.write(f"  {position} {name}\n")
