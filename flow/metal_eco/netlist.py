"""Flat structural Verilog as written by Yosys and OpenROAD: ports, cell instances and assigns, bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable Verilog at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise ValueError(f"unreadable Verilog at offset {position}")
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '0' or '1'."""
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise ValueError(f"constant {text} holds x or z")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width) if width else 32
    return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module. Nets are named by bit; '0' and '1' are the constants."""

    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.port_bits = []
        self.vectors = {}
        self.instances = {}
        self.aliases = []

    def port_direction(self, bit):
        base = bit.split("[")[0] if bit not in self.ports else bit
        return self.ports.get(bit, self.ports.get(base))

    def inputs(self):
        return [bit for bit in self.port_bits if self.port_direction(bit) == "input"]

    def outputs(self):
        return [bit for bit in self.port_bits if self.port_direction(bit) == "output"]

    def copy(self):
        other = Netlist(self.top)
        other.ports = dict(self.ports)
        other.port_bits = list(self.port_bits)
        other.vectors = dict(self.vectors)
        other.aliases = list(self.aliases)
        for name, instance in self.instances.items():
            twin = Instance(name, instance.cell)
            twin.pins = dict(instance.pins)
            other.instances[name] = twin
        return other


def read_verilog(path, cells, top=None):
    """Reads the module named top (or the only one) into a Netlist. cells gives bus pin widths of library cells."""
    with open(path) as stream:
        tokens = tokenize(stream.read())
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] == ("name", "module"):
            start = position
            while tokens[position] != ("name", "endmodule"):
                position += 1
            modules[tokens[start + 1][1]] = tokens[start:position]
        position += 1
    if top is None:
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules and no top given")
        top = next(iter(modules))
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    return parse_module(modules[top], cells, path)


def parse_module(tokens, cells, path):
    netlist = Netlist(tokens[1][1])
    position = 2
    # Header port list, ANSI or not
    header_directions = {}
    if tokens[position] == ("symbol", "("):
        depth = 0
        direction = None
        vector = None
        while True:
            kind, value = tokens[position]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            elif kind == "name" and value in ("input", "output", "inout"):
                direction = value
                vector = None
            elif kind == "name" and value in ("wire", "logic", "reg"):
                pass
            elif value == "[":
                high = int(tokens[position + 1][1])
                low = int(tokens[position + 3][1])
                vector = (high, low)
                position += 4
            elif kind == "name":
                netlist.ports.setdefault(value, None)
                if direction:
                    header_directions[value] = (direction, vector)
            position += 1
    if tokens[position] == ("symbol", ";"):
        position += 1
    for name, (direction, vector) in header_directions.items():
        declare_port(netlist, name, direction, vector)

    def expression(position):
        """Bits of one connection expression, most significant first."""
        kind, value = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                part, position = expression(position)
                bits.extend(part)
                if tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "constant":
            return constant_bits(value), position + 1
        if kind == "name":
            position += 1
            if tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    low = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
                return [f"{value}[{high}]"], position + 3
            if value in netlist.vectors:
                high, low = netlist.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
            return [value], position
        raise ValueError(f"{path}: unexpected {value!r} in a connection")

    while position < len(tokens):
        kind, value = tokens[position]
        if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            direction = value
            position += 1
            vector = None
            if tokens[position][1] == "[":
                vector = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                if tokens[position][0] == "name":
                    name = tokens[position][1]
                    if direction in ("input", "output", "inout"):
                        declare_port(netlist, name, direction, vector)
                    elif vector is not None:
                        netlist.vectors[name] = vector
                position += 1
            position += 1
        elif value == "assign":
            left, position = expression(position + 1)
            if tokens[position][1] != "=":
                raise ValueError(f"{path}: assign without '='")
            right, position = expression(position + 1)
            if len(left) != len(right):
                if len(right) > len(left):
                    right = right[-len(left):]
                else:
                    right = ["0"] * (len(left) - len(right)) + right
            netlist.aliases.extend(zip(left, right))
            position += 1
        elif kind == "name":
            cell_name = value
            position += 1
            if tokens[position][1] == "#":
                raise ValueError(f"{path}: parameterized instance of {cell_name}")
            instance = Instance(tokens[position][1], cell_name)
            position += 2
            if tokens[position - 1][1] != "(":
                raise ValueError(f"{path}: instance {instance.name} has no port list")
            cell = cells.get(cell_name)
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != ".":
                    raise ValueError(f"{path}: instance {instance.name} uses ordered ports")
                pin = tokens[position + 1][1]
                position += 2
                if tokens[position][1] == "[":
                    pin = f"{pin}[{tokens[position + 1][1]}]"
                    position += 3
                position += 1
                if tokens[position][1] == ")":
                    position += 1
                    continue
                bits, position = expression(position)
                position += 1
                if cell is not None and pin in cell.buses:
                    names = cell.pin_bits(pin)
                    if len(names) != len(bits):
                        raise ValueError(f"{path}: {instance.name}.{pin} has {len(bits)} bits, the cell {len(names)}")
                    for bit_pin, net in zip(names, bits):
                        instance.pins[bit_pin] = net
                elif len(bits) != 1:
                    raise ValueError(f"{path}: {instance.name}.{pin} has {len(bits)} bits")
                else:
                    instance.pins[pin] = bits[0]
            position += 2
            netlist.instances[instance.name] = instance
        else:
            raise ValueError(f"{path}: unexpected {value!r}")
    return netlist


def declare_port(netlist, name, direction, vector):
    netlist.ports[name] = direction
    if vector is None:
        if name not in netlist.port_bits:
            netlist.port_bits.append(name)
        return
    netlist.vectors[name] = vector
    high, low = vector
    step = -1 if high >= low else 1
    for bit in range(high, low + step, step):
        netlist.port_bits.append(f"{name}[{bit}]")
