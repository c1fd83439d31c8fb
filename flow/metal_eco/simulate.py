"""Bit-parallel random simulation of a flat netlist, and the points at which two netlists are compared."""

import re

import numpy

from liberty import parse_function, to_python, variables

ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)


class Model:
    """Drivers, loads and evaluation order of one netlist over its cell library."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = dict(held)
        self.driver = {}
        self.loads = {}
        self.free = {}
        self.flops = []
        self.gates = []
        self.macros = []
        self.order = []
        self.compiled = {}
        self.enable_cache = {}

        alias = dict(netlist.aliases)

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.resolve = resolve
        for instance in netlist.instances.values():
            for pin, net in list(instance.pins.items()):
                instance.pins[pin] = resolve(net)

        missing = sorted({instance.cell for instance in netlist.instances.values()} - set(cells))
        if missing:
            raise ValueError(f"no Liberty model for {', '.join(missing[:8])}")

        for bit in netlist.inputs():
            self.driver[bit] = ("port", bit)
            if bit in self.held:
                self.free[bit] = ("const", self.held[bit])
            else:
                self.free[bit] = ("var", f"port:{bit}")
        for name, instance in netlist.instances.items():
            cell = cells[instance.cell]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None or net in ("0", "1"):
                    continue
                if net in self.driver:
                    raise ValueError(f"net {net} has two drivers: {self.driver[net]} and {name}.{pin}")
                self.driver[net] = ("cell", name, pin)
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.flop is not None:
                self.flops.append(name)
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.free[net] = ("state", name, pin)
            elif cell.clock_gate is not None:
                self.gates.append(name)
            elif cell.is_macro:
                self.macros.append(name)
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.free[net] = ("var", f"macro:{name}/{pin}")
        for bit in netlist.outputs():
            self.loads.setdefault(resolve(bit), []).append(("port", bit))
        self._order()

    def _order(self):
        """Combinational cells in topological order; a loop stops the tool."""
        pending = {}
        users = {}
        for name, instance in self.netlist.instances.items():
            cell = self.cells[instance.cell]
            if not cell.combinational:
                continue
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None or net in ("0", "1") or net in self.free:
                    continue
                source = self.driver.get(net)
                if source is not None and source[0] == "cell" and self.cells[self.netlist.instances[source[1]].cell].combinational:
                    count += 1
                    users.setdefault(source[1], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            stuck = sorted(name for name, count in pending.items() if count > 0)
            raise ValueError(f"combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}")
        self.order = order

    def function(self, cell_name, expression):
        key = (cell_name, expression)
        if key not in self.compiled:
            tree = parse_function(expression)
            text = to_python(tree, lambda name: f"p[{name!r}]")
            self.compiled[key] = (eval(f"lambda p, ZERO, ONES: {text}"), variables(tree))
        return self.compiled[key]

    def pin_values(self, instance, values, names, zero):
        pins = {}
        for pin in names:
            net = instance.pins.get(pin)
            pins[pin] = values.get(net, zero) if net is not None else zero
        return pins

    def simulate(self, vectors, words):
        """Values of every net, given a dict of variable name to words."""
        zero = numpy.zeros(words, dtype=numpy.uint64)
        ones = numpy.full(words, ONES, dtype=numpy.uint64)
        values = {"0": zero, "1": ones}
        for net, source in self.free.items():
            if source[0] == "const":
                values[net] = ones if source[1] else zero
            elif source[0] == "var":
                values[net] = vectors[source[1]]
            else:
                instance = self.netlist.instances[source[1]]
                cell = self.cells[instance.cell]
                state = vectors[f"state:{self.state_name(source[1])}"]
                function, used = self.function(cell.name, cell.functions[source[2]])
                values[net] = function({cell.flop.state: state}, zero, ones)
        for name in self.order:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            for pin, expression in cell.functions.items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                function, used = self.function(cell.name, expression)
                values[net] = function(self.pin_values(instance, values, used, zero), zero, ones)
        return values

    def state_name(self, instance_name):
        return instance_name

    def clock_path(self, net):
        """Root port, inversion count and clock gates between a clock pin's net and its port."""
        gates = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"clock path through {net} loops")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, inversions, gates
            if source[0] == "port":
                return source[1], inversions, gates
            instance = self.netlist.instances[source[1]]
            cell = self.cells[instance.cell]
            if cell.clock_gate is not None:
                gates.append(source[1])
                net = instance.pins[cell.clock_gate.clock]
                continue
            expression = cell.functions.get(source[2], "")
            tree = parse_function(expression) if expression else None
            if tree is not None and tree[0] == "var":
                net = instance.pins[tree[1]]
                continue
            if tree is not None and tree[0] == "not" and tree[1][0] == "var":
                inversions += 1
                net = instance.pins[tree[1][1]]
                continue
            raise ValueError(f"clock path through {source[1]} ({instance.cell}), which is no buffer, inverter or clock gate")

    def enable(self, gates, values, zero, ones):
        result = ones
        for name in gates:
            instance = self.netlist.instances[name]
            gate = self.cells[instance.cell].clock_gate
            term = values.get(instance.pins.get(gate.enable), zero)
            if gate.test is not None:
                term = term | values.get(instance.pins.get(gate.test), zero)
            result = result & term
        return result

    def flop_clock(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.cell]
        clocked_on = parse_function(cell.flop.clocked_on)
        pin = clocked_on[1] if clocked_on[0] == "var" else clocked_on[1][1]
        inverted = 1 if clocked_on[0] == "not" else 0
        net = instance.pins.get(pin)
        if net is None:
            return None, 0, []
        root, inversions, gates = self.clock_path(net)
        return root, (inversions + inverted) % 2, gates

    def compare_points(self, values, words, names=None):
        """Next states, asynchronous controls, macro inputs and outputs, by key."""
        zero = numpy.zeros(words, dtype=numpy.uint64)
        ones = numpy.full(words, ONES, dtype=numpy.uint64)
        points = {}
        for name in self.flops:
            if names is not None and name not in names:
                continue
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            function, used = self.function(cell.name, cell.flop.next_state)
            next_state = function(self.pin_values(instance, values, used, zero), zero, ones)
            root, inversion, gates = self.flop_clock(name)
            state = self.state_value(name, values, zero)
            if gates:
                enable = self.enable(gates, values, zero, ones)
                next_state = (enable & next_state) | (~enable & state)
            points[("next", self.state_name(name))] = next_state
            for kind in ("clear", "preset"):
                expression = getattr(cell.flop, kind)
                if expression:
                    function, used = self.function(cell.name, expression)
                    points[(kind, self.state_name(name))] = function(self.pin_values(instance, values, used, zero), zero, ones)
        if names is not None:
            return points
        for name in self.macros:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            for pin in cell.inputs:
                if pin.split("[")[0] in cell.clock_pins:
                    root, inversions, gates = self.clock_path(instance.pins[pin]) if pin in instance.pins else (None, 0, [])
                    points[("macro_clock", name, pin)] = self.enable(gates, values, zero, ones)
                    continue
                net = instance.pins.get(pin)
                points[("macro", name, pin)] = values.get(net, zero) if net is not None else zero
        for bit in self.netlist.outputs():
            net = self.resolve(bit)
            points[("out", bit)] = values.get(net, zero)
        return points

    def state_value(self, name, values, zero):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.cell]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and self.free.get(net, (None,))[0] == "state":
                tree = parse_function(cell.functions[pin])
                if tree == ("var", cell.flop.state):
                    return values[net]
                if tree == ("not", ("var", cell.flop.state)):
                    return ~values[net]
        return self.vector_cache[f"state:{self.state_name(name)}"]

    def domain(self, name):
        root, inversion, gates = self.flop_clock(name)
        return root, inversion

    def cone(self, nets):
        """Combinational cells in the fanin of the given nets, up to free variables."""
        found = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in self.free:
                continue
            source = self.driver.get(net)
            if source is None or source[0] != "cell" or source[1] in found:
                continue
            instance = self.netlist.instances[source[1]]
            cell = self.cells[instance.cell]
            if not cell.combinational:
                continue
            found.add(source[1])
            stack.extend(instance.pins.get(pin) for pin in cell.inputs)
        return found


