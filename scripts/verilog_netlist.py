# ----------------------------------------------------------------------
# verilog_netlist.py: reader of structural gate-level netlists
# ----------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "path", "offsets")

    def __init__(self, cell, name, path):
        self.cell = cell
        self.name = name
        self.path = path
        self.pins = {}
        self.offsets = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit nets of a whole declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            yield kind, value, match.start(), line
        line += value.count("\n")
        position = match.end()


def constant_bits(value):
    """Bits of a sized constant, most significant first, as '1'b0' style names."""
    size, rest = value.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead]
        return ("end", "", len(self.items), 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[3]}: '{expected}' expected, '{item[1]}' found")
        self.index += 1
        return item

    def identifier(self):
        kind, value, _offset, line = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value
        raise NetlistError(f"{self.path}:{line}: name expected, '{value}' found")

    def number(self):
        kind, value, _offset, line = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}:{line}: number expected, '{value}' found")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bit nets of one connection expression, most significant first."""
        kind, value, _offset, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _offset, _line = self.peek()
                if value in DECLARATIONS:
                    raise NetlistError(f"{self.path}: ANSI port lists are not read")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")

        while True:
            kind, value, offset, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                bus = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if bus:
                        module.ranges[name] = bus
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    separator = self.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"{self.path}:{line}: bad declaration")
                continue
            if value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}:{line}: assign of unequal widths")
                module.assigns += list(zip(target, source))
                continue
            if kind in ("name", "escaped"):
                self.instance(module)
                continue
            raise NetlistError(f"{self.path}:{line}: cannot read '{value}'")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.peek()[3]}: parameters on {cell} are not read")
        instance = Instance(cell, self.identifier(), self.path)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.pins[pin] = bits
            instance.offsets[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    """Modules of every file, by name; a name defined twice is an error."""
    modules = {}
    for path in paths:
        with open(path) as source:
            parser = Parser(source.read(), path)
        while parser.peek()[0] != "end":
            kind, value, _offset, line = parser.peek()
            if value != "module":
                raise NetlistError(f"{path}:{line}: 'module' expected, '{value}' found")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    return modules
