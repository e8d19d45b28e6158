import random
import re
from collections import Counter, defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_PINS = {"SI", "SE"}
SCAN_OUTPUT = re.compile(r"^scan_out\b")
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01_]+|\d+|\S", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERN_BITS = 256


class MapError(Exception):
    pass


# CELL MODELS
def read_models(path):
    """Output pins and Python functions of every cell in the generated models."""
    outputs = {}
    functions = {}
    module = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"module (\w+) ", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            functions[module] = {}
        found = re.match(r"\s*output (\w+);", line)
        if found:
            outputs[module].add(found.group(1))
        found = re.match(r"\s*assign (\w+) = (.*);", line)
        if found:
            text = found.group(2).replace("1'b1", "MASK").replace("1'b0", "0")
            functions[module][found.group(1)] = compile(text, f"{module}.{found.group(1)}", "eval")
    return outputs, functions


# NETLIST
class Netlist:
    """Flat gate-level netlist as nets, with each net's driver and loads. Cells without pins are left out."""

    def __init__(self, path):
        self.path = path
        self.port_direction = {}
        self.cells = {}
        self.pins = {}
        self.parse(Path(path).read_text())

    def connect(self, outputs):
        """Find each net's driver and loads from the cells' output pins, and the spare and state-holding cells."""
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            if cell not in outputs:
                raise MapError(f"{self.path}: no model gives the pin directions of {cell} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    if net in self.driver:
                        raise MapError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.spares = self.spare_flops()
        self.elements = {name for name, cell in self.cells.items()
                         if (FLOP.match(cell) or CLOCK_GATE.match(cell)) and name not in self.spares}

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        widths = {}
        position = 0

        def bits(index):
            token = tokens[index]
            if token == "{":
                found = []
                index += 1
                while tokens[index] != "}":
                    part, index = bits(index)
                    found += part
                    if tokens[index] == ",":
                        index += 1
                return found, index + 1
            if token[0].isdigit():
                value = token.split("'")[1][1:].replace("_", "")
                return [f"const:{bit}" for bit in value], index + 1
            net = token.lstrip("\\")
            if tokens[index + 1] == "[":
                if tokens[index + 3] != "]":
                    raise MapError(f"{self.path}: part select of {net} is not read")
                return [f"{net}[{tokens[index + 2]}]"], index + 4
            if net in widths:
                high, low = widths[net]
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)], index + 1
            return [net], index + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in DECLARATIONS:
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if span:
                            widths[name] = span
                        if token != "wire":
                            for bit in self.expand(name, span):
                                self.port_direction[bit] = token
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_\\]", token) and tokens[position + 2] == "(":
                name = tokens[position + 1].lstrip("\\")
                if name in self.cells:
                    raise MapError(f"{self.path}: instance {name} appears twice")
                self.cells[name] = token
                pins = {}
                position += 3
                while tokens[position] != ")":
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise MapError(f"{self.path}: unread connection of {name} near {' '.join(tokens[position:position + 4])}")
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    if tokens[position] != ")":
                        nets, position = bits(position)
                    if tokens[position] != ")":
                        raise MapError(f"{self.path}: unread connection {name}.{pin}")
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                    for index, net in enumerate(nets):
                        pins[pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position + 1] != ";":
                    raise MapError(f"{self.path}: unread statement after {name}")
                position += 2
                if pins:
                    self.pins[name] = pins
                else:
                    del self.cells[name]
            else:
                raise MapError(f"{self.path}: unread statement at {' '.join(tokens[position:position + 6])}")

    def spare_flops(self):
        """Flops whose D, SI and SE sit on a tie cell's net and whose QN drives nothing."""
        tied = {net for name, cell in self.cells.items() if TIE.match(cell) for net in self.pins[name].values()}
        return {name for name, cell in self.cells.items() if FLOP.match(cell) and "QN" not in self.pins[name]
                and all(self.pins[name].get(pin) in tied for pin in ("D", "SI", "SE"))}

    @staticmethod
    def expand(name, span):
        if not span:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def input_pins(self, name):
        cell = self.cells[name]
        return {pin: net for pin, net in self.pins[name].items()
                if pin.split("[")[0] not in self.outputs[cell]
                and not (FLOP.match(cell) and pin in SCAN_PINS)}

    def output_nets(self, name):
        cell = self.cells[name]
        return [net for pin, net in self.pins[name].items() if pin.split("[")[0] in self.outputs[cell]]


def register_name(name):
    """The RTL register bit behind a flop name, or None for a name that only carries a synthesis counter."""
    base = CELL_TYPE.sub("", name)
    if re.fullmatch(r"_\d+_", base) or "$" in base:
        return None
    return base


# CONES
# A cone ends at a flop, clock gate, macro, tie cell or port. The scan pins SI and SE of flops and the scan_out
# ports are left out, because the reference has no chains.
class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def end_of_driver(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return ("tie", net[6:])
        found = netlist.driver.get(net)
        if found is None:
            if netlist.port_direction.get(net) == "input":
                return ("port", net)
            return ("undriven",)
        name, pin = found
        cell = netlist.cells[name]
        if TIE.match(cell):
            return ("tie", "1" if cell.startswith("TIEHI") else "0")
        if name in netlist.elements or name in netlist.spares:
            return ("state", name, pin)
        if cell not in self.functions:
            return ("macro", name, pin)
        return None

    def sources(self, net):
        found = Counter()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            end = self.end_of_driver(net)
            if end:
                found[end] += 1
                continue
            name, _ = self.netlist.driver[net]
            pending += self.netlist.input_pins(name).values()
        return found

    def sinks(self, nets):
        netlist = self.netlist
        found = Counter()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if netlist.port_direction.get(net) == "output" and not SCAN_OUTPUT.match(net):
                found[("port", net)] += 1
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if FLOP.match(cell) and pin in SCAN_PINS:
                    continue
                if name in netlist.elements or name in netlist.spares:
                    found[("state", name, pin)] += 1
                elif TIE.match(cell):
                    continue
                elif cell not in self.functions:
                    found[("macro", name, pin)] += 1
                else:
                    pending += netlist.output_nets(name)
        return found

    def evaluate(self, net, value_of):
        """Value of a net as PATTERN_BITS parallel patterns, given the value of every cone end."""
        netlist = self.netlist
        mask = (1 << PATTERN_BITS) - 1
        values = {}
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            end = self.end_of_driver(current)
            if end:
                values[current] = value_of(end)
                pending.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.input_pins(name)
            waiting = [source for source in inputs.values() if source not in values]
            if waiting:
                pending += waiting
                continue
            cell = netlist.cells[name]
            scope = {pin_name: values[source] for pin_name, source in inputs.items()}
            scope["MASK"] = mask
            values[current] = eval(self.functions[cell][pin], {}, scope) & mask
            pending.pop()
        return values[net]


# MATCHING
class Side:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.cones = Cones(netlist, functions)
        self.key = {}
        self.ends = {}

    def cone_ends(self, name):
        if name not in self.ends:
            inputs = {pin: self.cones.sources(net) for pin, net in sorted(self.netlist.input_pins(name).items())}
            self.ends[name] = (inputs, self.cones.sinks(self.netlist.output_nets(name)))
        return self.ends[name]

    def kind(self, name):
        return "clock gate" if CLOCK_GATE.match(self.netlist.cells[name]) else "flop"


def common_end(side, name, end, unpaired):
    """A cone end in terms that both netlists share."""
    if end[0] != "state":
        return end
    if end[1] == name:
        return ("self", end[2])
    if end[1] in side.netlist.spares:
        return ("spare", end[2])
    if end[1] in side.key:
        return ("state", side.key[end[1]], end[2])
    return ("state", unpaired(side, end[1]), end[2])


def signature(side, name, unpaired):
    inputs, outputs = side.cone_ends(name)
    pins = tuple((pin, frozenset(Counter(common_end(side, name, end, unpaired) for end in ends.elements()).items()))
                 for pin, ends in inputs.items())
    loads = frozenset(Counter(common_end(side, name, end, unpaired) for end in outputs.elements()).items())
    return (side.kind(name), pins, loads)


def function(side, name, unpaired):
    def value_of(end):
        return random.Random(repr(common_end(side, name, end, unpaired))).getrandbits(PATTERN_BITS)

    return tuple((pin, side.cones.evaluate(net, value_of)) for pin, net in sorted(side.netlist.input_pins(name).items()))


def pair_up(routed, reference, describe):
    """Pair the unpaired elements whose description fits exactly one element of each netlist."""
    groups = defaultdict(lambda: ([], []))
    for index, side in enumerate((routed, reference)):
        for name in sorted(side.netlist.elements - set(side.key)):
            groups[describe(side, name)][index].append(name)
    paired = 0
    for routed_names, reference_names in groups.values():
        if len(routed_names) == 1 and len(reference_names) == 1:
            routed.key[routed_names[0]] = reference_names[0]
            reference.key[reference_names[0]] = reference_names[0]
            paired += 1
    return paired, groups


def match_elements(routed_netlist, reference_netlist, functions):
    """Routed flop and clock gate names mapped to the reference's, by register name and then by connections."""
    routed = Side(routed_netlist, functions)
    reference = Side(reference_netlist, functions)

    # REGISTER NAMES
    counts = [Counter(register_name(name) for name in side.netlist.elements) for side in (routed, reference)]
    by_register = {register_name(name): name for name in reference.netlist.elements}
    for name in routed.netlist.elements:
        register = register_name(name)
        if register and counts[0][register] == 1 and counts[1][register] == 1:
            routed.key[name] = by_register[register]
            reference.key[by_register[register]] = by_register[register]
    by_name = len(routed.key)

    # CONNECTIONS
    # An unpaired element is first told apart by the ends of its cones, with the other unpaired elements left
    # anonymous. Elements still alike are told apart by the function of their inputs, in which all unpaired elements
    # of one structural class take the same value, so that the result does not rest on a guess at the pairing.
    classes = {}

    def anonymous(side, name):
        return ("unpaired",)

    def structural_class(side, name):
        return ("class", classes.setdefault(signature(side, name, anonymous), len(classes)))

    def structure(side, name):
        return signature(side, name, anonymous)

    def structure_and_function(side, name):
        return signature(side, name, anonymous), function(side, name, structural_class)

    while True:
        paired, groups = pair_up(routed, reference, structure)
        if paired:
            continue
        if not groups:
            break
        classes.clear()
        paired, groups = pair_up(routed, reference, structure_and_function)
        if not paired:
            break

    problems = []
    for routed_names, reference_names in groups.values():
        kind = routed.kind(routed_names[0]) if routed_names else reference.kind(reference_names[0])
        if not reference_names:
            problems += [f"routed {kind} {name} has no image in the reference" for name in routed_names]
        elif not routed_names:
            problems += [f"reference {kind} {name} has no image in the routed netlist" for name in reference_names]
        else:
            problems.append(f"{kind}s {', '.join(routed_names)} of the routed netlist and {', '.join(reference_names)} "
                            f"of the reference cannot be told apart")
    by_connection = len(routed.key) - by_name
    return routed.key, by_name, by_connection, problems
