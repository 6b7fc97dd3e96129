import argparse
import re
import sys
from collections import defaultdict

import odb

PIN_SIDES = [("tok_", "west"), ("out_", "east"), ("ring_", "south"), ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]
MACRO_ORIENTATIONS = {"R0", "MY"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_STRAP_LAYERS = {"M8", "M9"}
FOLLOW_PIN_LAYERS = {"M1", "M2"}
STACK_PIECE_MAX_UM = 2.0
START_UTILIZATION_TOLERANCE = 0.005


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def note(self, name, detail):
        print(f"INFO {name}: {detail}")

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Components:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, one, two):
        one, two = self.find(one), self.find(two)
        if one != two:
            self.parent[two] = one


def touches(one, two):
    return one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]


# Special wiring of one supply net as shapes joined by overlap and by vias.
# Rails are left out of the graph, so that each stack stays a component of
# its own until it meets the straps.
class SupplyGraph:
    def __init__(self, net, skip, bucket):
        self.bucket = bucket
        self.components = Components()
        self.index = defaultdict(list)
        self.vias = {}
        self.rails = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getBottomLayer().getName() in skip:
                        continue
                    x, y = box.getViaXY()
                    shapes = [(via_box.getTechLayer().getName(), (via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y))
                              for via_box in via.getBoxes()
                              if via_box.getTechLayer() is not None and via_box.getTechLayer().getType() == "ROUTING"]
                    node = self.components.add()
                    self.vias[node] = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if box.getWireShapeType() == "FOLLOWPIN":
                        self.rails.append((layer, rect))
                        continue
                    node = self.components.add()
                    shapes = [(layer, rect)]
                for layer, rect in shapes:
                    self.insert(node, layer, rect)

    def buckets(self, rect):
        for column in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for row in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                yield column, row

    def insert(self, node, layer, rect):
        for column, row in self.buckets(rect):
            entries = self.index[layer, column, row]
            for other, other_rect in entries:
                if touches(rect, other_rect):
                    self.components.join(node, other)
            entries.append((node, rect))

    def touching(self, layer, rect):
        found = set()
        for column, row in self.buckets(rect):
            for node, other_rect in self.index.get((layer, column, row), ()):
                if touches(rect, other_rect):
                    found.add(node)
        return found

    def roots_on(self, layer):
        return {self.components.find(node) for (name, _, _), entries in self.index.items() if name == layer for node, _ in entries}


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplanned or placed database to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    micron = block.getDbUnitsPerMicron()
    report = Report()

    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # OUTLINE AND UTILIZATION
    core_area = core.dx() * core.dy() / micron**2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / micron**2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / micron**2
    ratio = core.dy() / core.dx()
    report.check("aspect", float(settings["aspect_min"]) <= ratio <= float(settings["aspect_max"]),
                 f"core {core.dx() / micron:.2f} x {core.dy() / micron:.2f} um, height over width {ratio:.3f}")
    target = float(settings["core_utilization"])
    property_value = odb.dbDoubleProperty.find(block, "start_utilization")
    if property_value is None:
        report.check("start utilization", False, "the floorplan recorded no start_utilization")
    elif "frozen_core" in settings:
        # The outline was sized at 52% for the frozen RTL and then fixed, so
        # a later netlist starts where it starts; the core must be the frozen one.
        start = property_value.getValue()
        frozen_width, frozen_height = (float(value) for value in settings["frozen_core"].split())
        site = block.getRows()[0].getSite()
        report.check("frozen outline", abs(core.dx() / micron - frozen_width) < site.getWidth() / micron
                     and abs(core.dy() / micron - frozen_height) < site.getHeight() / micron,
                     f"core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um against {frozen_width} x {frozen_height}")
        report.note("start utilization", f"{start:.4f} on the frozen outline (sized at {target})")
    else:
        start = property_value.getValue()
        report.check("start utilization", abs(start - target) <= START_UTILIZATION_TOLERANCE and abs(target - 0.52) < 1e-9,
                     f"{start:.4f} (settings {target}, product 0.52)")
    report.note("utilization now",
                f"{(cell_area + macro_area) / core_area:.4f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    # MACROS
    site_width = row_height = None
    for row in block.getRows():
        site = row.getSite()
        site_width, row_height = site.getWidth(), site.getHeight()
        break
    expected_macros = len(settings["macro_masters"].split())
    masters = {inst.getMaster().getName() for inst in macros}
    report.check("macro count", len(macros) == 9 and len(masters) == expected_macros,
                 f"{len(macros)} macros of {len(masters)} masters")
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        orientation = inst.getOrient()
        on_grid = (box.xMin() - core.xMin()) % site_width == 0 and (box.yMin() - core.yMin()) % row_height == 0
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report.check(f"macro {name}", orientation in MACRO_ORIENTATIONS and on_grid and inside and inst.isFixed(),
                     f"{orientation} at ({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) grid {on_grid} inside {inside} fixed {inst.isFixed()}")
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            one, two = first.getBBox(), second.getBBox()
            if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
                overlaps.append(f"{first.getName()}/{second.getName()}")
    report.check("macro overlap", not overlaps, ", ".join(overlaps) or "none")

    # KEEP-OUTS
    halo = int(round(float(settings["macro_halo"]) * micron))
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    placed_cells = [inst for inst in cells if inst.isPlaced()]
    for inst in placed_cells:
        box = inst.getBBox()
        for name, left, bottom, right, top in keepouts:
            if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                intruders.append(f"{inst.getName()} in {name}")
                break
    report.check("macro halo", not intruders, f"{len(intruders)} cells inside a {settings['macro_halo']} um halo " + "; ".join(intruders[:5]))
    short_rows = [row.getName() for row in block.getRows() if row.getBBox().dx() < float(settings["row_min_width"]) * micron]
    report.check("row width", not short_rows, f"{len(short_rows)} rows under {settings['row_min_width']} um")

    # PINS
    wrong_side = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        side = None
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.yMax() >= die.yMax():
            side = "north"
        wanted = next((want for prefix, want in PIN_SIDES if name.startswith(prefix) or name == prefix), None)
        if wanted is None or side != wanted:
            wrong_side.append(f"{name} on {side} (wanted {wanted})")
    report.check("pin sides", not wrong_side and not unplaced, f"{len(wrong_side)} misplaced, {len(unplaced)} unplaced " + "; ".join((wrong_side + unplaced)[:5]))

    # ROUTING LAYERS
    layer_faults = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer != settings["supply_pin_layer"]:
                    layer_faults.append(f"supply pin {bterm.getName()} on {layer}")
                if not supply and layer not in SIGNAL_LAYERS:
                    layer_faults.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    length = max(box.getDX(), box.getDY()) / micron
                    if layer in SUPPLY_STRAP_LAYERS or layer in FOLLOW_PIN_LAYERS and box.getDY() < box.getDX():
                        continue
                    if length > STACK_PIECE_MAX_UM:
                        layer_faults.append(f"{net.getName()} strap on {layer} ({length:.1f} um)")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                layer_faults.append(f"{net.getName()} routed on {layer.getName()}")
                break
    if settings["max_routing_layer"] not in SIGNAL_LAYERS or set(settings["supply_strap_layers"].split()) != SUPPLY_STRAP_LAYERS:
        layer_faults.append(f"settings: signals up to {settings['max_routing_layer']}, straps on {settings['supply_strap_layers']}")
    if set(settings["clock_trunk_layers"].split()) != {"M5", "M6"}:
        layer_faults.append(f"settings: clock trunks on {settings['clock_trunk_layers']}")
    report.check("routing layers", not layer_faults and settings["supply_pin_layer"] in SUPPLY_STRAP_LAYERS,
                 f"signals M1..M7, supply straps M8/M9: {len(layer_faults)} faults " + "; ".join(layer_faults[:5]))

    # RESERVED TRACKS
    every = int(settings["reserved_every"])
    phase = int(settings["reserved_phase"])
    for layer_name in settings["reserved_layers"].split():
        layer = tech.findLayer(layer_name)
        horizontal = layer.getDirection() == "HORIZONTAL"
        grid = block.findTrackGrid(layer)
        pattern = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
        origin, count, step = pattern[0], pattern[1], pattern[2]
        half = layer.getWidth() // 2
        spacing = layer.getSpacing()
        span = (die.xMin(), die.xMax()) if horizontal else (die.yMin(), die.yMax())
        reserved = {origin + index * step for index in range(phase, count, every)}
        covered = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() != layer_name:
                continue
            low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            along = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
            centre = (low + high) // 2
            if centre in reserved and high - low >= 2 * half and along[0] <= span[0] and along[1] >= span[1]:
                covered.add(centre)
        missing = len(reserved - covered)
        report.check(f"reserved {layer_name} obstructions", missing == 0 and len(reserved) > 0,
                     f"{len(covered)} of {len(reserved)} reserved tracks (every {every}th, pitch {step / micron:.3f} um) obstructed across the die")

        touching = []
        shape_count = 0
        period = every * step
        first = origin + phase * step
        for net in block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        shapes = []
                        for via_box in via.getBoxes():
                            if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == layer_name:
                                x, y = box.getViaXY()
                                shapes.append((via_box.yMin() + y, via_box.yMax() + y) if horizontal else (via_box.xMin() + x, via_box.xMax() + x))
                    elif box.getTechLayer().getName() == layer_name:
                        shapes = [(box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())]
                    else:
                        continue
                    for low, high in shapes:
                        shape_count += 1
                        nearest = first + round((low + high) / 2 - first) // period * period
                        for track in (nearest - period, nearest, nearest + period, nearest + 2 * period):
                            if low < track + half + spacing and high > track - half - spacing:
                                touching.append(f"{net.getName()} {layer_name} {low / micron:.3f}-{high / micron:.3f}")
                                break
        report.check(f"reserved {layer_name} clear", not touching,
                     f"{len(touching)} of {shape_count} supply shapes within spacing of a reserved track " + "; ".join(touching[:5]))

    # GRID CONNECTIONS
    # A rail counts as served when at least one via landing on it belongs to
    # a stack that reaches the straps on the supply pin layer. The M1 to M2
    # via arrays join the two follow-pin layers and are not stacks.
    pin_layer = settings["supply_pin_layer"]
    rail_layer = "M2"
    rail_total = 0
    unserved = []
    stack_counts = []
    pins_total = 0
    unconnected = []
    pin_shapes = [0, 0]
    for net_name, sig_type in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(net_name)
        if net is None or net.getSigType() != sig_type:
            unserved.append(f"no {sig_type} net {net_name}")
            continue
        graph = SupplyGraph(net, {"M1"}, micron)
        straps = graph.roots_on(pin_layer)
        for layer, rect in graph.rails:
            if layer != rail_layer:
                continue
            rail_total += 1
            stacks = sum(1 for node in graph.touching(rail_layer, rect)
                         if graph.vias.get(node) == rail_layer and graph.components.find(node) in straps)
            stack_counts.append(stacks)
            if stacks == 0:
                unserved.append(f"{net_name} rail {rect[0] / micron:.3f}-{rect[2] / micron:.3f} at y {(rect[1] + rect[3]) / 2 / micron:.3f}")
        for inst in macros:
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() != sig_type:
                    continue
                pins_total += 1
                reached = False
                if iterm.getNet() is not None and iterm.getNet().getName() == net_name:
                    for layer, rect in iterm.getGeometries():
                        if layer.getType() != "ROUTING":
                            continue
                        found = any(graph.components.find(node) in straps
                                    for node in graph.touching(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
                        pin_shapes[0] += 1
                        pin_shapes[1] += found
                        reached = reached or found
                if not reached:
                    net_text = iterm.getNet().getName() if iterm.getNet() is not None else "no net"
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()} ({net_text})")
    stack_text = f", {min(stack_counts)} to {max(stack_counts)} stacks a rail" if stack_counts else ""
    report.check("rail stacks", rail_total > 0 and not unserved,
                 f"{len(unserved)} of {rail_total} {rail_layer} follow-pin rails without a via stack to the {pin_layer} straps{stack_text} "
                 + "; ".join(unserved[:5]))
    report.check("macro supply pins", pins_total > 0 and not unconnected,
                 f"{len(unconnected)} of {pins_total} macro supply pins not connected to the grid, "
                 f"{pin_shapes[1]} of {pin_shapes[0]} pin shapes with a stack " + "; ".join(unconnected[:5]))

    # SCAN CHAINS
    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    chain_count = int(settings["scan_chain_count"])
    if not stitched:
        if arguments.chains:
            report.check("scan chains", False, f"{len(scan_flops)} scan flops, not stitched")
        else:
            report.note("scan chains", f"{len(scan_flops)} scan flops, not stitched yet")
    else:
        def successors(net):
            found = []
            outputs = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current.getId() in seen:
                    continue
                seen.add(current.getId())
                for bterm in current.getBTerms():
                    if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                        outputs.append(bterm.getName())
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    if master.getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                        found.append(inst)
                    elif master.getName().startswith(("BUF", "HB", "INV")):
                        for other in inst.getITerms():
                            if other.isOutputSignal() and other.getNet() is not None:
                                pending.append(other.getNet())
            return found, outputs

        def clock_root(inst):
            net = inst.findITerm("CLK").getNet()
            for _ in range(64):
                if net is None:
                    return None
                for bterm in net.getBTerms():
                    return bterm.getName()
                driver = None
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        driver = iterm.getInst()
                if driver is None:
                    return None
                source = driver.findITerm("CLK") or driver.findITerm("A")
                net = source.getNet() if source else None
            return None

        faults = []
        visited = set()
        lengths = []
        for index in range(chain_count):
            bterm = block.findBTerm(f"scan_in[{index}]")
            wanted_clock = "ring_clk" if index == int(settings["ring_chain"]) else "clk"
            net = bterm.getNet() if bterm else None
            length = 0
            ended = None
            while net is not None:
                found, outputs = successors(net)
                if len(found) == 1 and not outputs:
                    inst = found[0]
                    if inst.getId() in visited:
                        faults.append(f"chain {index} loops at {inst.getName()}")
                        break
                    visited.add(inst.getId())
                    length += 1
                    if clock_root(inst) != wanted_clock:
                        faults.append(f"chain {index} flop {inst.getName()} on {clock_root(inst)}")
                    net = inst.findITerm("QN").getNet()
                    last = inst
                elif not found and outputs == [f"scan_out[{index}]"]:
                    ended = outputs[0]
                    break
                else:
                    faults.append(f"chain {index} forks after {length} flops ({len(found)} flops, outputs {outputs})")
                    break
            if ended is None and not any(fault.startswith(f"chain {index} ") for fault in faults):
                faults.append(f"chain {index} does not reach scan_out[{index}]")
            if length and "sync_stage1" in last.getName():
                faults.append(f"chain {index} ends on synchronizer first stage {last.getName()}")
            lengths.append(length)
        left_out = len(scan_flops) - len(visited)
        report.check("scan chains", not faults and left_out == 0 and len(lengths) == chain_count,
                     f"{chain_count} chains, lengths {min(lengths)}..{max(lengths)}, {len(visited)} of {len(scan_flops)} scan flops; "
                     + "; ".join(faults[:5]))

    # PADDING
    padded = set()
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getType() != "CORE":
                continue
            signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if signal_pins >= int(settings["padding_min_signal_pins"]) or master.getName().startswith("ICG"):
                padded.add(master.getName())
    by_row = defaultdict(list)
    for inst in placed_cells:
        box = inst.getBBox()
        by_row[box.yMin()].append((box.xMin(), box.xMax(), inst))
    unpadded = []
    gap = int(settings["padding_sites"]) * site_width
    for row in by_row.values():
        row.sort(key=lambda item: item[0])
        for position, (left, right, inst) in enumerate(row):
            if inst.getMaster().getName() not in padded:
                continue
            if position > 0 and left - row[position - 1][1] < gap:
                unpadded.append(inst.getName())
            elif position + 1 < len(row) and row[position + 1][0] - right < gap:
                unpadded.append(inst.getName())
    listed = sum(1 for inst in placed_cells if inst.getMaster().getName() in padded)
    if listed or arguments.chains:
        report.check("padding", listed > 0 and not unpadded,
                     f"{len(unpadded)} of {listed} listed cells without a free site each side " + "; ".join(unpadded[:5]))
    else:
        report.note("padding", "no listed cell placed yet")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