class RenamedModel(Model):
    """A model whose registers are known under other names, such as spare flops standing in for new registers."""

    def __init__(self, netlist, cells, held, names):
        self.names = names
        super().__init__(netlist, cells, held)

    def state_name(self, instance_name):
        return self.names.get(instance_name, instance_name)


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", name)


def vectors_for(names, words, seed):
    """Random words for each variable. The bias of a bus or register group changes from word to word,
    so that wide compares and rare combinations are hit as well as plain random ones."""
    names = sorted(names)
    generator = numpy.random.default_rng(seed)
    groups = sorted({group_of(name) for name in names})
    group_index = {group: index for index, group in enumerate(groups)}
    levels = numpy.array([-4, -3, -2, -1, 0, 0, 0, 1, 2, 3, 4])
    bias = levels[generator.integers(0, len(levels), size=(len(groups), words))]
    draws = generator.integers(0, 2 ** 64, size=(5, len(names), words), dtype=numpy.uint64)
    level = bias[[group_index[group_of(name)] for name in names]]
    value = draws[0]
    for depth in range(1, 5):
        value = numpy.where(level <= -depth, value & draws[depth], value)
        value = numpy.where(level >= depth, value | draws[depth], value)
    return {name: value[row] for row, name in enumerate(names)}


def variable_names(model):
    names = set()
    for net, source in model.free.items():
        if source[0] == "var":
            names.add(source[1])
    for name in model.flops:
        names.add(f"state:{model.state_name(name)}")
    return names


def run(model, words, seed, extra_names=()):
    names = variable_names(model) | set(extra_names)
    vectors = vectors_for(names, words, seed)
    model.vector_cache = vectors
    values = model.simulate(vectors, words)
    return values, vectors
