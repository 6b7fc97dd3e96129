import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

import odb

from check_floorplan import Components, touches


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock(), database.getTech()


# CLOCK NETWORK
# A register clock pin is a flop's clock pin or an SRAM's. Walking back
# from those pins through buffers, inverters and clock gates gives every
# clock net; a trunk net drives anything else besides.
def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_register_clock(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return True
    return iterm.getMTerm().getSigType() == "CLOCK" and not is_clock_gate(inst)


def clock_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    clocks = [iterm for iterm in inputs if iterm.getMTerm().getSigType() == "CLOCK"]
    if clocks:
        return clocks[0]
    return inputs[0] if len(inputs) == 1 else None


def clock_nets(block):
    pending = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getSigType() == "CLOCK" and not is_clock_gate(inst):
                pending.append(iterm.getNet())
    nets = {}
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        driver = net.getFirstOutput()
        if driver is None:
            continue
        source = clock_input(driver.getInst())
        if source is not None:
            pending.append(source.getNet())
    return nets


def trunk_nets(block):
    trunks = []
    for net in clock_nets(block).values():
        if any(iterm.isInputSignal() and not is_register_clock(iterm) for iterm in net.getITerms()):
            trunks.append(net)
    return trunks


# SHAPES
# Boxes are (x1, y1, x2, y2) in database units. The path iterator skips the
# router's patches, which the wire keeps as rectangles after a point, so they
# are read from the wire's opcodes. The router starts a new path for every
# patch; a patch anywhere else is not decoded and stops the check.
PATH, SHORT, JUNCTION, X, Y, VIA, TECH_VIA, OPERAND, VWIRE, RECT = 0, 1, 2, 4, 5, 7, 8, 11, 13, 14
OPCODE_MASK = 0x1F


def layer_names(tech):
    return {layer.getId(): layer.getName() for layer in tech.getLayers()}


# Metal of a via by layer, kept by via: the grid holds many copies of few vias
via_metal = {}


def via_boxes(via, x, y):
    key = (type(via).__name__, via.getId())
    if key not in via_metal:
        metal = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                metal.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        via_metal[key] = (via.getBottomLayer().getName(), via.getTopLayer().getName(), metal)
    bottom, top, metal = via_metal[key]
    return bottom, top, [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in metal]


def patches(wire, names):
    layer = None
    x = y = None
    length = wire.length()
    index = 0
    while index < length:
        opcode = wire.getOpcode(index) & OPCODE_MASK
        data = wire.getData(index)
        if opcode == PATH:
            layer, x, y = names[data], None, None
        elif opcode in (SHORT, JUNCTION, VWIRE, VIA, TECH_VIA):
            layer = None
        elif opcode == X:
            x = data
        elif opcode == Y:
            y = data
        elif opcode == RECT:
            operands = [index + step for step in (1, 2, 3)]
            if layer is None or x is None or y is None or operands[-1] >= length \
                    or any(wire.getOpcode(operand) & OPCODE_MASK != OPERAND for operand in operands):
                raise ValueError(f"{wire.getNet().getName()}: patch at opcode {index} does not follow the point of a path")
            dy1, dx2, dy2 = (wire.getData(operand) for operand in operands)
            yield layer, (x + data, y + dy1, x + dx2, y + dy2)
            index += 3
        index += 1


# Wire pieces (segments and patches) as (layer, box), and vias as
# (bottom layer, top layer, [(layer, box)]) with their metal boxes
def net_routing(net, names):
    wires = []
    vias = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    vias.append(via_boxes(item.getTechVia() or item.getVia(), shape.point.getX(), shape.point.getY()))
                else:
                    wires.append((item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
        wires.extend(patches(wire, names))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                vias.append(via_boxes(box.getTechVia() or box.getBlockVia(), x, y))
            else:
                wires.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return wires, vias


# Every routed shape as (layer, box, is a via)
def net_shapes(routing):
    wires, vias = routing
    shapes = [(layer, box, False) for layer, box in wires]
    for _, _, boxes in vias:
        shapes += [(layer, box, True) for layer, box in boxes]
    return shapes


def transformed(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.getX(), high.getX()), min(low.getY(), high.getY()), max(low.getX(), high.getX()), max(low.getY(), high.getY()))


# Pin shapes of a net as (layer, box, pin name)
def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            shapes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), name))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), bterm.getName()))
    return shapes


