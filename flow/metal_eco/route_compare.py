# Compares a metal-only ECO's routed database with its input: every cell, every
# connection and every wire and via of the nets not listed must be the same.
# Run as: openroad -python -exit route_compare.py INPUT.odb OUTPUT.odb NETS.txt

import sys
from collections import Counter

import odb

RECT = 14
OPCODE_MASK = 0x1F
X, Y = 4, 5
PATH, SHORT, JUNCTION = 0, 1, 2
VIA, TECH_VIA = 7, 8
VIA_EXIT_TOP = 0x80
SHOWN = 20


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"route compare: {path} holds no block")
    return db


def patch_layer_point(db, wire, index):
    # Walks back from a patch to its point and layer, as the wire decoder does.
    x = y = layer = None
    while x is None or y is None or layer is None:
        if index < 0:
            raise SystemExit(f"route compare: patch without a point on {wire.getNet().getName()}")
        opcode = wire.getOpcode(index)
        code = opcode & OPCODE_MASK
        data = wire.getData(index)
        if code == JUNCTION:
            index = data
            continue
        if code == X and x is None:
            x = data
        elif code == Y and y is None:
            y = data
        elif code in (PATH, SHORT) and layer is None:
            layer = odb.dbTechLayer_getTechLayer(db.getTech(), data).getName()
        elif code == TECH_VIA and layer is None:
            via = odb.dbTechVia_getTechVia(db.getTech(), data)
            layer = (via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()).getName()
        elif code == VIA and layer is None:
            via = odb.dbVia_getVia(wire.getBlock(), data)
            layer = (via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()).getName()
        index -= 1
    return layer, x, y


