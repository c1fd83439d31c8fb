#!/usr/bin/env python3
"""Capacitance, resistance and Elmore delay of the SRAM clock nets in a SPEF."""

import collections
import re
import sys

USAGE = "usage: spef_nets.py SPEF REPORT OUTPUT"
CAPACITANCE_UNITS = {"PF": 1000.0, "FF": 1.0}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def fail(message):
    sys.exit(f"CLOCK_DRIFT FAIL {message}")


def unescape(name):
    return name.replace("\\", "")


def report_nets(path):
    names = []
    for line in open(path):
        if line.startswith("  NETS "):
            names += [unescape(name) for name in line.split()[1:]]
    return list(dict.fromkeys(names))


def read_spef(path, wanted):
    names = {}
    capacitance_unit = 1.0
    resistance_unit = 1.0
    results = {}
    in_name_map = False
    current = None
    part = None
    for line in open(path):
        text = line.strip()

        # Header and name map
        if text.startswith("*C_UNIT"):
            value, unit = text.split()[1:3]
            capacitance_unit = float(value) * CAPACITANCE_UNITS[unit.upper()]
            continue
        if text.startswith("*R_UNIT"):
            value, unit = text.split()[1:3]
            resistance_unit = float(value) * RESISTANCE_UNITS[unit.upper()]
            continue
        if text == "*NAME_MAP":
            in_name_map = True
            continue
        if in_name_map:
            entry = re.match(r"(\*\d+)\s+(\S+)$", text)
            if entry:
                names[entry.group(1)] = unescape(entry.group(2))
                continue
            if not text:
                continue
            in_name_map = False

        # Nets
        if text.startswith("*D_NET"):
            _, key, total = text.split()
            name = names.get(key, unescape(key))
            current = None
            if name in wanted:
                current = {
                    "key": key,
                    "total": float(total) * capacitance_unit,
                    "connections": [],
                    "capacitance": collections.defaultdict(float),
                    "coupling": collections.defaultdict(float),
                    "resistors": [],
                }
                results[name] = current
            continue
        if current is None:
            continue
        if text in ("*CONN", "*CAP", "*RES"):
            part = text
            continue
        if text == "*END":
            current = None
            continue
        fields = text.split()
        if not fields:
            continue
        if part == "*CONN":
            current["connections"].append((fields[1], fields[2]))
        elif part == "*CAP" and len(fields) == 3:
            current["capacitance"][fields[1]] += float(fields[2]) * capacitance_unit
        elif part == "*CAP":
            first, second, value = fields[1], fields[2], float(fields[3]) * capacitance_unit
            own_nodes = {node for node, _ in current["connections"]}
            own, other = first, second
            if not (first.startswith(current["key"] + ":") or first in own_nodes):
                own, other = second, first
            current["capacitance"][own] += value
            other_net = other.split(":")[0]
            current["coupling"][names.get(other_net, other_net)] += value
        elif part == "*RES":
            current["resistors"].append((fields[1], fields[2], float(fields[3]) * resistance_unit))
    return names, results


def elmore(net):
    graph = collections.defaultdict(list)
    for first, second, resistance in net["resistors"]:
        graph[first].append((second, resistance))
        graph[second].append((first, resistance))
    drivers = [node for node, direction in net["connections"] if direction == "O"]
    if not drivers or drivers[0] not in graph:
        return None

    # Tree from the driver
    root = drivers[0]
    parent = {root: None}
    path_resistance = {root: 0.0}
    order = [root]
    stack = [root]
    while stack:
        node = stack.pop()
        for other, resistance in graph[node]:
            if other in parent:
                continue
            parent[other] = node
            path_resistance[other] = path_resistance[node] + resistance
            order.append(other)
            stack.append(other)

    # Downstream capacitance, then delay
    downstream = {node: net["capacitance"].get(node, 0.0) for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            downstream[parent[node]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        resistance = path_resistance[node] - path_resistance[parent[node]]
        delay[node] = delay[parent[node]] + resistance * downstream[node]
    return path_resistance, delay


def main(arguments):
    if len(arguments) != 3:
        sys.exit(USAGE)
    spef, report, output = arguments
    for path in (spef, report):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    wanted = report_nets(report)
    if not wanted:
        fail(f"{report} lists no SRAM clock nets")
    names, results = read_spef(spef, set(wanted))
    missing = [name for name in wanted if name not in results]
    if missing:
        fail(f"{len(missing)} nets not in {spef}: {', '.join(missing[:5])}")

    def pin_name(node):
        inst, pin = node.rsplit(":", 1)
        return names.get(inst, inst) + "/" + pin

    with open(output, "w") as out:
        for name in sorted(results):
            net = results[name]
            coupling = sum(net["coupling"].values())
            ground = sum(net["capacitance"].values()) - coupling
            resistance = sum(value for _, _, value in net["resistors"])
            largest = sorted(net["coupling"].items(), key=lambda item: -item[1])[:4]
            coupled = ",".join(f"{other}={value:.2f}" for other, value in largest if value > 0.05)
            print(f"NET {name} total_cap {net['total']:.2f} ground {ground:.2f} coupling {coupling:.2f}"
                  f" res {resistance:.1f} coupled {coupled}", file=out)
            tree = elmore(net)
            if tree is None:
                print("  NO_RC_TREE", file=out)
                continue
            path_resistance, delay = tree
            for node, direction in net["connections"]:
                if direction == "I" and node in delay:
                    print(f"  LOAD {pin_name(node)} path_r {path_resistance[node]:.1f}"
                          f" elmore_ps {delay[node] * 1e-3:.2f}", file=out)
    print(f"{len(results)} nets written to {output}")


if __name__ == "__main__":
    main(sys.argv[1:])