def long_side(box):
    return max(box[2] - box[0], box[3] - box[1])


# Edge-to-edge distance, corner to corner for boxes apart in both axes
def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def buckets(box, size, margin=0):
    return [(x, y) for x in range((box[0] - margin) // size, (box[2] + margin) // size + 1)
            for y in range((box[1] - margin) // size, (box[3] + margin) // size + 1)]


# LANDINGS
# A via stack from the lowest trunk layer down to a pin needs on each layer
# below only a landing. It spans the two vias' metal, set apart by the
# largest offset between a track of the layer above and the nearest track of
# the layer below, over their common period; above the pins, the lower
# positions are the pins' own centre lines, where the via down must sit. A
# wire segment ends half its width past its via's centre, inside that metal.
# Where the span is short the router adds a patch up to the minimum area (on
# the manufacturing grid), sized as if both vias had the shorter metal, so
# the patched landing is longer by the difference of the vias' reaches.
def routing_layers(tech):
    return sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"), key=lambda layer: layer.getRoutingLevel())


def preferred_tracks(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise ValueError(f"no track grid on {layer.getName()}")
    tracks = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    steps = [grid.getGridPatternY(index)[2] for index in range(grid.getNumGridPatternsY())] if layer.getDirection() == "HORIZONTAL" \
        else [grid.getGridPatternX(index)[2] for index in range(grid.getNumGridPatternsX())]
    return sorted(set(tracks)), steps


def nearest(tracks, low, high):
    position = bisect.bisect_left(tracks, low)
    if position < len(tracks) and tracks[position] <= high:
        return 0
    return min(low - tracks[position - 1] if position > 0 else math.inf, tracks[position] - high if position < len(tracks) else math.inf)


def grid_offset(block, upper, lower):
    upper_tracks, upper_steps = preferred_tracks(block, upper)
    lower_tracks, lower_steps = preferred_tracks(block, lower)
    period = math.lcm(*upper_steps, *lower_steps)
    inside = [track for track in upper_tracks if lower_tracks[0] <= track <= lower_tracks[-1]]
    if not inside or inside[-1] - inside[0] < period:
        raise ValueError(f"the tracks of {upper.getName()} and {lower.getName()} share less than their period of {period}")
    return max(nearest(lower_tracks, track, track) for track in inside), period


# A via cut must lie inside the pin shape, so its centre keeps half a cut
# from the shape's ends.
def pin_offset(block, upper, pins, cut, horizontal):
    upper_tracks, _ = preferred_tracks(block, upper)
    worst = 0
    for box in pins:
        low, high = (box[0] + cut, box[2] - cut) if horizontal else (box[1] + cut, box[3] - cut)
        if low > high:
            low = high = (low + high) // 2
        worst = max(worst, nearest(upper_tracks, low, high))
    return worst


def via_reach(tech, bottom, top, box_layer, horizontal):
    reach = None
    for via in tech.getVias():
        if via.getBottomLayer().getName() != bottom.getName() or via.getTopLayer().getName() != top.getName():
            continue
        for box in via.getBoxes():
            if box.getTechLayer().getName() == box_layer.getName():
                low, high = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
                reach = max(reach or 0, -low, high)
    if reach is None:
        raise ValueError(f"the kit has no via from {bottom.getName()} to {top.getName()} with {box_layer.getName()}")
    return reach


# Landing lengths of the layers below the trunk layers, for the given pin
# shapes as (layer, box, pin name)
def landing_lengths(block, tech, trunk_bottom, pins):
    micron = block.getDbUnitsPerMicron()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    layers = routing_layers(tech)
    level = tech.findLayer(trunk_bottom).getRoutingLevel()
    landings = {}
    for index, layer in enumerate(layers):
        if layer.getRoutingLevel() >= level:
            break
        horizontal = layer.getDirection() == "HORIZONTAL"
        area = round(layer.getArea() * micron * micron)
        area_length = math.ceil(area / layer.getWidth() / grid) * grid
        upper = layers[index + 1]
        above = via_reach(tech, layer, upper, layer, horizontal)
        landing = {"area": area, "area_length": area_length, "above": above, "upper": upper.getName()}
        if index == 0:
            landing.update(offset=0, period=0, below=0, lower=None, pin_shapes=0)
        elif index == 1:
            lower = layers[0]
            cut = lower.getUpperLayer()
            shapes = [box for name, box, _ in pins if name == lower.getName()]
            landing.update(offset=pin_offset(block, upper, shapes, via_reach(tech, lower, layer, cut, horizontal), horizontal),
                           period=0, below=via_reach(tech, lower, layer, layer, horizontal), lower=lower.getName(), pin_shapes=len(shapes))
        else:
            lower = layers[index - 1]
            offset, period = grid_offset(block, upper, lower)
            landing.update(offset=offset, period=period, below=via_reach(tech, lower, layer, layer, horizontal), lower=lower.getName())
        landing["patched"] = area_length + abs(landing["above"] - landing["below"]) if index else area_length
        landing["length"] = max(landing["patched"], landing["below"] + landing["offset"] + landing["above"])
        landings[layer.getName()] = landing
    return landings


# PIN STACKS
# A trunk net's shapes below the trunk layers, with its pins, form connected
# groups: boxes on one layer that touch, and the metal of a via on its two
# layers. A group is the via stack of a pin when it reaches exactly one pin,
# meets a via up to the lowest trunk layer, and has on each layer at most
# one landing, no longer than the layer's landing length. Every wire piece
# of any other group is stray.
def pin_stacks(net, routing, landings, trunk_bottom, size):
    wires, vias = routing
    nodes = [(layer, box, "wire", None) for layer, box in wires if layer in landings]
    links = []
    for bottom, top, boxes in vias:
        if bottom not in landings:
            continue
        kind = "via" if top in landings else "up"
        link = []
        for layer, box in boxes:
            if layer in landings:
                link.append(len(nodes))
                nodes.append((layer, box, kind, None))
        links.append(link)
    nodes += [(layer, box, "pin", name) for layer, box, name in pin_shapes(net) if layer in landings]

    layer_sets = Components()
    stack_sets = Components()
    for _ in nodes:
        layer_sets.add()
        stack_sets.add()
    index = defaultdict(list)
    for node, (layer, box, _, _) in enumerate(nodes):
        for bucket in buckets(box, size):
            for other in index[layer, bucket]:
                if touches(box, nodes[other][1]):
                    layer_sets.join(node, other)
            index[layer, bucket].append(node)
    for node in range(len(nodes)):
        stack_sets.join(layer_sets.find(node), node)
    for link in links:
        for node in link[1:]:
            stack_sets.join(node, link[0])

    groups = defaultdict(list)
    for node in range(len(nodes)):
        groups[stack_sets.find(node)].append(node)
    stacks = []
    for members in groups.values():
        pins = {nodes[node][3] for node in members if nodes[node][2] == "pin"}
        landing_boxes = defaultdict(list)
        for node in members:
            if nodes[node][2] != "pin":
                landing_boxes[nodes[node][0], layer_sets.find(node)].append(node)
        extents = defaultdict(list)
        for (layer, _), group in landing_boxes.items():
            if any(nodes[node][2] == "wire" for node in group):
                boxes = [nodes[node][1] for node in group]
                extents[layer].append(long_side((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                 max(box[2] for box in boxes), max(box[3] for box in boxes))))
        reasons = []
        if len(pins) != 1:
            reasons.append(f"{len(pins)} pins")
        if not any(nodes[node][2] == "up" for node in members):
            reasons.append(f"no via up to {trunk_bottom}")
        for layer, lengths in sorted(extents.items()):
            if len(lengths) > 1:
                reasons.append(f"{len(lengths)} landings on {layer}")
            if max(lengths) > landings[layer]["length"]:
                reasons.append(f"{layer} landing {max(lengths)} long")
        stacks.append({"pins": pins, "extents": extents, "reasons": reasons,
                       "wires": [nodes[node][:2] for node in members if nodes[node][2] == "wire"]})
    return stacks


# Wire pieces of a trunk net off the trunk layers that no pin stack
# excuses, as (layer, box, reasons), and the count of its pin stacks
# The trunk layers are given from the lowest up.
def net_strays(net, routing, landings, trunk_layers, size):
    pieces = [(layer, box, [f"above {trunk_layers[-1]}"]) for layer, box in routing[0] if layer not in landings and layer not in trunk_layers]
    stacks = 0
    for stack in pin_stacks(net, routing, landings, trunk_layers[0], size):
        if stack["reasons"]:
            pieces += [(layer, box, stack["reasons"]) for layer, box in stack["wires"]]
        else:
            stacks += 1
    return pieces, stacks


def stray_pieces(block, tech, trunks, trunk_layers):
    names = layer_names(tech)
    trunk_order = sorted(trunk_layers, key=lambda name: tech.findLayer(name).getRoutingLevel())
    landings = landing_lengths(block, tech, trunk_order[0], [shape for net in trunks for shape in pin_shapes(net)])
    pieces = []
    for net in trunks:
        strays, _ = net_strays(net, net_routing(net, names), landings, trunk_order, block.getDbUnitsPerMicron())
        pieces += [(net, layer, box, reasons) for layer, box, reasons in strays]
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Count the routed design's breaks of the three manufacturability rules.")
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--net", action="append", default=[], help="list every stray piece of this trunk net")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    database, block, tech = read_database(arguments.database)
    micron = block.getDbUnitsPerMicron()
    names = layer_names(tech)
    lines = []

    def um(value):
        return f"{value / micron:.3f}"

    def corners(box):
        return f"{um(box[0])},{um(box[1])} {um(box[2])},{um(box[3])}"

    # RESERVED TRACK GRID
    every = int(settings["reserved_every"])
    phase = int(settings["reserved_phase"])
    tracks = {}
    for layer_name in settings["reserved_layers"].split():
        layer = tech.findLayer(layer_name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        grid = block.findTrackGrid(layer)
        origin, count, step = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
        reach = layer.getWidth() // 2 + layer.getSpacing()
        tracks[layer_name] = (horizontal, origin + phase * step, every * step, reach)

    # LANDINGS
    trunk_layers = set(settings["clock_trunk_layers"].split())
    trunk_order = sorted(trunk_layers, key=lambda name: tech.findLayer(name).getRoutingLevel())
    trunk_bottom = trunk_order[0]
    trunks = trunk_nets(block)
    trunk_pins = [shape for net in trunks for shape in pin_shapes(net)]
    landings = landing_lengths(block, tech, trunk_bottom, trunk_pins)
    for name, landing in landings.items():
        if landing["lower"] is None:
            lines.append(f"LANDING {name} {um(landing['length'])} um: pin layer, minimum area {um(landing['area_length'])} um")
            continue
        offset = (f"pin offset {um(landing['offset'])} um ({landing['upper']} tracks over {landing['pin_shapes']} pin shapes on {landing['lower']})"
                  if not landing["period"] else
                  f"track offset {um(landing['offset'])} um ({landing['upper']} over {landing['lower']}, period {um(landing['period'])} um)")
        lines.append(f"LANDING {name} {um(landing['length'])} um: via metal {um(landing['below'])} + {offset} + {um(landing['above'])} um "
                     f"= {um(landing['below'] + landing['offset'] + landing['above'])} um; minimum area {um(landing['area_length'])} um "
                     f"({landing['area'] / micron / micron:g} um2 over {um(tech.findLayer(name).getWidth())} um) "
                     f"+ via reach difference {um(abs(landing['above'] - landing['below']))} um = {um(landing['patched'])} um")

    # TRUNKS
    # A trunk net needs the double-spacing rule on the trunk layers, and its
    # wire off them is stray unless it is the landing of a pin stack. The
    # former allowance, any wire within 0.5 um of a pin, is counted beside
    # for comparison.
    spacing_factor = float(settings["clock_trunk_spacing"])
    former_reach = int(0.5 * micron)
    routings = {net.getName(): net_routing(net, names) for net in trunks}
    trunk_faults = []
    trunk_length = defaultdict(int)
    stray_count = defaultdict(int)
    stray_length = defaultdict(int)
    stack_count = 0
    former_count = 0
    listed = []
    for net in trunks:
        rule = net.getNonDefaultRule()
        double = rule is not None
        for name in trunk_layers:
            layer = tech.findLayer(name)
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            if layer_rule is None or layer_rule.getSpacing() < spacing_factor * layer.getSpacing():
                double = False
        if not double:
            trunk_faults.append(f"{net.getName()}: no double-spacing rule on {' and '.join(sorted(trunk_layers))}")
        routing = routings[net.getName()]
        for layer_name, box in routing[0]:
            if layer_name in trunk_layers:
                trunk_length[layer_name] += long_side(box)
        pins = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
        strays, stacks = net_strays(net, routing, landings, trunk_order, micron)
        stack_count += stacks
        for layer_name, box, reasons in strays:
            stray_count[layer_name] += 1
            stray_length[layer_name] += long_side(box)
            fault = f"{net.getName()}: {layer_name} wire {corners(box)}, {', '.join(reasons)}"
            trunk_faults.append(fault)
            if net.getName() in arguments.net:
                listed.append(fault)
            pin_gap = min((max(pin.xMin() - box[2], box[0] - pin.xMax(), 0) + max(pin.yMin() - box[3], box[1] - pin.yMax(), 0)
                           for pin in pins), default=None)
            if pin_gap is None or pin_gap > former_reach:
                former_count += 1
    stray_total = sum(stray_count.values())
    lines.append(f"TRUNK {len(trunk_faults)} faults: {len(trunks)} trunk nets, wire on "
                 + ", ".join(f"{name} {length / micron:.1f} um" for name, length in sorted(trunk_length.items()))
                 + f"; {stray_total} stray pieces off {' and '.join(trunk_order)} "
                 + (", ".join(f"{name} {stray_count[name]} ({stray_length[name] / micron:.1f} um)" for name in sorted(stray_count)) or "none")
                 + f"; {stack_count} pin stacks within their landings; the former 0.5 um pin allowance would count {former_count} pieces")
    lines += [f"  {fault}" for fault in trunk_faults[:20]]
    lines += [f"  {fault}" for fault in listed if fault not in trunk_faults[:20]]

    # TRUNK SPACING
    # A trunk shape on a layer with reserved tracks must keep double spacing
    # to a wire of the layer's width on the nearest reserved track, since the
    # chip may route one there later. M5 has no reserved tracks.
    spacing_faults = []
    spacing_checked = defaultdict(int)
    by_gap = defaultdict(int)
    for net in trunks:
        for layer_name, box, is_via in net_shapes(routings[net.getName()]):
            if layer_name not in tracks:
                continue
            layer = tech.findLayer(layer_name)
            horizontal, first, period, _ = tracks[layer_name]
            half = layer.getWidth() // 2
            wanted = int(spacing_factor * layer.getSpacing())
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            spacing_checked[layer_name] += 1
            below = first + (((low + high) // 2 - first) // period) * period
            distance = min(max(low - (track + half), (track - half) - high) for track in (below, below + period))
            if distance < wanted:
                by_gap[layer_name, distance] += 1
                spacing_faults.append(f"{net.getName()}: {layer_name} {'via' if is_via else 'wire'} at {um(low)}-{um(high)} um, "
                                      f"{um(distance)} um from a reserved track (needs {um(wanted)})")
    lines.append(f"TRUNK_SPACING {len(spacing_faults)} trunk shapes under {spacing_factor:g} times minimum spacing to a reserved track: "
                 + ", ".join(f"{name} {count} checked" for name, count in sorted(spacing_checked.items()))
                 + "; by layer and gap " + (", ".join(f"{name} {um(distance)} um {count}" for (name, distance), count in sorted(by_gap.items())) or "none"))
    lines += [f"  {fault}" for fault in spacing_faults[:20]]

    # TRUNK SHAPE INDEX
    # Every trunk shape on a trunk layer, in buckets of a micron widened by
    # the double spacing
    wanted = {name: int(spacing_factor * tech.findLayer(name).getSpacing()) for name in trunk_layers}
    trunk_shapes = []
    trunk_index = defaultdict(list)
    for net in trunks:
        for layer_name, box, is_via in net_shapes(routings[net.getName()]):
            if layer_name in trunk_layers:
                for bucket in buckets(box, micron, wanted[layer_name]):
                    trunk_index[layer_name, bucket].append(len(trunk_shapes))
                trunk_shapes.append((net.getName(), layer_name, box, is_via))
    neighbours = {}
    neighbour_checked = defaultdict(int)

    def near_trunk(kind, owner, layer_name, box):
        neighbour_checked[layer_name] += 1
        closest = None
        for bucket in buckets(box, micron):
            for shape in trunk_index.get((layer_name, bucket), ()):
                net_name, _, trunk_box, _ = trunk_shapes[shape]
                if net_name == owner:
                    continue
                distance = gap(box, trunk_box)
                if distance < wanted[layer_name] and (closest is None or distance < closest[0]):
                    closest = (distance, shape)
        if closest is not None:
            key = (kind, owner, layer_name, box)
            if key not in neighbours or closest[0] < neighbours[key][0]:
                neighbours[key] = closest

    # SHAPES OF EVERY NET
    # No shape of any net may come within spacing of a reserved track, and
    # none of another net within double spacing of a trunk shape.
    reserved_faults = []
    checked = 0
    trunk_names = set(routings)
    for net in block.getNets():
        routing = routings.get(net.getName()) or net_routing(net, names)
        kind = "trunk" if net.getName() in trunk_names else "power" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for layer_name, box, is_via in net_shapes(routing):
            if layer_name in trunk_layers:
                near_trunk(kind, net.getName(), layer_name, box)
            if layer_name not in tracks:
                continue
            horizontal, first, period, reach = tracks[layer_name]
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            checked += 1
            track = first + ((low - reach - first) // period + 1) * period
            if track < high + reach:
                reserved_faults.append(f"{net.getName()}: {layer_name} {'via' if is_via else 'wire'} at {um(low)}-{um(high)} um, reserved track {um(track)}")
    for fill in block.getFills():
        layer_name = fill.getTechLayer().getName()
        rect = fill.getRect()
        if layer_name in trunk_layers:
            near_trunk("fill", None, layer_name, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        if layer_name in tracks:
            reserved_faults.append(f"fill on {layer_name}")
    lines.append(f"RESERVED {len(reserved_faults)} shapes on reserved tracks: {checked} shapes on {' '.join(tracks)} checked, every {every}th track")
    lines += [f"  {fault}" for fault in reserved_faults[:20]]

    # PINS AND OBSTRUCTIONS ON THE TRUNK LAYERS
    for bterm in block.getBTerms():
        owner = bterm.getNet().getName() if bterm.getNet() is not None else None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in trunk_layers:
                    near_trunk("port", owner, box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = any(box.getTechLayer() is not None and box.getTechLayer().getName() in trunk_layers
                                            for box in list(master.getObstructions())
                                            + [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()])
        if not masters[master.getName()]:
            continue
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else None
            for layer, rect in iterm.getGeometries():
                if layer.getName() in trunk_layers:
                    near_trunk("pin", owner, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        transform = inst.getTransform()
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in trunk_layers:
                near_trunk("obstruction", None, box.getTechLayer().getName(), transformed(transform, box))

    # TRUNK NEIGHBOURS
    # Each shape of another net, fill, pin or obstruction on a trunk layer
    # counts once when it comes nearer than double spacing to a trunk shape,
    # edge to edge, or corner to corner for boxes apart in both axes.
    neighbour_faults = []
    by_layer_gap = defaultdict(int)
    by_kind = defaultdict(int)
    for (kind, owner, layer_name, box), (distance, shape) in sorted(neighbours.items(), key=lambda item: (item[0][2], item[1][0])):
        net_name, _, trunk_box, is_via = trunk_shapes[shape]
        by_layer_gap[layer_name, round(distance)] += 1
        by_kind[kind] += 1
        neighbour_faults.append(f"{net_name}: {layer_name} {'via' if is_via else 'wire'} {corners(trunk_box)}, {kind} {owner or ''} {corners(box)} "
                                f"{um(distance)} um away (needs {um(wanted[layer_name])})")
    lines.append(f"TRUNK_NEIGHBOUR {len(neighbour_faults)} shapes of other nets under {spacing_factor:g} times minimum spacing to a trunk shape: "
                 + ", ".join(f"{name} {neighbour_checked[name]} checked against {sum(1 for shape in trunk_shapes if shape[1] == name)} trunk shapes"
                             for name in sorted(trunk_layers))
                 + "; by layer and gap " + (", ".join(f"{name} {um(distance)} um {count}" for (name, distance), count in sorted(by_layer_gap.items())) or "none")
                 + "; by kind " + (", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())) or "none"))
    lines += [f"  {fault}" for fault in neighbour_faults[:20]]

    # PADDING
    # Clock gates and cells with five or more signal pins, from the kit's
    # masters. No other cell but fill may come within one site of them.
    pins_min = int(settings["padding_min_signal_pins"])
    sites = int(settings["padding_sites"])
    listed_masters = set()
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getType() != "CORE":
                continue
            signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if signal_pins >= pins_min or master.getName().startswith("ICG"):
                listed_masters.add(master.getName())
    site_width = block.getRows()[0].getSite().getWidth()
    rows = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), inst))
    padding_faults = []
    padded = 0
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (left, right, inst) in enumerate(cells):
            if inst.getMaster().getName() not in listed_masters:
                continue
            padded += 1
            gap_left = left - cells[index - 1][1] if index > 0 else None
            gap_right = cells[index + 1][0] - right if index + 1 < len(cells) else None
            for side, distance in (("left", gap_left), ("right", gap_right)):
                if distance is not None and distance < sites * site_width:
                    neighbour = cells[index - 1 if side == "left" else index + 1][2]
                    padding_faults.append(f"{inst.getName()} ({inst.getMaster().getName()}): {um(distance)} um to {neighbour.getName()} on the {side}")
    lines.append(f"PADDING {len(padding_faults)} unpadded sides: {padded} listed cells of {len(listed_masters)} listed masters, {sites} site each side")
    lines += [f"  {fault}" for fault in padding_faults[:20]]

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if trunk_faults or spacing_faults or neighbour_faults or reserved_faults or padding_faults:
        sys.exit(f"FAIL manufacturability: trunk {len(trunk_faults)}, trunk spacing {len(spacing_faults)}, trunk neighbour {len(neighbour_faults)}, "
                 f"reserved {len(reserved_faults)}, padding {len(padding_faults)}")
    print("PASS manufacturability: trunk 0, trunk spacing 0, trunk neighbour 0, reserved 0, padding 0")


if __name__ == "__main__":
    main()
