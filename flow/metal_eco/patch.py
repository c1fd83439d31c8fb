#!/usr/bin/env python3
"""Metal-only functional ECO: edits on the spare cells that turn the layout into the resynthesized netlist."""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import Cell, evaluate, library_subset, parse_function, read_libraries, to_verilog, variables  # noqa: E402
from netlist import Instance, read_verilog  # noqa: E402
from simulate import Model, RenamedModel, variable_names, vectors_for  # noqa: E402
import prove  # noqa: E402
import support  # noqa: E402
from resubstitute import Divisors, find as find_resubstitution  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_(\d+)_tie_(low|high)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class EcoError(Exception):
    pass


def log(text):
    print(text, flush=True)


# Inputs

def cell_types(path):
    with open(path) as stream:
        text = stream.read()
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M)) - KEYWORDS


def read_spares(path):
    spares = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"name", "master", "x_um", "y_um", "cluster"} - set(reader.fieldnames or [])
        if missing:
            raise EcoError(f"{path}: no column {', '.join(sorted(missing))}")
        for line, row in enumerate(reader, start=2):
            name = row["name"].strip()
            tie = TIE_NAME.match(name)
            spare = SPARE_NAME.match(name)
            if not tie and not spare:
                raise EcoError(f"{path}:{line}: {name} is no spare name")
            spares[name] = {
                "name": name,
                "master": row["master"].strip(),
                "x": float(row["x_um"]),
                "y": float(row["y_um"]),
                "cluster": row["cluster"].strip().zfill(2),
                "function": f"tie_{tie.group(2)}" if tie else spare.group(2),
            }
    if not spares:
        raise EcoError(f"{path}: no spares")
    return spares


def read_def(path):
    """Instance and port positions in um, with the die box."""
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    positions = {}
    place = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(1), re.M):
        found = place.search(entry.group(3))
        if found:
            name = entry.group(1).replace("\\", "")
            positions[name] = (int(found.group(1)) / units, int(found.group(2)) / units, entry.group(2))
    ports = {}
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if pins:
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", pins.group(1), re.M | re.S):
            found = place.search(entry.group(2))
            if found:
                ports[entry.group(1).replace("\\", "")] = (int(found.group(1)) / units, int(found.group(2)) / units)
    return positions, ports


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def odb_name(netlist, net):
    """odb keeps the brackets of an escaped Verilog name behind backslashes, those of a bus bit plain."""
    base = net.split("[")[0]
    if "[" in net and base in netlist.vectors and re.fullmatch(r"[^\[\]]+\[\d+\]", net):
        return net
    return net.replace("[", "\\[").replace("]", "\\]")


# Spare field

def add_spares(layout, spares, cells):
    """Models the spare field in the layout netlist when the netlist was written before the spares were inserted:
    every gate input on its cluster's tie-low, flops clocked from their domain's port, outputs open."""
    added = 0
    clusters = sorted({spare["cluster"] for spare in spares.values()})
    for cluster in clusters:
        low = f"spare_{cluster}_tie_low"
        high = f"spare_{cluster}_tie_high"
        if low not in layout.instances:
            instance = Instance(low, spares.get(low, {}).get("master", "TIELOx1_ASAP7_75t_L"))
            instance.pins["L"] = f"spare_{cluster}_low"
            layout.instances[low] = instance
            added += 1
        if high not in layout.instances:
            layout.instances[high] = Instance(high, spares.get(high, {}).get("master", "TIEHIx1_ASAP7_75t_L"))
            added += 1
    for name, spare in spares.items():
        if spare["function"].startswith("tie_") or name in layout.instances:
            continue
        cell = cells[spare["master"]]
        instance = Instance(name, spare["master"])
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                instance.pins[pin] = "ring_clk" if spare["function"].endswith("ring") else "clk"
            else:
                instance.pins[pin] = f"spare_{spare['cluster']}_low"
        layout.instances[name] = instance
        added += 1
    return added


def free_spares(model, spares):
    """Spares whose inputs all sit on a tie-low and whose outputs drive nothing."""
    free = []
    for name, spare in spares.items():
        if spare["function"].startswith("tie_"):
            continue
        instance = model.netlist.instances.get(name)
        if instance is None:
            raise EcoError(f"spare {name} is in the spare list but not in the layout netlist")
        cell = model.cells[instance.cell]
        if instance.cell != spare["master"]:
            raise EcoError(f"spare {name} is a {instance.cell} in the layout, a {spare['master']} in the spare list")
        tied = True
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            source = model.driver.get(instance.pins.get(pin))
            if source is None or source[0] != "cell" or not model.cells[model.netlist.instances[source[1]].cell].functions.get(source[2]) == "0":
                tied = False
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and model.loads.get(net):
                tied = False
        if tied:
            free.append(name)
    return free


# Comparison

def compare(reference, other, ignore=()):
    differing = []
    for key, value in reference.items():
        if key not in other:
            continue
        if not numpy.array_equal(value, other[key]):
            differing.append(key)
    only_reference = [key for key in reference if key not in other]
    only_other = [key for key in other if key not in reference and key[1] not in ignore]
    return differing, only_reference, only_other


def describe(key):
    kind = key[0]
    if kind == "next":
        return f"register {key[1]}"
    if kind in ("clear", "preset"):
        return f"{kind} of {key[1]}"
    if kind == "out":
        return f"output {key[1]}"
    if kind == "macro":
        return f"macro pin {key[1]}/{key[2]}"
    return f"clock enable of {key[1]}/{key[2]}"


