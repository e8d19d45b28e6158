#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace at start and its closing brace."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ModelError("unbalanced braces")


def top_groups(body, kind):
    """(name, body) of every group of this kind directly inside body."""
    found = []
    depth = 0
    index = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while index < len(body):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
        elif depth == 0 and body.startswith(kind, index):
            match = pattern.match(body, index)
            if match:
                inner = group_body(body, match.end() - 1)
                found.append((match.group(1).strip().strip('"'), inner))
                index = match.end() + len(inner) + 1
                continue
        index += 1
    return found


def attribute(body, name):
    """A simple attribute of this group, outside its subgroups."""
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while "{" in flat:
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", flat)
    return match.group(1).strip() if match else None


def expression(text, names):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\S", text)
    out = []
    for token in tokens:
        if token in ("!",):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif token in names:
            out.append(token)
        else:
            raise ModelError(f"unknown token {token!r} in function {text!r}")
    return " ".join(out)


def edge_of(text, names):
    """Sensitivity word and signal of a one-pin clock, clear or preset expression."""
    text = text.strip()
    match = re.fullmatch(r"(!?)\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", text)
    if not match or match.group(2) not in names:
        raise ModelError(f"can't model edge {text!r}")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def model(name, body):
    pins = {}
    for pin_name, pin_body in top_groups(body, "pin"):
        pins[pin_name] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                          attribute(pin_body, "state_function"))
    ports = [p for p, (direction, _, _) in pins.items() if direction in ("input", "output", "inout")]
    inputs = [p for p in ports if pins[p][0] == "input"]
    outputs = [p for p in ports if pins[p][0] == "output"]
    if any(pins[p][0] == "inout" for p in ports):
        raise ModelError(f"{name}: inout pins are not modelled")
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {p};" for p in inputs]
    lines += [f"  output {p};" for p in outputs]
    state_names = set(inputs)

    # SEQUENTIAL STATE
    for kind in ("ff", "latch"):
        for variables, group in top_groups(body, kind):
            state, inverse = [v.strip() for v in variables.split(",")]
            state_names |= {state, inverse}
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            clear = attribute(group, "clear")
            preset = attribute(group, "preset")
            both = attribute(group, "clear_preset_var1")
            resets = []
            if clear:
                resets.append((edge_of(clear, inputs), expression(clear, inputs), "1'b0"))
            if preset:
                resets.append((edge_of(preset, inputs), expression(preset, inputs), "1'b1"))
            if clear and preset and both not in ("L", "H"):
                raise ModelError(f"{name}: clear and preset together give {both}")
            if kind == "ff":
                clock = edge_of(attribute(group, "clocked_on"), inputs)
                events = " or ".join(f"{e} {s}" for e, s in [clock] + [r[0] for r in resets])
                lines.append(f"  always @({events})")
                if clear and preset:
                    value = "1'b0" if both == "L" else "1'b1"
                    lines.append(f"    if (({resets[0][1]}) && ({resets[1][1]})) {state} <= {value};")
                    lines.append("    else")
                for _, condition, value in resets:
                    lines.append(f"    if ({condition}) {state} <= {value};")
                    lines.append("    else")
                lines.append(f"    {state} <= {expression(attribute(group, 'next_state'), inputs)};")
            else:
                if resets:
                    raise ModelError(f"{name}: latch with clear or preset")
                enable = expression(attribute(group, "enable"), inputs)
                lines.append("  always_latch")
                lines.append(f"    if ({enable}) {state} = {expression(attribute(group, 'data_in'), inputs)};")

    # CLOCK GATE
    # The kit's ICGs describe their latch as a statetable; every one is a latch that is open while CLK is low.
    if "statetable" in body:
        if set(inputs) != {"CLK", "ENA", "SE"}:
            raise ModelError(f"{name}: statetable of an unknown cell")
        state_names.add("IQ")
        lines.append("  reg IQ;")
        lines.append("  always_latch")
        lines.append("    if (!CLK) IQ = ENA | SE;")

    # OUTPUTS
    for pin in outputs:
        direction, function, state_function = pins[pin]
        text = function or state_function
        if text is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(text, state_names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of standard cells from their Liberty functions.")
    parser.add_argument("--cells", type=Path, required=True, help="file with one cell name a line")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--empty", action="append", default=[], help="a cell without signal pins, given an empty module")
    parser.add_argument("liberty", nargs="+", type=Path)
    args = parser.parse_args()

    wanted = {line.strip() for line in args.cells.read_text().splitlines() if line.strip()}
    written = {}
    for path in args.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in written:
                continue
            try:
                written[name] = model(name, group_body(text, match.end() - 1))
            except ModelError as error:
                print(f"liberty_models: {error}", file=sys.stderr)
                sys.exit(1)
    for name in args.empty:
        if name in wanted and name not in written:
            written[name] = f"module {name} ();\nendmodule\n"
    missing = sorted(wanted - set(written))
    if missing:
        print(f"liberty_models: no Liberty cell for {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)
    args.output.write_text("".join(written[name] for name in sorted(written)))
    print(f"liberty_models: {len(written)} cells written to {args.output}")


if __name__ == "__main__":
    main()
