"""Combinational equivalence of chosen compare points in two netlists, by ABC's cec on their cones written as BLIF."""

import os
import re
import subprocess

from liberty import evaluate, parse_function, variables


def point_tree(model, key):
    """The compare point as an expression over nets, in the form that Model.compare_points evaluates."""
    kind = key[0]
    if kind == "out":
        return ("var", model.resolve(key[1]))
    if kind == "macro":
        return ("var", model.netlist.instances[key[1]].pins.get(key[2], "0"))
    instance_name = {model.state_name(name): name for name in model.flops}[key[1]]
    instance = model.netlist.instances[instance_name]
    cell = model.cells[instance.cell]
    expression = {"next": cell.flop.next_state, "clear": cell.flop.clear, "preset": cell.flop.preset}[kind]
    tree = rename(parse_function(expression), lambda pin: instance.pins.get(pin, "0"))
    if kind != "next":
        return tree
    root, inversion, gates = model.flop_clock(instance_name)
    if not gates:
        return tree
    enable = None
    for gate in gates:
        gate_instance = model.netlist.instances[gate]
        clock_gate = model.cells[gate_instance.cell].clock_gate
        term = ("var", gate_instance.pins.get(clock_gate.enable, "0"))
        if clock_gate.test:
            term = ("or", term, ("var", gate_instance.pins.get(clock_gate.test, "0")))
        enable = term if enable is None else ("and", enable, term)
    state = ("var", f"state:{key[1]}")
    return ("or", ("and", enable, tree), ("and", ("not", enable), state))


def rename(tree, name_of):
    if tree[0] == "var":
        return ("var", name_of(tree[1]))
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(rename(child, name_of) for child in tree[1:])


class Writer:
    def __init__(self, model, inputs):
        self.model = model
        self.inputs = inputs
        self.names = {}
        self.lines = []
        self.done = set()
        self.tables = {}

    def signal(self, net):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
        return self.names[net]

    def table(self, tree, pins):
        key = (tree, tuple(pins))
        if key not in self.tables:
            rows = []
            for row in range(2 ** len(pins)):
                values = {pin: (row >> (len(pins) - 1 - bit)) & 1 for bit, pin in enumerate(pins)}
                if evaluate(tree, values):
                    rows.append("".join(str(values[pin]) for pin in pins) + " 1")
            self.tables[key] = rows
        return self.tables[key]

    def gate(self, output, tree, operands):
        pins = sorted(variables(tree))
        self.lines.append(".names " + " ".join([operands[pin] for pin in pins] + [output]))
        self.lines.extend(self.table(tree, pins))

    def net(self, net):
        """Writes the logic that drives net, down to the free variables."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            model = self.model
            if current in ("0", "1"):
                self.gate(self.signal(current), ("const", int(current)), {})
                self.done.add(current)
                stack.pop()
                continue
            if current.startswith("state:") or current.startswith("port:") or current.startswith("macro:"):
                self.lines.append(f".names {self.inputs[current]} {self.signal(current)}\n1 1")
                self.done.add(current)
                stack.pop()
                continue
            source = model.free.get(current)
            if source is not None:
                if source[0] == "const":
                    self.gate(self.signal(current), ("const", source[1]), {})
                elif source[0] == "var":
                    self.lines.append(f".names {self.inputs[source[1]]} {self.signal(current)}\n1 1")
                else:
                    instance = model.netlist.instances[source[1]]
                    cell = model.cells[instance.cell]
                    tree = parse_function(cell.functions[source[2]])
                    variable = f"state:{model.state_name(source[1])}"
                    self.gate(self.signal(current), tree, {cell.flop.state: self.inputs[variable]})
                self.done.add(current)
                stack.pop()
                continue
            driver = model.driver.get(current)
            if driver is None or driver[0] != "cell":
                self.gate(self.signal(current), ("const", 0), {})
                self.done.add(current)
                stack.pop()
                continue
            instance = model.netlist.instances[driver[1]]
            cell = model.cells[instance.cell]
            if not cell.combinational:
                self.gate(self.signal(current), ("const", 0), {})
                self.done.add(current)
                stack.pop()
                continue
            tree = parse_function(cell.functions[driver[2]])
            pending = [instance.pins.get(pin, "0") for pin in variables(tree) if instance.pins.get(pin, "0") not in self.done]
            if pending:
                stack.extend(pending)
                continue
            self.gate(self.signal(current), tree, {pin: self.signal(instance.pins.get(pin, "0")) for pin in variables(tree)})
            self.done.add(current)
            stack.pop()

    def point(self, output, tree):
        nets = sorted(variables(tree))
        for net in nets:
            self.net(net)
        self.gate(output, tree, {net: self.signal(net) for net in nets})


def free_variables(model, tree):
    """Variables that the cone of tree reaches."""
    found = set()
    stack = list(variables(tree))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("state:"):
            found.add(net)
            continue
        source = model.free.get(net)
        if source is not None:
            if source[0] == "var":
                found.add(source[1])
            elif source[0] == "state":
                found.add(f"state:{model.state_name(source[1])}")
            continue
        driver = model.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        instance = model.netlist.instances[driver[1]]
        cell = model.cells[instance.cell]
        if not cell.combinational:
            continue
        stack.extend(instance.pins.get(pin, "0") for pin in variables(parse_function(cell.functions[driver[2]])))
    return found


def equivalent(first, second, keys, work, abc):
    """(True, '') when ABC proves every key equal in both models, else (False, why)."""
    pairs = [(point_tree(first, key), point_tree(second, key)) for key in keys]
    proved, counterexample, why = compare_trees(first, second, pairs, work, abc, "points")
    return proved, why


def compare_trees(first, second, pairs, work, abc, label):
    """Proves each (first tree, second tree) pair equal. Returns (proved, counterexample by variable name, message)."""
    inputs = set()
    for one, two in pairs:
        inputs |= free_variables(first, one) | free_variables(second, two)
    inputs = {name: f"pi{index}" for index, name in enumerate(sorted(inputs))}
    paths = []
    for side, model, which in (("first", first, 0), ("second", second, 1)):
        writer = Writer(model, inputs)
        for index, pair in enumerate(pairs):
            writer.point(f"po{index}", pair[which])
        path = os.path.join(work, f"{label}_{side}.blif")
        with open(path, "w") as stream:
            stream.write(f".model {side}\n")
            stream.write(".inputs " + " ".join(inputs.values()) + "\n")
            stream.write(".outputs " + " ".join(f"po{index}" for index in range(len(pairs))) + "\n")
            stream.write("\n".join(writer.lines) + "\n.end\n")
        paths.append(path)
    text = run_abc(abc, f"cec {paths[0]} {paths[1]}", os.path.join(work, f"{label}_cec.log"))
    if "Networks are equivalent" in text:
        return True, None, ""
    if "NOT EQUIVALENT" not in text:
        return False, None, "ABC gave no verdict: " + text[-400:]
    why = " ".join(line for line in text.splitlines() if "NOT EQUIVALENT" in line)[:400]
    cex_path = os.path.join(work, f"{label}.cex")
    run_abc(abc, f"miter {paths[0]} {paths[1]}; iprove; write_cex -n {cex_path}", os.path.join(work, f"{label}_cex.log"))
    counterexample = {}
    names = {pin: name for name, pin in inputs.items()}
    if os.path.exists(cex_path):
        with open(cex_path) as stream:
            for line in stream:
                match = re.match(r"^(pi\d+)@0=([01])", line.strip())
                if match:
                    counterexample[names[match.group(1)]] = int(match.group(2))
    return False, counterexample, why


def run_abc(abc, command, log_path):
    try:
        result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise RuntimeError(f"{abc} is not installed")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"ABC ran out of time on {command.split()[0]}")
    text = result.stdout + result.stderr
    with open(log_path, "w") as stream:
        stream.write(text)
    if result.returncode != 0:
        raise RuntimeError(f"ABC failed on {command.split()[0]}: {text[-400:]}")
    return text
