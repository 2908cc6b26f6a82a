"""Reader for the router's structural Verilog, connections kept bit by bit."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<other>.)
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(name):
    """An escaped name that is a legal simple name is the same net."""
    if name.startswith("\\") and SIMPLE_NAME.fullmatch(name[1:]):
        return name[1:]
    return name


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    if not rest:
        return [f"'{bit}" for bit in format(int(size), "032b")]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b") for digit in digits)
    bits = bits[-width:].rjust(width, "0")
    return [f"'{bit}" for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "other":
                raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
            if kind not in ("space", "comment"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return plain(value)

    def bounds(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                last = int(self.take()[1])
                self.take("]")
                return expand(name, (first, last))
            self.take("]")
            return [f"{name}[{first}]"]
        return expand(name, module.ranges.get(name))

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}:{line}: expected module, found {value!r}")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                bounds = self.bounds() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.direction[name] = value
                    if self.take()[1] == ";":
                        break
                continue
            if kind in ("name", "escaped") and value not in ("assign", "always", "initial", "reg", "supply0", "supply1"):
                module.instances.append(self.instance(module))
                continue
            # A statement that we skipped could hide a connection, so anything else stops the reader.
            raise NetlistError(f"{self.path}:{line}: statement {value!r} is not read")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{self.peek()[2]}: parameters on an instance of {cell} are not read")
        line = self.peek()[2]
        instance = Instance(cell, self.identifier(), line)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: {instance.name} connects a pin by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        return instance


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Reader(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules
