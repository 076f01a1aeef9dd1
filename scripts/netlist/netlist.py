import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<space>\s+)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        result.append(match.group(0))
    return result


def constant_bits(token):
    """The bits of a sized constant, MSB first, as '1'b0' style names."""
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in order
        self.directions = {}            # port bit -> direction
        self.ranges = {}                # vector name -> (msb, lsb)
        self.instances = []             # (cell, name, {pin: [bit nets, MSB first]})
        self.assigns = []               # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection expression, MSB first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.take()
            continue
        reader.take("module")
        module = Module(reader.take())
        modules[module.name] = module
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(token)
            reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
                reader.take()
                while reader.peek() in ("wire", "reg", "signed"):
                    reader.take()
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in DIRECTIONS:
                        for bit in module.bits(name):
                            module.directions[bit] = keyword
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(";")
                    break
            elif keyword == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = reader.take()
                if reader.peek() == "#":
                    raise ValueError(f"{path}: parameterised instance of {cell} is not a netlist")
                name = reader.take()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        reader.take("endmodule")
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


class Nets:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pins = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a port or constant name as the representative.
            if second.startswith("1'b") or second in self.module.directions:
                first, second = second, first
            self.parent[second] = first

    def connect(self, directions_of):
        """directions_of(cell) gives {pin: direction} or None for an unknown cell."""
        for cell, name, pins in self.module.instances:
            directions = directions_of(cell) or {}
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in directions else f"{pin}[{width - 1 - position}]"
                    net = self.find(net)
                    direction = directions.get(pin) or directions.get(pin_bit)
                    self.pins[(name, pin_bit)] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
