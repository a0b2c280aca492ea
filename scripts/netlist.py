"""Structural Verilog and Liberty readers shared by the project's own netlist checks."""

import gzip
import re


class ParseError(Exception):
    pass


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            raise ParseError(f"module {self.name}: '{name}' is not declared")
        span = self.ranges[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None)
        return self.items[self.index]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ParseError("unexpected end of file")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise ParseError(f"expected '{expected}', found '{item[1]}' (token {self.index})")
        self.index += 1
        return item

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise ParseError(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise ParseError(f"expected an integer, found '{value}'")
        return int(value)


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    high = reader.integer()
    reader.take(":")
    low = reader.integer()
    reader.take("]")
    return (high, low)


def constant_bits(value):
    if value.isdigit():
        raise ParseError(f"unsized constant {value} in a connection")
    width, digits = value.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b.lower()}" for b in bits]


def read_expression(reader, module):
    """The bits of a connection or assign operand, most significant first."""
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        return constant_bits(value)
    name = reader.name()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.integer()
        if reader.peek()[1] == ":":
            reader.take(":")
            low = reader.integer()
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    # A bit of an escaped name such as \a[3] is a plain net of that name.
    if name in module.ranges:
        return module.bits(name)
    return [name]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens(handle.read()))
        while reader.peek()[0] is not None:
            word = reader.name()
            if word != "module":
                raise ParseError(f"{path}: '{word}' outside a module")
            module = read_module(reader)
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.name())
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            module.ports.append(reader.name())
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")
    while True:
        word = reader.name()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire"):
            span = read_range(reader)
            while True:
                name = reader.name()
                module.ranges[name] = span
                if word != "wire":
                    module.directions[name] = word
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
        elif word == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise ParseError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        else:
            master = word
            name = reader.name()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader, module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, pins))


class Flat:
    """Leaf instances of a hierarchy, with nets merged across ports and assigns."""

    def __init__(self, modules, top):
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.expand(modules, self.top, "")
        self.pins_of = {}
        for index, (master, name, pins) in enumerate(self.leaves):
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.pins_of.setdefault(self.find(net), []).append((index, pin, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        # constants stay roots, so that a net tied off reads as the constant
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def local(self, prefix, net):
        return net if net.startswith("1'b") else prefix + net

    def expand(self, modules, module, prefix):
        for left, right in module.assigns:
            self.join(self.local(prefix, left), self.local(prefix, right))
        for master, name, pins in module.instances:
            nets = {pin: [self.local(prefix, n) for n in bits] for pin, bits in pins.items()}
            if master in modules:
                child = modules[master]
                inner = f"{prefix}{name}/"
                for pin, bits in nets.items():
                    ports = [inner + b for b in child.bits(pin)]
                    if len(ports) != len(bits):
                        raise ParseError(f"{prefix}{name}: pin {pin} has {len(bits)} bits, "
                                         f"{master} has {len(ports)}")
                    for outer, port in zip(bits, ports):
                        self.join(outer, port)
                self.expand(modules, child, inner)
            else:
                self.leaves.append((master, prefix + name, nets))

    def net(self, name):
        return self.find(name)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.clock_pin = None
        self.gate_clock = None

    def inputs(self):
        return [p for p, d in self.directions.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.directions.items() if d == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell.state = {"names": (match.group(1), match.group(2))}
                continue
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not match:
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "direction" and pin:
                cell.directions[pin] = value
            elif key == "function" and pin:
                cell.functions[pin] = value
            elif key == "next_state" and cell.state is not None:
                cell.state["next_state"] = value
            elif key == "clocked_on" and cell.state is not None:
                cell.state["clocked_on"] = value
            elif key == "clock_gate_clock_pin" and value == "true" and pin:
                cell.gate_clock = pin
    return cells


def evaluate(expression, values):
    """Value of a Liberty function under the given pin values (0 or 1)."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|\S", expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            value = 1 - primary()
        elif item == "(":
            value = disjunction()
            if take() != ")":
                raise ParseError(f"unbalanced '{expression}'")
        elif item in ("0", "1"):
            value = int(item)
        elif re.match(r"[A-Za-z_]", item):
            if item not in values:
                raise ParseError(f"'{item}' of '{expression}' has no value")
            value = values[item]
        else:
            raise ParseError(f"cannot read '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = conjunction()
            value = value ^ other if operator == "^" else value | other
        return value

    result = disjunction()
    if peek() is not None:
        raise ParseError(f"cannot read '{expression}'")
    return result


def flavour_free(master):
    """The RVT name of a kit cell of any threshold flavour."""
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