def popcount(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


# Synthetic cells for data pins that must also hold their register

def synthetic_cells():
    cells = {}
    for name, inputs, function in (
        ("ECO_NOT", ["A"], "!A"),
        ("ECO_AND2", ["A", "B"], "A * B"),
        ("ECO_OR2", ["A", "B"], "A + B"),
        ("ECO_MUX2", ["S", "A", "B"], "(S * B) + (!S * A)"),
    ):
        cell = Cell(name)
        cell.inputs = inputs
        cell.outputs = ["Y"]
        cell.functions = {"Y": function}
        cells[name] = cell
    return cells


class Synthesizer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.count = 0

    def add(self, cell, **pins):
        self.count += 1
        name = f"eco_synthetic_{self.count}"
        instance = Instance(name, cell)
        instance.pins = dict(pins)
        instance.pins["Y"] = f"{name}_y"
        self.netlist.instances[name] = instance
        return instance.pins["Y"]


def data_polarity(model, name, values, words, constants=None):
    """+1 when the next state follows D, -1 when it is the complement of D, with the other inputs as simulated."""
    instance = model.netlist.instances[name]
    cell = model.cells[instance.cell]
    function, used = model.function(cell.name, cell.flop.next_state)
    zero = numpy.zeros(words, dtype=numpy.uint64)
    ones = ~zero
    pins = {}
    for pin in used:
        if constants is not None:
            pins[pin] = ones if constants.get(pin) else zero
        else:
            net = instance.pins.get(pin)
            pins[pin] = values.get(net, zero) if net is not None else zero
    pins["D"] = zero
    low = function(pins, zero, ones)
    pins["D"] = ones
    high = function(pins, zero, ones)
    if not low.any() and (~high).any() == 0:
        return 1
    if (~low).any() == 0 and not high.any():
        return -1
    raise EcoError(f"{name}: the next state of {instance.cell} is no function of D alone with the held inputs")


def enable_net(model, synthesizer, gates, values):
    """A net of the new netlist carrying the combined enable of a register's clock gates."""
    net = None
    for name in gates:
        instance = model.netlist.instances[name]
        gate = model.cells[instance.cell].clock_gate
        term = instance.pins[gate.enable]
        test = instance.pins.get(gate.test) if gate.test else None
        if test is not None and values.get(test) is not None and values[test].any():
            term = synthesizer.add("ECO_OR2", A=term, B=test)
        net = term if net is None else synthesizer.add("ECO_AND2", A=net, B=term)
    return net


def state_net(model, name):
    instance = model.netlist.instances[name]
    cell = model.cells[instance.cell]
    for pin in cell.outputs:
        if cell.functions.get(pin) == cell.flop.state and instance.pins.get(pin):
            return instance.pins[pin], 1
        if cell.functions.get(pin) == f"!{cell.flop.state}" and instance.pins.get(pin):
            return instance.pins[pin], -1
    raise EcoError(f"{name} has no output that carries its state")


# Mapping onto the spare functions

def write_patch_verilog(path, inputs, outputs, gates, instance_of, cells, leaf_expression):
    """The patch logic as assigns over the Liberty functions; leaf_expression adds the inputs as it meets them."""
    wires = []
    wire_of = {}
    for gate in gates:
        instance = instance_of(gate)
        for pin in cells[instance.cell].functions:
            net = instance.pins.get(pin)
            if net is not None:
                wire_of[net] = f"w{len(wire_of)}"
                wires.append(f"  wire {wire_of[net]};")

    def operand(net):
        return wire_of[net] if net in wire_of else leaf_expression(net)

    body = []
    for gate in gates:
        instance = instance_of(gate)
        cell = cells[instance.cell]
        for pin, expression in cell.functions.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            text = to_verilog(parse_function(expression), lambda variable: operand(instance.pins.get(variable, "0")))
            body.append(f"  assign {wire_of[net]} = {text};")
    for name, net in outputs:
        body.append(f"  assign {name} = {operand(net)};")
    ports = [name for name, _ in inputs] + [name for name, _ in outputs]
    lines = [f"module eco_patch ({', '.join(ports)});"]
    lines += [f"  input {name};" for name, _ in inputs]
    lines += [f"  output {name};" for name, _ in outputs]
    lines += wires + body + ["endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def map_patch(work, patch_path, liberty_paths, allowed, yosys):
    library = os.path.join(work, "spare_cells.lib")
    try:
        library_subset(liberty_paths, allowed, library)
    except ValueError as error:
        raise EcoError(str(error))
    mapped = os.path.join(work, "patch_mapped.v")
    script = os.path.join(work, "map_patch.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog {patch_path}\n")
        stream.write("synth -top eco_patch -flatten -noabc\n")
        stream.write(f"abc -liberty {library}\n")
        stream.write("opt_clean -purge\n")
        stream.write(f"write_verilog -noattr -noexpr -nohex -nodec {mapped}\n")
    result = subprocess.run([yosys, "-q", "-s", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise EcoError(f"yosys failed on the patch logic:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return mapped


# Spare assignment

class Places:
    """Cell and port positions from the DEF; nets sit at their drivers."""

    def __init__(self, positions, ports, sizes):
        self.positions = positions
        self.ports = ports
        self.sizes = sizes
        self.model = None

    def instance(self, name):
        if name not in self.positions:
            return None
        x, y, master = self.positions[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net(self, net):
        source = self.model.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return self.ports.get(source[1])
        return self.instance(source[1])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Eco:
    """What one run has found so far."""


def load(args):
    eco = Eco()
    eco.args = args
    eco.started = time.time()
    for path in [args.layout, args.base_synth, args.new_synth, args.spares, args.def_path] + args.lef + args.liberty:
        if not os.path.isfile(path):
            raise EcoError(f"missing input {path}")
    eco.held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"--hold {item}: give PORT=0 or PORT=1")
        eco.held[port] = int(value)
    eco.words = args.words
    eco.zero = numpy.zeros(eco.words, dtype=numpy.uint64)
    eco.ones = ~eco.zero

    eco.spares = read_spares(args.spares)
    wanted = {spare["master"] for spare in eco.spares.values()}
    for path in (args.layout, args.base_synth, args.new_synth):
        wanted |= cell_types(path)
    eco.cells = read_libraries(args.liberty, wanted)
    eco.cells.update(synthetic_cells())
    eco.layout = read_verilog(args.layout, eco.cells)
    physical = [name for name, instance in eco.layout.instances.items()
                if not instance.pins and instance.cell not in eco.cells]
    for name in physical:
        del eco.layout.instances[name]
    eco.base = read_verilog(args.base_synth, eco.cells)
    eco.new = read_verilog(args.new_synth, eco.cells)
    for label, netlist in (("layout", eco.layout), ("base", eco.base), ("new", eco.new)):
        unknown = sorted({instance.cell for instance in netlist.instances.values()} - set(eco.cells))
        if unknown:
            raise EcoError(f"{label} netlist: no Liberty model for {', '.join(unknown[:8])}")
    unknown = sorted({spare["master"] for spare in eco.spares.values()} - set(eco.cells))
    if unknown:
        raise EcoError(f"spare list: no Liberty model for {', '.join(unknown)}")
    log(f"Read {len(eco.layout.instances)} layout, {len(eco.base.instances)} base and {len(eco.new.instances)} new "
        f"instances and {len(eco.cells)} cell models ({time.time() - eco.started:.0f} s)")

    eco.mocked = add_spares(eco.layout, eco.spares, eco.cells)
    if eco.mocked:
        log(f"Spare field: {eco.mocked} spare and tie cells of the spare list are not in the layout netlist, "
            f"so they are modelled as inserted")
    eco.places = Places(*read_def(args.def_path), read_lef_sizes(args.lef))
    return eco


def simulate_all(eco):
    eco.models = {
        "layout": Model(eco.layout, eco.cells, eco.held),
        "base": Model(eco.base, eco.cells, eco.held),
        "new": Model(eco.new, eco.cells, eco.held),
    }
    names = set()
    for model in eco.models.values():
        names |= variable_names(model)
    eco.vectors = vectors_for(names, eco.words, eco.args.seed)
    eco.values = {}
    eco.points = {}
    for label, model in eco.models.items():
        model.vector_cache = eco.vectors
        eco.values[label] = model.simulate(eco.vectors, eco.words)
        eco.points[label] = model.compare_points(eco.values[label], eco.words)
    eco.places.model = eco.models["layout"]
    log(f"Simulated {eco.words * 64} random vectors over {len(names)} variables ({time.time() - eco.started:.0f} s)")


def find_changes(eco):
    spare_names = set(eco.spares)
    differing, only_base, _ = compare(eco.points["base"], eco.points["layout"], spare_names)
    if differing or only_base:
        examples = ", ".join(describe(key) for key in (differing + only_base)[:6])
        raise EcoError(f"the layout netlist differs from the base synthesis netlist at {len(differing)} points "
                       f"and lacks {len(only_base)}: {examples}")
    registers = sum(1 for key in eco.points["base"] if key[0] == "next")
    log(f"Layout matches the base synthesis netlist at {len(eco.points['base'])} points; "
        f"its {registers} registers are found by their synthesis instance names")

    eco.changed, _, _ = compare(eco.points["new"], eco.points["base"])
    eco.added = [key for key in eco.points["new"] if key not in eco.points["base"]]
    eco.removed = [key for key in eco.points["base"] if key not in eco.points["new"]]
    for key in eco.added:
        if key[0] != "next":
            raise EcoError(f"new {describe(key)}: only new registers can be added on spares")
    for key in eco.changed:
        if key[0] in ("clear", "preset", "macro_clock"):
            raise EcoError(f"{describe(key)} changed, which no data pin edit can follow")
    if not eco.changed and not eco.added:
        raise EcoError("the new netlist has the same function as the layout: nothing to patch")
    for key in sorted(eco.changed):
        log(f"Changed: {describe(key)}")
    for key in sorted(eco.added):
        log(f"New: {describe(key)}")
    for key in sorted(eco.removed):
        log(f"Not in the new netlist, left in place: {describe(key)}")


def spare_flop_polarity(eco):
    polarities = set()
    for master in {spare["master"] for spare in eco.spares.values()}:
        cell = eco.cells[master]
        if cell.flop is None:
            continue
        function, used = eco.models["layout"].function(master, cell.flop.next_state)
        pins = {pin: eco.zero for pin in used}
        pins["D"] = eco.zero
        low = function(pins, eco.zero, eco.ones)
        pins["D"] = eco.ones
        high = function(pins, eco.zero, eco.ones)
        polarities.add(-1 if (~low).any() == 0 and not high.any() else 1)
    if len(polarities) != 1:
        raise EcoError("the spare list holds no flop, or flops of both data polarities")
    return polarities.pop()


def build_targets(eco):
    """Each change as a layout pin to move and the new-netlist net that it must carry."""
    layout_model = eco.models["layout"]
    new_model = eco.models["new"]
    synthesizer = Synthesizer(eco.new)
    eco.targets = []
    eco.new_registers = {}
    spare_polarity = spare_flop_polarity(eco)
    for key in sorted(eco.changed) + sorted(eco.added):
        if key[0] == "next":
            name = key[1]
            root, inversion, gates = new_model.flop_clock(name)
            enable = new_model.enable(gates, eco.values["new"], eco.zero, eco.ones)
            polarity = data_polarity(new_model, name, eco.values["new"], eco.words)
            if key in eco.changed:
                layout_root, layout_inversion, layout_gates = layout_model.flop_clock(name)
                if (layout_root, layout_inversion) != (root, inversion):
                    raise EcoError(f"{name} moves from clock {layout_root} to {root}")
                layout_enable = layout_model.enable(layout_gates, eco.values["layout"], eco.zero, eco.ones)
                layout_polarity = data_polarity(layout_model, name, eco.values["layout"], eco.words)
                owner = name
            else:
                if inversion:
                    raise EcoError(f"new register {name} is clocked on the falling edge, and no spare flop is")
                layout_enable = eco.ones
                layout_polarity = spare_polarity
                owner = None
                eco.new_registers[name] = root
            if (enable & ~layout_enable).any():
                raise EcoError(f"{name}: its new clock enable is not covered by the layout's, so D alone cannot follow it")
            data = eco.new.instances[name].pins["D"]
            if polarity != layout_polarity:
                data = synthesizer.add("ECO_NOT", A=data)
            if not numpy.array_equal(enable, layout_enable):
                # The register must keep its state while its new enable is low, so D then takes the value
                # that reloads the present state.
                state, state_polarity = state_net(new_model, name)
                hold = state if state_polarity * layout_polarity == 1 else synthesizer.add("ECO_NOT", A=state)
                select = enable_net(new_model, synthesizer, gates, eco.values["new"])
                data = synthesizer.add("ECO_MUX2", S=select, A=hold, B=data)
            eco.targets.append({"key": key, "owner": owner, "pin": "D", "net": data})
        elif key[0] == "out":
            bit = key[1]
            net = layout_model.resolve(bit)
            source = layout_model.driver.get(net)
            if source is None or source[0] != "cell":
                raise EcoError(f"output {bit} has no driving cell in the layout")
            instance = eco.layout.instances[source[1]]
            tree = parse_function(eco.cells[instance.cell].functions.get(source[2], "0"))
            if tree[0] == "var":
                pin, data = tree[1], new_model.resolve(bit)
            elif tree[0] == "not" and tree[1][0] == "var":
                pin, data = tree[1][1], synthesizer.add("ECO_NOT", A=new_model.resolve(bit))
            else:
                raise EcoError(f"output {bit} is driven by {instance.cell}, not by a buffer or inverter whose input can move")
            eco.targets.append({"key": key, "owner": source[1], "pin": pin, "net": data})
        else:
            eco.targets.append({"key": key, "owner": key[1], "pin": key[2],
                                "net": eco.new.instances[key[1]].pins.get(key[2], "0")})
    if synthesizer.count:
        new_model = Model(eco.new, eco.cells, eco.held)
        new_model.vector_cache = eco.vectors
        eco.models["new"] = new_model
        eco.values["new"] = new_model.simulate(eco.vectors, eco.words)
    eco.synthetic = synthesizer.count


def layout_index(eco):
    spare_names = set(eco.spares)
    index = {}
    for net, value in eco.values["layout"].items():
        source = eco.models["layout"].driver.get(net)
        if net in ("0", "1") or source is None or (source[0] == "cell" and source[1] in spare_names):
            continue
        index.setdefault(value.tobytes(), []).append(net)
    return index


def toggles(eco, value):
    count = popcount(value)
    return min(count, eco.words * 64 - count)


def divisor_set(eco, seeds, limit=4000):
    """Layout nets in the fanin of the given nets, breadth first, and the outputs of the new registers."""
    layout_model = eco.models["layout"]
    spare_names = set(eco.spares)
    entries = []
    seen = set()
    signatures = set()
    queue = list(seeds)
    while queue and len(entries) < limit:
        net = queue.pop(0)
        if net in seen or net in ("0", "1"):
            continue
        seen.add(net)
        source = layout_model.driver.get(net)
        if source is None or (source[0] == "cell" and source[1] in spare_names):
            continue
        value = eco.values["layout"][net]
        if toggles(eco, value) >= eco.args.min_toggles and value.tobytes() not in signatures:
            signatures.add(value.tobytes())
            entries.append((("layout", net), value))
        if net in layout_model.free or source[0] != "cell":
            continue
        instance = eco.layout.instances[source[1]]
        cell = eco.cells[instance.cell]
        if cell.combinational:
            queue.extend(instance.pins.get(pin, "0") for pin in cell.inputs)
    for register in eco.new_registers:
        net, _ = state_net(eco.models["new"], register)
        entries.append((("new", net), eco.values["new"][net]))
    return Divisors(entries)


class Plan:
    """One way of building the patch: which new-netlist nets are leaves and which gates are built."""

    def __init__(self, label):
        self.label = label
        self.decided = {}
        self.gates = []
        self.instances = {}


def layout_leaf(eco, index, net, check_rare=True):
    """How a new-netlist net is had without new logic, or None."""
    new_model = eco.models["new"]
    if net in ("0", "1"):
        return ("const", int(net))
    source = new_model.free.get(net)
    if source is not None and source[0] == "const":
        return ("const", source[1])
    if source is not None and source[0] == "state" and source[1] in eco.new_registers:
        cell = eco.cells[eco.new.instances[source[1]].cell]
        return ("spare", source[1], cell.functions[source[2]] != cell.flop.state)
    driver = new_model.driver.get(net)
    if driver is None:
        return ("const", 0)
    if driver[0] == "cell":
        function = eco.cells[eco.new.instances[driver[1]].cell].functions.get(driver[2])
        if function in ("0", "1"):
            return ("const", int(function))
    value = eco.values["new"][net]
    # A net that is almost constant on these vectors could equal a layout net by chance, so it is rebuilt
    # from its inputs instead.
    if not check_rare or toggles(eco, value) >= eco.args.min_toggles or source is not None:
        for inverted, signature in ((False, value), (True, ~value)):
            hit = index.get(signature.tobytes())
            if hit:
                return ("layout", best_layout_net(eco, hit), inverted)
    if source is not None:
        raise EcoError(f"no layout net carries the free variable of {net} ({source})")
    return None


def best_layout_net(eco, candidates):
    """Of equal nets, one driven inside the block, nearest the changed pins."""
    layout_model = eco.models["layout"]

    def cost(net):
        point = eco.places.net(net)
        return (layout_model.driver[net][0] == "port", distance(point, eco.focus) if point else 1e9, net)

    return min(candidates, key=cost)


def structural_plan(eco, index, divisors, targets=None, plan=None):
    """Walks back from each target through the new netlist. A net stops the walk where a layout net equals it or its
    complement, or where one gate over the divisors gives it; otherwise its own gate joins the patch."""
    plan = plan or Plan("cone of the new netlist" + (" with resubstitution" if divisors else ""))
    new_model = eco.models["new"]
    for target in eco.targets if targets is None else targets:
        stack = [(target["net"], False)]
        while stack:
            net, expanded = stack.pop()
            if net in plan.decided:
                continue
            driver = new_model.driver.get(net)
            if expanded:
                plan.decided[net] = ("patch", driver[1])
                plan.gates.append(driver[1])
                continue
            found = layout_leaf(eco, index, net)
            if found is not None:
                plan.decided[net] = found
                continue
            value = eco.values["new"][net]
            if divisors and toggles(eco, value) >= eco.args.min_toggles:
                resubstitution = find_resubstitution(value, divisors)
                if resubstitution is not None:
                    function, literals = resubstitution
                    pins = ["A", "B", "C"][:len(literals)]
                    for pin, literal in zip(pins, literals):
                        if literal >= divisors.count:
                            function = re.sub(rf"\b{pin}\b", f"!{pin}", function)
                    add_gate(eco, plan, net, function, [divisors.source(literal)[0] for literal in literals])
                    continue
            instance = eco.new.instances[driver[1]]
            cell = eco.cells[instance.cell]
            if not cell.combinational:
                raise EcoError(f"the cone of {describe(target['key'])} reaches {driver[1]} ({instance.cell})")
            stack.append((net, True))
            for pin in cell.inputs:
                if instance.pins.get(pin, "0") not in plan.decided:
                    stack.append((instance.pins.get(pin, "0"), False))
    return plan


def add_gate(eco, plan, net, function, sources):
    """A gate of the plan that drives net from divisors; sources are ('layout', net) or ('new', state net)."""
    pins = [f"P{position}" for position in range(len(sources))]
    if len(sources) <= 3:
        for letter, pin in zip("ABC", pins):
            function = re.sub(rf"\b{letter}\b", pin, function)
    cell_name = f"ECO_GATE_{len(eco.cells)}"
    cell = Cell(cell_name)
    cell.inputs = pins
    cell.outputs = ["Y"]
    cell.functions = {"Y": function}
    eco.cells[cell_name] = cell
    instance = Instance(f"eco_gate_{len(plan.instances) + 1}", cell_name)
    for pin, source in zip(pins, sources):
        if source[0] == "layout":
            pseudo = f"eco_divisor:{source[1]}"
            plan.decided[pseudo] = ("layout", source[1], False)
            instance.pins[pin] = pseudo
        else:
            instance.pins[pin] = source[1]
            if source[1] not in plan.decided:
                plan.decided[source[1]] = layout_leaf(eco, {}, source[1])
    instance.pins["Y"] = net
    plan.instances[instance.name] = instance
    plan.decided[net] = ("patch", instance.name)
    plan.gates.append(instance.name)


def window(eco, net):
    """Layout nets that depend on nothing outside the free variables of net's cone, best placed first, with the
    outputs of new registers in that cone. Rare nets stay in, since the covers built on them are proved."""
    layout_model = eco.models["layout"]
    new_model = eco.models["new"]
    variables_in = prove.free_variables(new_model, ("var", net))
    inside = set()
    for free_net, source in layout_model.free.items():
        name = source[1] if source[0] == "var" else f"state:{source[1]}" if source[0] == "state" else None
        if name in variables_in:
            inside.add(free_net)
    spare_names = set(eco.spares)
    for name in layout_model.order:
        if name in spare_names:
            continue
        instance = eco.layout.instances[name]
        cell = eco.cells[instance.cell]
        if cell.inputs and all(instance.pins.get(pin, "0") in inside for pin in cell.inputs):
            inside.update(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
    ordered = sorted(inside, key=lambda layout_net: (
        layout_model.driver[layout_net][0] == "port",
        distance(eco.places.net(layout_net) or (1e9, 1e9), eco.focus), layout_net))
    entries = [(("layout", layout_net), eco.values["layout"][layout_net]) for layout_net in ordered]
    for register in eco.new_registers:
        if f"state:{register}" in variables_in:
            state, _ = state_net(new_model, register)
            entries.append((("new", state), eco.values["new"][state]))
    return entries


def fresh_values(eco, seed, around=None):
    """Values of every layout and new-netlist net on other random vectors. Around a counterexample, each vector is
    the counterexample with about one variable in sixteen flipped, so the rare case that it found is seen often."""
    names = variable_names(eco.models["layout"]) | variable_names(eco.models["new"])
    vectors = vectors_for(names, eco.words, seed)
    if around:
        generator = numpy.random.default_rng(seed)
        for name, value in around.items():
            if name in vectors:
                flips = generator.integers(0, 2 ** 64, size=(4, eco.words), dtype=numpy.uint64)
                base = ~numpy.zeros(eco.words, dtype=numpy.uint64) if value else numpy.zeros(eco.words, dtype=numpy.uint64)
                vectors[name] = base ^ (flips[0] & flips[1] & flips[2] & flips[3])
    result = {}
    for label in ("layout", "new"):
        eco.models[label].vector_cache = vectors
        result[label] = eco.models[label].simulate(vectors, eco.words)
        eco.models[label].vector_cache = eco.vectors
    return result


def support_plan(eco, index, rounds=10):
    """Each target as a two-level function of at most nine window nets. Minterms never simulated are don't-cares,
    so each cover is tried on fresh vectors and then proved; a failure adds those vectors, or vectors around ABC's
    counterexample, to the ones that the support is chosen on, and the search runs again."""
    plan = Plan("support in the layout")
    plan.unsolved = []
    work = os.path.join(eco.args.out, "work")
    seed = eco.args.seed + 1000
    for target in eco.targets:
        net = target["net"]
        found = layout_leaf(eco, index, net)
        if found is not None:
            plan.decided[net] = found
            continue
        entries = window(eco, net)
        if not entries:
            plan.unsolved.append(target)
            continue

        def row(source, values):
            return values["layout" if source[0] == "layout" else "new"][source[1]]

        rows = [support.bits(value) for _, value in entries]
        value = support.bits(eco.values["new"][net])
        chosen = None
        for round_number in range(rounds):
            chosen = support.select(value, rows, 9, 20, previous=chosen)
            if eco.args.verbose:
                log(f"  round {round_number + 1}: {len(value)} vectors, support "
                    f"{[entries[position][0][1] for position in chosen] if chosen is not None else None}")
            if chosen is None:
                log(f"Support: no nine of the {len(entries)} window nets give {describe(target['key'])}")
                break
            on, off = support.truth_table(value, [rows[position] for position in chosen])
            cover = support.minimize(on, off, len(chosen))
            cover, chosen = prefer_true_literals(cover, chosen, entries, rows)
            function = support.sop(cover, [f"P{position}" for position in range(len(chosen))])
            sources = [entries[position][0] for position in chosen]
            seed += 1
            fresh = fresh_values(eco, seed)
            fresh_rows = [support.bits(row(source, fresh)) for source in sources]
            if numpy.array_equal(support.evaluate(cover, fresh_rows), support.bits(fresh["new"][net])):
                proved, counterexample, _ = prove.compare_trees(
                    eco.models["layout"], eco.models["new"], [(cover_tree(eco, function, sources), ("var", net))],
                    work, eco.args.abc, "support")
                if proved:
                    break
                if counterexample:
                    fresh = fresh_values(eco, seed + 500, counterexample)
            rows = [numpy.concatenate([old, support.bits(row(source, fresh))]) for old, (source, _) in zip(rows, entries)]
            value = numpy.concatenate([value, support.bits(fresh["new"][net])])
        else:
            log(f"Support: no proved cover of {describe(target['key'])} after {rounds} rounds")
            chosen = None
        if chosen is None:
            plan.unsolved.append(target)
            continue
        add_gate(eco, plan, net, function, sources)
        log(f"Support: {describe(target['key'])} is {function} over "
            f"{', '.join(source[1] for source in sources)} ({len(entries)} window nets, {len(value)} vectors, "
            f"{round_number + 1} rounds)")
    return plan


def prefer_true_literals(cover, chosen, entries, rows):
    """A layout net read only in complement is swapped for a window net whose vectors are its complement, if there
    is one, which saves an inverter. The swap is proved with the rest of the cover."""
    width = len(chosen)
    chosen = list(chosen)
    by_row = {numpy.packbits(row).tobytes(): position for position, row in enumerate(rows)
              if entries[position][0][0] == "layout"}
    for place, position in enumerate(chosen):
        flag = 1 << (width - 1 - place)
        used = [cube for cube in cover if cube[0] & flag]
        if entries[position][0][0] != "layout" or not used or any(cube[1] & flag for cube in used):
            continue
        complement = by_row.get(numpy.packbits(~rows[position]).tobytes())
        if complement is not None and complement not in chosen:
            chosen[place] = complement
            cover = [(mask, value ^ flag) if mask & flag else (mask, value) for mask, value in cover]
    return cover, chosen


def cover_tree(eco, function, sources):
    """The cover as an expression over layout nets, with new registers as their state variables."""
    names = {}
    for position, source in enumerate(sources):
        if source[0] == "layout":
            names[f"P{position}"] = source[1]
        else:
            register = eco.models["new"].free[source[1]][1]
            cell = eco.cells[eco.new.instances[register].cell]
            names[f"P{position}"] = f"state:{register}"
            if cell.functions[eco.models["new"].free[source[1]][2]] != cell.flop.state:
                raise EcoError(f"{register}: its output is the complement of its state, which the cover cannot read")
    return prove.rename(parse_function(function), lambda pin: names[pin])


def find_plans(eco):
    index = layout_index(eco)
    owners = [eco.places.instance(target["owner"]) for target in eco.targets if target["owner"]]
    eco.focus = mean(owners) or (0.0, 0.0)

    plain = structural_plan(eco, index, None)
    seeds = [source[1] for source in plain.decided.values() if source[0] == "layout"]
    for target in eco.targets:
        if target["owner"]:
            seeds.insert(0, eco.layout.instances[target["owner"]].pins.get(target["pin"], "0"))
    divisors = divisor_set(eco, seeds)
    plans = [plain, structural_plan(eco, index, divisors)]
    if not eco.args.no_support:
        started = time.time()
        found = support_plan(eco, index)
        if len(found.unsolved) < len(eco.targets):
            if found.unsolved:
                found.label += f", with the new netlist's cone for {len(found.unsolved)} of the {len(eco.targets)} changes"
                structural_plan(eco, index, divisors, found.unsolved, found)
            plans.append(found)
        log(f"Support search: {time.time() - started:.1f} s")
    return plans


def map_plan(eco, plan, number):
    """Maps a plan onto the free spare functions with Yosys and ABC."""
    plan.inputs = []
    plan.input_names = {}

    def leaf_expression(net):
        source = plan.decided.get(net, ("const", 0))
        if source[0] == "const":
            return "1'b1" if source[1] else "1'b0"
        key = (source[0], source[1])
        if key not in plan.input_names:
            plan.input_names[key] = f"i{len(plan.input_names)}"
            plan.inputs.append((plan.input_names[key], key))
        return f"~{plan.input_names[key]}" if source[2] else plan.input_names[key]

    plan.outputs = []
    plan.output_of = {}
    for target in eco.targets:
        if target["net"] not in plan.output_of:
            plan.output_of[target["net"]] = f"o{len(plan.output_of)}"
            plan.outputs.append((plan.output_of[target["net"]], target["net"]))
    work = os.path.join(eco.args.out, "work", f"plan_{number}")
    os.makedirs(work, exist_ok=True)
    plan.work = work
    patch_path = os.path.join(work, "patch.v")
    write_patch_verilog(patch_path, plan.inputs, plan.outputs, plan.gates,
                        lambda gate: plan.instances.get(gate) or eco.new.instances[gate], eco.cells, leaf_expression)

    available = Counter(eco.spares[name]["master"] for name in eco.free)
    allowed = sorted({eco.spares[name]["master"] for name in eco.free if eco.cells[eco.spares[name]["master"]].combinational})
    while True:
        mapped_path = map_patch(work, patch_path, eco.args.liberty, allowed, eco.args.yosys)
        plan.mapped = read_verilog(mapped_path, eco.cells, "eco_patch")
        plan.needed = Counter(instance.cell for instance in plan.mapped.instances.values())
        short = sorted(master for master, count in plan.needed.items() if count > available[master])
        if not short:
            break
        if len(allowed) - len(short) < 3:
            raise EcoError(f"too few free spares: the patch needs {dict(plan.needed)}, free are {dict(available)}")
        log(f"Too few free {', '.join(short)} spares; mapping again without them")
        allowed = [master for master in allowed if master not in short]
    plan.cuts = {net: source for net, source in plan.decided.items() if source[0] == "layout"}
    alias = dict(plan.mapped.aliases)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    plan.resolve_mapped = resolve
    plan.size = sum(plan.needed.values())
    log(f"Plan {number} ({plan.label}): {len(plan.gates)} cells before mapping, {plan.size} spare gates "
        f"({', '.join(f'{count} {master}' for master, count in sorted(plan.needed.items()))})")


def adopt(eco, plan):
    for name in ("inputs", "input_names", "outputs", "output_of", "mapped", "resolve_mapped", "needed", "cuts",
                 "decided", "label"):
        setattr(eco, name, getattr(plan, name))
    eco.plan = plan


def assign_spares(eco):
    """Places each patch cell at the mean of what it connects to, then takes the nearest free spare of its master."""
    layout_model = eco.models["layout"]
    resolve = eco.resolve_mapped
    members = defaultdict(list)
    fixed = defaultdict(list)
    nodes = {}
    for name, instance in eco.mapped.instances.items():
        nodes[name] = [resolve(net) for net in instance.pins.values()]
        for net in nodes[name]:
            members[net].append(name)
    for input_name, key in eco.inputs:
        if key[0] == "layout":
            fixed[input_name].append(eco.places.net(key[1]))
        else:
            members[input_name].append(("flop", key[1]))
    for register in eco.new_registers:
        nodes[("flop", register)] = [name for name, key in eco.inputs if key == ("spare", register)]
    for target in eco.targets:
        net = resolve(eco.output_of[target["net"]])
        if target["owner"]:
            fixed[net].append(eco.places.instance(target["owner"]))
        else:
            members[net].append(("flop", target["key"][1]))
            nodes[("flop", target["key"][1])].append(net)

    position = {node: eco.focus for node in nodes}

    def wanted(node):
        points = []
        for net in nodes[node]:
            points += fixed.get(net, [])
            points += [position[other] for other in members.get(net, []) if other != node]
        return mean(points) or eco.focus

    for _ in range(5):
        for node in nodes:
            if node not in eco.spares:
                position[node] = wanted(node)

    eco.flop_of = {}
    eco.assignment = {}
    taken = set()

    def nearest(candidates, point):
        open_spares = [name for name in candidates if name not in taken]
        if not open_spares:
            return None
        return min(open_spares, key=lambda name: (distance((eco.spares[name]["x"], eco.spares[name]["y"]), point), name))

    flops = [node for node in nodes if isinstance(node, tuple)]
    gates = sorted((node for node in nodes if not isinstance(node, tuple)),
                   key=lambda node: (-sum(len(fixed.get(net, [])) for net in nodes[node]), node))
    for node in flops + gates:
        if isinstance(node, tuple):
            root = eco.new_registers[node[1]]
            candidates = [name for name in eco.free if eco.cells[eco.spares[name]["master"]].flop is not None
                          and layout_model.flop_clock(name)[:2] == (root, 0)]
            what = f"spare flop on {root} for {node[1]}"
        else:
            candidates = [name for name in eco.free if eco.spares[name]["master"] == eco.mapped.instances[node].cell]
            what = f"{eco.mapped.instances[node].cell} spare"
        choice = nearest(candidates, wanted(node))
        if choice is None:
            raise EcoError(f"no free {what}")
        taken.add(choice)
        if isinstance(node, tuple):
            eco.flop_of[node[1]] = choice
        else:
            eco.assignment[node] = choice
        position[node] = (eco.spares[choice]["x"], eco.spares[choice]["y"])
    eco.position = position


def build_edits(eco):
    """Pin edits as (instance, pin, net), with the nets to create."""
    layout_model = eco.models["layout"]
    input_key = {name: key for name, key in eco.inputs}
    new_nets = {}
    eco.edits = []
    eco.created = []
    tie_high = {}
    clusters = defaultdict(list)
    for spare in eco.spares.values():
        clusters[spare["cluster"]].append((spare["x"], spare["y"]))

    def create(name):
        if name not in eco.created:
            eco.created.append(name)
        return name

    def cluster_near(point):
        return min(clusters, key=lambda cluster: (distance(mean(clusters[cluster]), point), cluster))

    def layout_net(mapped_net, point):
        mapped_net = eco.resolve_mapped(mapped_net)
        if mapped_net in ("0", "1"):
            cluster = cluster_near(point)
            if mapped_net == "0":
                return eco.layout.instances[f"spare_{cluster}_tie_low"].pins["L"]
            if cluster not in tie_high:
                tie = f"spare_{cluster}_tie_high"
                net = eco.layout.instances[tie].pins.get("H")
                if net is None:
                    net = create(f"{eco.args.tag}_high_{cluster}")
                    eco.edits.append((tie, "H", net))
                tie_high[cluster] = net
            return tie_high[cluster]
        key = input_key.get(mapped_net)
        if key is not None and key[0] == "layout":
            return key[1]
        if key is not None:
            flop = eco.flop_of[key[1]]
            name = f"{eco.args.tag}_{key[1]}_q".replace(".", "_").replace("[", "_").replace("]", "")
            if name not in eco.created:
                create(name)
                eco.edits.append((flop, "QN", name))
            return name
        if mapped_net not in new_nets:
            new_nets[mapped_net] = create(f"{eco.args.tag}_{len(new_nets) + 1}")
        return new_nets[mapped_net]

    for name, instance in eco.mapped.instances.items():
        spare = eco.assignment[name]
        point = (eco.spares[spare]["x"], eco.spares[spare]["y"])
        cell = eco.cells[instance.cell]
        for pin in cell.inputs + cell.outputs:
            if pin in instance.pins:
                eco.edits.append((spare, pin, layout_net(instance.pins[pin], point)))
    for target in eco.targets:
        owner = target["owner"] or eco.flop_of[target["key"][1]]
        point = eco.places.instance(owner)
        if point is None:
            point = (eco.spares[owner]["x"], eco.spares[owner]["y"]) if owner in eco.spares else eco.focus
        eco.edits.append((owner, target["pin"], layout_net(eco.output_of[target["net"]], point)))

    if eco.args.fault == "swap-inputs":
        log(f"Fault: the nets of {spoil(eco.edits, eco.mapped, eco.assignment, eco.cells)} are swapped on purpose")

    eco.old_nets = {}
    for owner, pin, net in eco.edits:
        eco.old_nets.setdefault((owner, pin), eco.layout.instances[owner].pins.get(pin))
    eco.changed_nets = []
    for owner, pin, net in eco.edits:
        for name in (eco.old_nets[(owner, pin)], net):
            if name is not None and name not in ("0", "1") and name not in eco.changed_nets:
                eco.changed_nets.append(name)


def self_check(eco):
    """Simulates the edited layout against the new netlist with fresh vectors, then proves the changed points."""
    edited = eco.layout.copy()
    for owner, pin, net in eco.edits:
        edited.instances[owner].pins[pin] = net
    rename = {flop: register for register, flop in eco.flop_of.items()}
    edited_model = RenamedModel(edited, eco.cells, eco.held, rename)
    reference_model = Model(read_verilog(eco.args.new_synth, eco.cells), eco.cells, eco.held)
    names = variable_names(edited_model) | variable_names(reference_model)
    vectors = vectors_for(names, eco.words, eco.args.seed + 7919)
    edited_model.vector_cache = vectors
    reference_model.vector_cache = vectors
    edited_points = edited_model.compare_points(edited_model.simulate(vectors, eco.words), eco.words)
    reference_points = reference_model.compare_points(reference_model.simulate(vectors, eco.words), eco.words)
    unused = {name for name in eco.spares if name not in rename}
    differing, lacking, _ = compare(reference_points, edited_points, unused)
    if differing or lacking:
        examples = ", ".join(describe(key) for key in (differing + lacking)[:6])
        raise EcoError(f"self-check failed: the edited layout differs from the new netlist at {len(differing)} "
                       f"points and lacks {len(lacking)}: {examples}")
    eco.checked_points = len(reference_points)
    log(f"Self-check: the edited layout matches the new netlist at all {eco.checked_points} points "
        f"on {eco.words * 64} fresh random vectors")

    keys = [target["key"] for target in eco.targets]
    started = time.time()
    proved, why = prove.equivalent(edited_model, reference_model, keys, eco.plan.work, eco.args.abc)
    if not proved:
        raise EcoError(f"self-check failed: ABC does not prove the changed points equal: {why}")
    log(f"Proof: ABC's cec proves the {len(keys)} changed points equal ({time.time() - started:.1f} s)")
    eco.reference_model = reference_model


def write_outputs(eco):
    args = eco.args
    paths = eco.output_paths
    write_tcl(paths["edits"], args, eco.edits, eco.created, eco.old_nets, eco.layout, eco.spares)
    with open(paths["nets"], "w") as stream:
        stream.write(f"# Nets whose connections change in {os.path.basename(paths['edits'])}, by odb name\n")
        for net in eco.changed_nets:
            stream.write(odb_name(eco.layout, net) + "\n")

    base_model = eco.models["base"]
    new_model = eco.reference_model
    lines = [f"Metal-only ECO {args.tag}", ""]
    lines.append(f"Layout netlist    {args.layout}")
    lines.append(f"Base synthesis    {args.base_synth}")
    lines.append(f"New synthesis     {args.new_synth}")
    note = f" ({eco.mocked} spare and tie cells modelled, as the layout netlist has none)" if eco.mocked else ""
    lines.append(f"Spare list        {args.spares}{note}")
    lines.append(f"Patch built from  {eco.label}")
    lines += ["", "Changed points, with the cells of their combinational cones in the base and new synthesis netlists"]
    lines.append(f"  {'point':58s} {'base':>5s} {'new':>5s}  pin moved")
    for target in eco.targets:
        key = target["key"]
        base_cone = len(base_model.cone(cone_roots(base_model, key))) if key in eco.points["base"] else "-"
        new_cone = len(new_model.cone(cone_roots(new_model, key)))
        owner = target["owner"] or eco.flop_of[key[1]]
        lines.append(f"  {describe(key):58s} {base_cone!s:>5s} {new_cone!s:>5s}  {owner}/{target['pin']}")
    for key in sorted(eco.removed):
        lines.append(f"  {describe(key)} is not in the new netlist and stays in place")

    lines += ["", "Spares used"]
    used = Counter()
    for register, flop in sorted(eco.flop_of.items()):
        spare = eco.spares[flop]
        lines.append(f"  {flop:26s} {spare['master']:20s} holds {register}")
        used[(spare["function"], spare["cluster"])] += 1
    for spare_name in sorted(eco.assignment.values()):
        spare = eco.spares[spare_name]
        lines.append(f"  {spare_name:26s} {spare['master']:20s}")
        used[(spare["function"], spare["cluster"])] += 1
    lines += ["", "  function     cluster  used"]
    for (function, cluster), count in sorted(used.items()):
        lines.append(f"  {function:12s} {cluster:>7s}  {count:4d}")

    lines += ["", "Cut points reused (new-netlist net, layout net, polarity)"]
    for net, source in sorted(eco.cuts.items()):
        if ("layout", source[1]) in eco.input_names:
            lines.append(f"  {net:44s} {source[1]:40s} {'inverted' if source[2] else 'same'}")
    lines += ["", f"Nets created ({len(eco.created)})"]
    lines += [f"  {net}" for net in eco.created]
    lines += ["", f"Nets changed besides those ({len(eco.changed_nets) - len(eco.created)})"]
    lines += [f"  {net}" for net in eco.changed_nets if net not in eco.created]
    lines += ["", f"Edits: {len(eco.edits)} pin connections; no cell is created, removed, moved or resized."]
    lines.append(f"Self-check: {eco.checked_points} points equal on {eco.words * 64} fresh random vectors, "
                 f"and ABC proves the {len(eco.targets)} changed points.")
    lines.append(f"Run time: {time.time() - eco.started:.0f} s")
    with open(paths["report"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    log("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout netlist written from the routed database")
    parser.add_argument("--base-synth", required=True, help="synthesis netlist that the layout was built from")
    parser.add_argument("--new-synth", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--spares", required=True, help="CSV of the spare cells: name, master, x_um, y_um, cluster")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for cell positions")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for cell sizes (repeatable)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--out", required=True, help="folder for the edits, the net list and the report")
    parser.add_argument("--tag", default="eco", help="name of the change, used for the files and new nets")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held in functional mode, PORT=0|1")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random vectors per simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-toggles", type=int, default=16,
                        help="fewest ones and fewest zeros that a net needs before it is matched by its signature")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--verbose", action="store_true", help="log each round of the support search")
    parser.add_argument("--no-support", action="store_true", help="build the patch from the new netlist's cones only")
    parser.add_argument("--fault", choices=["swap-inputs"], help="spoil the edits, to see the self-check fail")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(os.path.join(args.out, "work"), exist_ok=True)
    output_paths = {kind: os.path.join(args.out, f"{args.tag}_{suffix}")
                    for kind, suffix in (("edits", "edits.tcl"), ("nets", "nets.txt"), ("report", "report.txt"))}
    for path in output_paths.values():
        if os.path.exists(path):
            os.remove(path)
    eco = load(args)
    eco.output_paths = output_paths
    simulate_all(eco)
    find_changes(eco)
    build_targets(eco)
    eco.free = free_spares(eco.models["layout"], eco.spares)
    plans = find_plans(eco)
    for number, plan in enumerate(plans, start=1):
        map_plan(eco, plan, number)

    # Smallest plan first; a plan that fails its check gives way to the next, unless the failure was asked for.
    order = sorted(plans, key=lambda plan: (plan.size, plans.index(plan)))
    for position, plan in enumerate(order):
        adopt(eco, plan)
        try:
            assign_spares(eco)
            build_edits(eco)
            self_check(eco)
            break
        except EcoError as error:
            if args.fault or position == len(order) - 1:
                raise
            log(f"Plan {plans.index(plan) + 1} fails its check, so the next is tried: {error}")
    write_outputs(eco)


def cone_roots(model, key):
    instance = model.netlist.instances[key[1]]
    roots = [instance.pins.get("D")]
    root, inversion, gates = model.flop_clock(key[1])
    for gate in gates:
        gate_instance = model.netlist.instances[gate]
        roots.append(gate_instance.pins.get(model.cells[gate_instance.cell].clock_gate.enable))
    return roots


def spoil(edits, mapped, assignment, cells):
    """Swaps the nets of two input pins on the first spare where that changes the function."""
    for name, instance in mapped.instances.items():
        cell = cells[instance.cell]
        tree = parse_function(cell.functions[cell.outputs[0]])
        pins = sorted(variables(tree))
        for first in range(len(pins)):
            for second in range(first + 1, len(pins)):
                a, b = pins[first], pins[second]
                if instance.pins.get(a) == instance.pins.get(b):
                    continue
                for row in range(2 ** len(pins)):
                    values = {pin: (row >> bit) & 1 for bit, pin in enumerate(pins)}
                    swapped = dict(values)
                    swapped[a], swapped[b] = values[b], values[a]
                    if evaluate(tree, values) != evaluate(tree, swapped):
                        spare = assignment[name]
                        positions = [index for index, edit in enumerate(edits) if edit[0] == spare and edit[1] in (a, b)]
                        first_edit, second_edit = positions
                        edits[first_edit], edits[second_edit] = ((spare, edits[first_edit][1], edits[second_edit][2]),
                                                                 (spare, edits[second_edit][1], edits[first_edit][2]))
                        return f"{spare}/{a} and {spare}/{b}"
    raise EcoError("--fault swap-inputs: no spare in the patch has two inputs whose swap changes its function")


def write_tcl(path, args, edits, created, old_nets, layout, spares):
    lines = [
        f"# Generated by flow/metal_eco/patch.py ({args.tag}) from {os.path.basename(args.new_synth)}",
        "# odb edits only: pins move between nets, new nets are created, no cell changes.",
        "set block [ord::get_db_block]",
        "",
        "# New nets",
        "set eco_new_nets {",
    ]
    for net in created:
        lines.append(f"  {{{net}}}")
    used = sorted({owner for owner, _, _ in edits if owner in spares})
    lines += ["}", "", "# Spares taken", "set eco_spares_taken {"]
    lines += [f"  {name}" for name in used]
    lines += ["}", "", "# Pin, expected net before the edit (tie means a spare's tie-low), net after", "set eco_edits {"]
    for owner, pin, net in edits:
        old = old_nets[(owner, pin)]
        if owner in spares and old is not None and old.startswith("spare_") and old.endswith("_low"):
            before = "tie"
        elif old is None:
            before = "open"
        else:
            before = odb_name(layout, old)
        lines.append(f"  {{{odb_name(layout, owner)}}} {pin} {{{before}}} {{{odb_name(layout, net) if net not in created else net}}}")
    lines += [
        "}",
        "",
        "# Checks before any edit",
        "foreach name $eco_new_nets {",
        "  if {[$block findNet $name] ne \"NULL\"} {",
        "    error \"ECO net $name exists already\"",
        "  }",
        "}",
        "foreach {inst_name pin before after} $eco_edits {",
        "  set inst [$block findInst $inst_name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"ECO: no instance $inst_name\"",
        "  }",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"ECO: $inst_name has no pin $pin\"",
        "  }",
        "  set net [$iterm getNet]",
        "  if {$before eq \"open\"} {",
        "    if {$net ne \"NULL\"} {",
        "      error \"ECO: $inst_name/$pin is on [$net getName], expected open\"",
        "    }",
        "  } elseif {$before eq \"tie\"} {",
        "    set driver [expr {$net eq \"NULL\" ? \"NULL\" : [$net getFirstOutput]}]",
        "    if {$driver eq \"NULL\" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {",
        "      error \"ECO: spare pin $inst_name/$pin is not tied low, so the spare is in use\"",
        "    }",
        "  } elseif {$net eq \"NULL\" || [$net getName] ne $before} {",
        "    error \"ECO: $inst_name/$pin is not on $before\"",
        "  }",
        "  if {[lsearch -exact $eco_new_nets $after] < 0 && [$block findNet $after] eq \"NULL\"} {",
        "    error \"ECO: no net $after\"",
        "  }",
        "}",
        "",
        "# Edits",
        "# The spares, ties and tie nets are dont_touch, and odb refuses to connect",
        "# or disconnect them (ODB-0372), so it is lifted for each edit and put back.",
        "foreach name $eco_new_nets {",
        "  odb::dbNet_create $block $name",
        "}",
        "set eco_touched {}",
        "foreach {inst_name pin before after} $eco_edits {",
        "  set inst [$block findInst $inst_name]",
        "  set iterm [$inst findITerm $pin]",
        "  set objects [list $inst [$block findNet $after]]",
        "  if {[$iterm getNet] ne \"NULL\"} {",
        "    lappend objects [$iterm getNet]",
        "  }",
        "  foreach object $objects {",
        "    if {[$object isDoNotTouch]} {",
        "      $object setDoNotTouch 0",
        "      lappend eco_touched $object",
        "    }",
        "  }",
        "  if {[$iterm getNet] ne \"NULL\"} {",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect [$block findNet $after]",
        "  foreach object $eco_touched {",
        "    $object setDoNotTouch 1",
        "  }",
        "  set eco_touched {}",
        "}",
        f"puts \"ECO {args.tag}: [llength $eco_new_nets] nets created, [expr {{[llength $eco_edits] / 4}}] pins moved\"",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, RuntimeError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
