import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import ModelError, attribute, group_body, read_text, top_groups  # noqa: E402

UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


# LIBERTY EXPRESSIONS
def parse(text):
    """A Liberty boolean expression as nested tuples: ("pin", name), ("const", value), ("not", x), (op, x, y)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"can't read expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternative()
            if take() != ")":
                raise ModelError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ModelError(f"unexpected {token!r} in expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if peek() is not None:
        raise ModelError(f"trailing {peek()!r} in expression {text!r}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


def logic(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - logic(tree[1], values)
    left, right = logic(tree[1], values), logic(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def independent_duty(tree, duties):
    """Probability of an expression with every pin taken as independent, which is how OpenSTA weighs a state."""
    kind = tree[0]
    if kind == "pin":
        return duties[tree[1]]
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - independent_duty(tree[1], duties)
    left, right = independent_duty(tree[1], duties), independent_duty(tree[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + (1.0 - left) * right


# CELL MODELS
class Cell:
    def __init__(self, name, body, unit):
        self.name = name
        self.sequential = any(top_groups(body, kind) for kind in ("ff", "latch", "statetable"))
        self.inputs = []
        functions = {}
        for pin_name, pin_body in top_groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin_name)
            elif direction == "output":
                text = attribute(pin_body, "function")
                functions[pin_name] = parse(text) if text else None
            elif direction == "inout":
                raise ModelError(f"{name}: inout pin {pin_name}")
        self.conditions = []
        self.default = None
        for _, group in top_groups(body, "leakage_power"):
            value = attribute(group, "value")
            if value is None:
                raise ModelError(f"{name}: leakage_power without a value")
            when = attribute(group, "when")
            if when is None:
                self.default = (self.default or 0.0) + float(value) * unit
            else:
                self.conditions.append((parse(when), float(value) * unit))
        cell_leakage = attribute(body, "cell_leakage_power")
        if self.default is None and cell_leakage is not None:
            self.default = float(cell_leakage) * unit

        # An output whose function reads only input pins follows them. Flop and clock-gate outputs depend on
        # internal state, so they are states of their own.
        self.functions = {pin: tree for pin, tree in functions.items()
                          if tree is not None and pins_of(tree) <= set(self.inputs)}
        self.variables = self.inputs + [pin for pin in functions if pin not in self.functions]
        for tree, _ in self.conditions:
            unknown = pins_of(tree) - set(self.variables) - set(self.functions)
            if unknown:
                raise ModelError(f"{name}: leakage state reads unknown pins {' '.join(sorted(unknown))}")

        # Leakage of every state of the variables (bit k of the state is variable k), and which states no table
        # entry covers.
        self.values = []
        self.uncovered = []
        for state in range(1 << len(self.variables)):
            values = {pin: (state >> bit) & 1 for bit, pin in enumerate(self.variables)}
            for pin, tree in self.functions.items():
                values[pin] = logic(tree, values)
            matched = [value for tree, value in self.conditions if logic(tree, values)]
            self.values.append(sum(matched) if matched else self.default or 0.0)
            self.uncovered.append(not matched)

    def leakage(self, duties):
        """Leakage weighed by state, with the inputs and states independent and outputs following their function."""
        if not self.conditions:
            return self.default or 0.0, 0.0
        weights = [1.0]
        for pin in self.variables:
            duty = duties[pin]
            weights = [weight * (1.0 - duty) for weight in weights] + [weight * duty for weight in weights]
        total = sum(weight * value for weight, value in zip(weights, self.values))
        missing = sum(weight for weight, uncovered in zip(weights, self.uncovered) if uncovered)
        return total, missing

    def tool_leakage(self, duties):
        """The same tables weighed as OpenSTA does, with every pin, outputs included, taken as independent."""
        if not self.conditions:
            return self.default or 0.0
        return sum(value * independent_duty(tree, duties) for tree, value in self.conditions)


def read_cells(paths, wanted):
    """Leakage models of the wanted cells from a list of Liberty files."""
    cells = {}
    for path in paths:
        text = read_text(Path(path))
        unit = re.search(r"\bleakage_power_unit\s*:\s*\"?([0-9a-zA-Z]+)\"?\s*;", text)
        if not unit or unit.group(1) not in UNITS:
            raise ModelError(f"{path}: no leakage power unit that is understood")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, group_body(text, match.end() - 1), UNITS[unit.group(1)])
    return cells
