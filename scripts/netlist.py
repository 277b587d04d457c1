# Structural netlist and Liberty reader

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]

    def loads(self):
        """Map each net bit to the instance pins on it, as (instance, pin)."""
        table = {}
        for instance, pins in self.instances.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((instance, pin))
        return table


def tokens(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: unread text {text[position:match.start()][:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, line
    if position != len(text):
        raise NetlistError(f"{path}:{line}: unread text {text[position:][:40]!r}")


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    match = re.fullmatch(r"([0-9]*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        return ["'" + str(int(text) & 1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            return ["x"] * width
        value = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit in "z?" else "x") * size
            else:
                value += format(int(digit, 16), f"0{size}b")
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return ["'" + bit for bit in value]


class Reader:
    def __init__(self, text, path):
        self.stream = list(tokens(text, path))
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index < len(self.stream):
            return self.stream[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.stream):
            self.fail("unexpected end of file")
        kind, value, _ = self.stream[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.stream):
            self.fail("unexpected end of file")
        kind, value, _ = self.stream[self.index]
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def take_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if value is None:
            self.fail("unexpected end of file")
        if self.stream[self.index][0] == "number":
            return constant_bits(self.take())
        name = self.take_name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def module(self):
        self.take("module")
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word == "wire":
                self.take()
                span = self.take_range() if self.peek() == "[" else None
                while True:
                    name = self.take_name()
                    if span is not None:
                        module.ranges[name] = span
                    if word in DIRECTIONS:
                        module.directions[name] = word
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assignment of unequal widths")
                module.aliases += list(zip(target, source))
            else:
                self.instance(module)
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            self.fail(f"module {module.name} has ports without a direction: {missing[:5]}")
        return module

    def instance(self, module):
        master = self.take_name()
        name = self.take_name()
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[(pin, len(bits) - 1 - offset)] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = pins
        module.masters[name] = master


def read_netlist(path):
    """Read every module of a netlist file, keyed by name."""
    with open(path) as handle:
        text = handle.read()
    reader = Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def pin_name(pin):
    return pin if isinstance(pin, str) else f"{pin[0]}[{pin[1]}]"


def read_liberty_cells(paths):
    """Map each cell of the Liberty files to its pins, as {pin: (direction, function)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body_start = match.end()
            depth = 1
            position = body_start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_close < 0:
                    raise NetlistError(f"{path}: cell {match.group(1)} is not closed")
                if 0 <= next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[body_start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", rest)
                function = re.match(r"(?:(?!\bpin\s*\().)*?\bfunction\s*:\s*\"([^\"]*)\"", rest, re.S)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def repeater_polarity(pins):
    """For a single-input, single-output cell that passes or inverts its input,
    return (input, output, inverts); otherwise None."""
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (pins[outputs[0]][1] or "").replace(" ", "")
    source = inputs[0]
    if function in (source, f"({source})"):
        return source, outputs[0], False
    if function in (f"!{source}", f"(!{source})", f"!({source})", f"{source}'"):
        return source, outputs[0], True
    return None
