"""Cell functions from Liberty: combinational pin functions, flip-flops, clock gates and macro pins."""

import gzip
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.flop = None
        self.clock_gate = None
        self.is_macro = False

    @property
    def combinational(self):
        return self.flop is None and self.clock_gate is None and not self.is_macro

    def pin_bits(self, pin):
        if pin in self.buses:
            low, high = self.buses[pin]
            return [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
        return [pin]


class Flop:
    def __init__(self, state, clocked_on, next_state, clear=None, preset=None):
        self.state = state
        self.clocked_on = clocked_on
        self.next_state = next_state
        self.clear = clear
        self.preset = preset


class ClockGate:
    def __init__(self, clock, enable, test, output):
        self.clock = clock
        self.enable = enable
        self.test = test
        self.output = output


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def cell_blocks(text, wanted=None):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        depth = 0
        position = match.end() - 1
        # Cells hold no braces inside strings, so a plain count finds the end.
        for end in re.finditer(r"[{}]", text[position:]):
            depth += 1 if end.group() == "{" else -1
            if depth == 0:
                yield name, text[match.start():position + end.end()]
                break


GROUP = re.compile(r"^\s*(pin|bus|ff|latch|statetable|bus_type|type|timing|internal_power|[a-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def parse_cell(name, block, bus_types):
    cell = Cell(name)
    stack = []
    pin = None
    pin_attributes = {}
    ff = None

    def close_pin():
        direction = pin_attributes.get("direction")
        names = [pin]
        if pin_kind == "bus":
            bus_type = pin_attributes.get("bus_type")
            width = bus_types.get(bus_type)
            if width is None:
                raise ValueError(f"{name}: bus {pin} has unknown type {bus_type}")
            cell.buses[pin] = width
            names = cell.pin_bits(pin)
        for bit in names:
            if direction == "input":
                cell.inputs.append(bit)
            elif direction == "output":
                cell.outputs.append(bit)
                if "function" in pin_attributes:
                    cell.functions[bit] = pin_attributes["function"]
        if pin_attributes.get("clock") == "true" or "clock_gate_clock_pin" in pin_attributes:
            cell.clock_pins.add(pin)
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin_attributes.get(key) == "true":
                gate_pins[key] = pin

    gate_pins = {}
    pin_kind = None
    for line in block.splitlines():
        group = GROUP.match(line)
        if group:
            kind = group.group(1)
            arguments = group.group(2).replace('"', "").strip()
            if len(stack) == 1 and kind in ("pin", "bus"):
                pin = arguments
                pin_kind = kind
                pin_attributes = {}
            elif len(stack) == 1 and kind == "ff":
                ff = {"vars": [part.strip() for part in arguments.split(",")]}
            stack.append(kind)
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        if "}" in line and "{" not in line:
            closed = stack.pop()
            if len(stack) == 1 and closed in ("pin", "bus"):
                close_pin()
                pin = None
            elif len(stack) == 1 and closed == "ff":
                cell.flop = Flop(ff["vars"][0], ff.get("clocked_on"), ff.get("next_state"),
                                 ff.get("clear"), ff.get("preset"))
                ff = None
            continue
        if line.lstrip().startswith("cell"):
            stack.append("cell")
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute:
            continue
        key, value = attribute.group(1), attribute.group(2).strip('"').strip()
        if len(stack) == 1 and key == "clock_gating_integrated_cell":
            cell.clock_gate = value
        elif len(stack) == 2 and pin is not None and stack[-1] in ("pin", "bus"):
            pin_attributes[key] = value
        elif len(stack) == 3 and pin is not None and stack[-1] == "pin" and stack[-2] == "bus":
            pin_attributes.setdefault(key, value)
        elif len(stack) == 2 and ff is not None and stack[-1] == "ff":
            ff[key] = value

    if cell.clock_gate is not None:
        cell.clock_gate = ClockGate(gate_pins["clock_gate_clock_pin"], gate_pins["clock_gate_enable_pin"],
                                    gate_pins.get("clock_gate_test_pin"), gate_pins["clock_gate_out_pin"])
    return cell


def read_libraries(paths, wanted=None):
    """Cells by name from the given Liberty files; with wanted, only those cells."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        bus_types = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            body = match.group(2)
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            stop = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and stop:
                bus_types[match.group(1)] = (min(int(start.group(1)), int(stop.group(1))),
                                             max(int(start.group(1)), int(stop.group(1))))
        is_macro = "fakeram" in path or "fakeregfile" in path
        for name, block in cell_blocks(text, wanted):
            if name in cells:
                continue
            cell = parse_cell(name, block, bus_types)
            cell.is_macro = is_macro or (cell.combinational and not cell.functions and bool(cell.outputs))
            cells[name] = cell
    return cells


def library_subset(paths, names, destination):
    """Writes one Liberty file with only the named cells, under the header of the first file that holds one.
    The kit's files share their units and table templates, so one header serves them all."""
    header = None
    blocks = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        found = [(name, block) for name, block in cell_blocks(text, set(names)) if name not in blocks]
        if not found:
            continue
        if header is None:
            header = text[:re.search(r"^\s*cell\s*\(", text, re.M).start()]
        blocks.update(found)
    missing = sorted(set(names) - set(blocks))
    if missing:
        raise ValueError(f"no Liberty file holds {', '.join(missing)}")
    with open(destination, "w") as stream:
        stream.write(header)
        for name in sorted(blocks):
            stream.write(blocks[name] + "\n")
        stream.write("}\n")


# Boolean expressions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parses a Liberty function string into a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and match.group(3).strip():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                left = ("and", left, parse_unary())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                left = ("and", left, parse_unary())
            else:
                return left

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise ValueError(f"unexpected {token} in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


def to_python(tree, name_of):
    """Expression text over numpy words; constants become ZERO and ONES."""
    kind = tree[0]
    if kind == "var":
        return name_of(tree[1])
    if kind == "const":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"~({to_python(tree[1], name_of)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1], name_of)} {operator} {to_python(tree[2], name_of)})"


def to_verilog(tree, name_of):
    kind = tree[0]
    if kind == "var":
        return name_of(tree[1])
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({to_verilog(tree[1], name_of)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], name_of)} {operator} {to_verilog(tree[2], name_of)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right