def wire_shapes(db, net):
    shapes = Counter()
    wire = net.getWire()
    if wire is None:
        return shapes
    shapes[("type", net.getWireType())] += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes[("via", via.getName(), piece.point.getX(), piece.point.getY())] += 1
            else:
                shapes[("wire", shape.getTechLayer().getName(),
                        shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK != RECT:
            continue
        layer, x, y = patch_layer_point(db, wire, index - 1)
        offsets = [wire.getData(index + k) for k in range(4)]
        shapes[("patch", layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])] += 1
    return shapes


def special_shapes(net):
    shapes = Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes[("svia", swire.getWireType(), via.getName(),
                        box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
            else:
                shapes[("swire", swire.getWireType(), box.getTechLayer().getName(),
                        box.getWireShapeType(),
                        box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def guides(net):
    shapes = Counter()
    for guide in net.getGuides():
        via = guide.getViaLayer()
        shapes[("guide", guide.getLayer().getName(), via.getName() if via else None, box(guide.getBox()),
                guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm())] += 1
    return shapes


def connections(net):
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    ports = sorted(bterm.getName() for bterm in net.getBTerms())
    rule = net.getNonDefaultRule()
    return (net.getSigType(), net.isSpecial(), rule.getName() if rule else None, pins, ports)


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def cell(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())


def port(bterm):
    boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for bpin in bterm.getBPins() for box in bpin.getBoxes())
    return (bterm.getIoType(), boxes)


def describe(counter):
    return ", ".join(" ".join(str(item) for item in key) + (f" x{count}" if count > 1 else "")
                     for key, count in sorted(counter.items(), key=str)[:4])


def layer_totals(db, nets):
    dbu = db.getTech().getDbUnitsPerMicron()
    totals = {}
    for net in nets:
        for key, count in wire_shapes(db, net).items():
            if key[0] == "wire":
                layer, x1, y1, x2, y2 = key[1:]
                wires, length, vias = totals.get(layer, (0, 0.0, 0))
                totals[layer] = (wires + count, length + count * max(x2 - x1, y2 - y1) / dbu, vias)
            elif key[0] == "via":
                via = db.getTech().findVia(key[1]) or db.getChip().getBlock().findVia(key[1])
                cut = next((box.getTechLayer().getName() for box in via.getBoxes()
                            if box.getTechLayer() and box.getTechLayer().getType() == "CUT"), key[1])
                wires, length, vias = totals.get(cut, (0, 0.0, 0))
                totals[cut] = (wires, length, vias + count)
    order = {layer.getName(): layer.getNumber() for layer in db.getTech().getLayers()}
    return dict(sorted(totals.items(), key=lambda item: order.get(item[0], 0)))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: route_compare.py INPUT.odb OUTPUT.odb NETS.txt")
    before_path, after_path, list_path = sys.argv[1:]
    with open(list_path) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if not listed:
        raise SystemExit(f"route compare: {list_path} lists no net")
    before = read(before_path)
    after = read(after_path)
    old = before.getChip().getBlock()
    new = after.getChip().getBlock()
    faults = []

    # Outline
    if box(old.getDieArea()) != box(new.getDieArea()) or box(old.getCoreArea()) != box(new.getCoreArea()):
        faults.append("die or core area differs")

    # Cells, fill included
    old_cells = {inst.getName(): cell(inst) for inst in old.getInsts()}
    new_cells = {inst.getName(): cell(inst) for inst in new.getInsts()}
    for name in sorted(old_cells.keys() - new_cells.keys()):
        faults.append(f"cell {name} removed")
    for name in sorted(new_cells.keys() - old_cells.keys()):
        faults.append(f"cell {name} added")
    for name in sorted(old_cells.keys() & new_cells.keys()):
        if old_cells[name] != new_cells[name]:
            faults.append(f"cell {name}: {old_cells[name]} became {new_cells[name]}")

    # Ports
    old_ports = {bterm.getName(): port(bterm) for bterm in old.getBTerms()}
    new_ports = {bterm.getName(): port(bterm) for bterm in new.getBTerms()}
    if old_ports != new_ports:
        for name in sorted(old_ports.keys() | new_ports.keys()):
            if old_ports.get(name) != new_ports.get(name):
                faults.append(f"port {name} differs")

    # Nets: connections of all, wiring of those not listed
    old_nets = {net.getName(): net for net in old.getNets()}
    new_nets = {net.getName(): net for net in new.getNets()}
    for name in sorted(listed - old_nets.keys()):
        faults.append(f"listed net {name} is not in {before_path}")
    for name in sorted(old_nets.keys() - new_nets.keys()):
        faults.append(f"net {name} removed")
    for name in sorted(new_nets.keys() - old_nets.keys()):
        faults.append(f"net {name} added")
    held = shapes = 0
    for name in sorted(old_nets.keys() & new_nets.keys()):
        old_net = old_nets[name]
        new_net = new_nets[name]
        if connections(old_net) != connections(new_net):
            faults.append(f"net {name}: connections differ")
        if name in listed:
            if new_net.getWire() is None and new_net.getITermCount() + new_net.getBTermCount() > 1:
                faults.append(f"listed net {name} has no wire")
            continue
        old_shapes = wire_shapes(before, old_net) + special_shapes(old_net) + guides(old_net)
        new_shapes = wire_shapes(after, new_net) + special_shapes(new_net) + guides(new_net)
        held += 1
        shapes += sum(old_shapes.values())
        if old_shapes != new_shapes:
            lost = old_shapes - new_shapes
            gained = new_shapes - old_shapes
            faults.append(f"net {name}: {sum(lost.values())} shapes lost ({describe(lost)}), "
                          f"{sum(gained.values())} gained ({describe(gained)})")

    # Wiring of the listed nets by layer, before and after
    for label, db, nets in (("before", before, old_nets), ("after", after, new_nets)):
        layers = layer_totals(db, [nets[name] for name in sorted(listed) if name in nets])
        text = ", ".join(f"{layer} {wires} wires {length:.1f} um" if wires else f"{layer} {vias} vias"
                         for layer, (wires, length, vias) in layers.items())
        print(f"Route compare: listed nets {label}: {text or 'no wiring'}")

    print(f"Route compare: {len(old_cells)} cells, {len(old_nets)} nets, {held} held with "
          f"{shapes} wires, vias, patches and guides, {len(listed)} listed")
    if faults:
        for fault in faults[:SHOWN]:
            print(f"Route compare: {fault}")
        if len(faults) > SHOWN:
            print(f"Route compare: {len(faults) - SHOWN} more differences")
        print(f"Route compare: FAIL, {len(faults)} differences between {before_path} and {after_path}")
        sys.exit(1)
    print(f"Route compare: PASS, {after_path} matches {before_path} outside the listed nets")


main()
