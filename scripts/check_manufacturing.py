import argparse
import re
import sys
from collections import defaultdict

import odb


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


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
# Every routed shape of a net: wire segments, via boxes and special wires,
# as (layer name, box, is a via).
def net_shapes(net):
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
                    via = item.getTechVia() or item.getVia()
                    x, y = shape.point.getX(), shape.point.getY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            yield layer.getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), True
                else:
                    yield item.getTechLayer().getName(), odb.Rect(item.xMin(), item.yMin(), item.xMax(), item.yMax()), False
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), odb.Rect(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y), True
            else:
                yield box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), False


def main():
    parser = argparse.ArgumentParser(description="Count the routed design's breaks of the three manufacturability rules.")
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    tech = database.getTech()
    micron = block.getDbUnitsPerMicron()
    lines = []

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

    # TRUNKS
    # A wire of a trunk net counts outside the trunk layers, and so does a
    # trunk net without the double-spacing rule. The cell pins are on M1, so
    # the via stacks down to them and their landing metal within the access
    # reach of a pin of the net are reported apart and do not count.
    trunk_layers = set(settings["clock_trunk_layers"].split())
    spacing_factor = float(settings["clock_trunk_spacing"])
    reach = int(float(settings["clock_pin_access_um"]) * micron)
    trunks = trunk_nets(block)
    trunk_faults = []
    trunk_length = defaultdict(int)
    access_length = defaultdict(int)
    for net in trunks:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        rule = net.getNonDefaultRule()
        double = rule is not None
        for name in trunk_layers:
            layer = tech.findLayer(name)
            layer_rule = rule.getLayerRule(layer) if rule is not None else None
            if layer_rule is None or layer_rule.getSpacing() < spacing_factor * layer.getSpacing():
                double = False
        if not double:
            trunk_faults.append(f"{net.getName()}: no double-spacing rule on {' and '.join(sorted(trunk_layers))}")
        for layer_name, box, is_via in net_shapes(net):
            if is_via:
                continue
            length = max(box.dx(), box.dy())
            if layer_name in trunk_layers:
                trunk_length[layer_name] += length
                continue
            gap = min(max(pin.xMin() - box.xMax(), box.xMin() - pin.xMax(), 0) + max(pin.yMin() - box.yMax(), box.yMin() - pin.yMax(), 0)
                      for pin in pins)
            if gap <= reach:
                access_length[layer_name] += length
            else:
                trunk_length[layer_name] += length
                trunk_faults.append(f"{net.getName()}: {layer_name} wire {box.xMin() / micron:.3f},{box.yMin() / micron:.3f} {box.xMax() / micron:.3f},{box.yMax() / micron:.3f}, {gap / micron:.2f} um from its pins")
    lines.append(f"TRUNK {len(trunk_faults)} faults: {len(trunks)} trunk nets, wire by layer "
                 + ", ".join(f"{name} {length / micron:.1f} um" for name, length in sorted(trunk_length.items()))
                 + f"; pin access within {reach / micron:.2f} um of a pin "
                 + ", ".join(f"{name} {length / micron:.1f} um" for name, length in sorted(access_length.items())))
    lines += [f"  {fault}" for fault in trunk_faults[:20]]

    # TRUNK SPACING
    # A trunk shape on a layer with reserved tracks must keep double spacing
    # to a wire of the layer's width on the nearest reserved track, since the
    # chip may route one there later. M5 has no reserved tracks.
    spacing_faults = []
    spacing_checked = defaultdict(int)
    by_gap = defaultdict(int)
    for net in trunks:
        for layer_name, box, is_via in net_shapes(net):
            if layer_name not in tracks:
                continue
            layer = tech.findLayer(layer_name)
            horizontal, first, period, _ = tracks[layer_name]
            half = layer.getWidth() // 2
            wanted = int(spacing_factor * layer.getSpacing())
            low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            spacing_checked[layer_name] += 1
            below = first + (((low + high) // 2 - first) // period) * period
            gap = min(max(low - (track + half), (track - half) - high) for track in (below, below + period))
            if gap < wanted:
                by_gap[layer_name, gap] += 1
                spacing_faults.append(f"{net.getName()}: {layer_name} {'via' if is_via else 'wire'} at {low / micron:.3f}-{high / micron:.3f} um, "
                                      f"{gap / micron:.3f} um from a reserved track (needs {wanted / micron:.3f})")
    lines.append(f"TRUNK_SPACING {len(spacing_faults)} trunk shapes under {spacing_factor:g} times minimum spacing to a reserved track: "
                 + ", ".join(f"{name} {count} checked" for name, count in sorted(spacing_checked.items()))
                 + "; by layer and gap " + (", ".join(f"{name} {gap / micron:.3f} um {count}" for (name, gap), count in sorted(by_gap.items())) or "none"))
    lines += [f"  {fault}" for fault in spacing_faults[:20]]

    # RESERVED TRACKS
    # No shape of any net may come within spacing of a reserved track.
    reserved_faults = []
    checked = 0
    for net in block.getNets():
        for layer_name, box, is_via in net_shapes(net):
            if layer_name not in tracks:
                continue
            horizontal, first, period, reach = tracks[layer_name]
            low, high = (box.yMin(), box.yMax()) if horizontal else (box.xMin(), box.xMax())
            checked += 1
            track = first + ((low - reach - first) // period + 1) * period
            if track < high + reach:
                reserved_faults.append(f"{net.getName()}: {layer_name} {'via' if is_via else 'wire'} at {low / micron:.3f}-{high / micron:.3f} um, reserved track {track / micron:.3f}")
    for fill in block.getFills():
        layer_name = fill.getTechLayer().getName()
        if layer_name in tracks:
            reserved_faults.append(f"fill on {layer_name}")
    lines.append(f"RESERVED {len(reserved_faults)} shapes on reserved tracks: {checked} shapes on {' '.join(tracks)} checked, every {every}th track")
    lines += [f"  {fault}" for fault in reserved_faults[:20]]

    # PADDING
    # Clock gates and cells with five or more signal pins, from the kit's
    # masters. No other cell but fill may come within one site of them.
    pins_min = int(settings["padding_min_signal_pins"])
    sites = int(settings["padding_sites"])
    listed = set()
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getType() != "CORE":
                continue
            signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
            if signal_pins >= pins_min or master.getName().startswith("ICG"):
                listed.add(master.getName())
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
            if inst.getMaster().getName() not in listed:
                continue
            padded += 1
            gap_left = left - cells[index - 1][1] if index > 0 else None
            gap_right = cells[index + 1][0] - right if index + 1 < len(cells) else None
            for side, gap in (("left", gap_left), ("right", gap_right)):
                if gap is not None and gap < sites * site_width:
                    neighbour = cells[index - 1 if side == "left" else index + 1][2]
                    padding_faults.append(f"{inst.getName()} ({inst.getMaster().getName()}): {gap / micron:.3f} um to {neighbour.getName()} on the {side}")
    lines.append(f"PADDING {len(padding_faults)} unpadded sides: {padded} listed cells of {len(listed)} listed masters, {sites} site each side")
    lines += [f"  {fault}" for fault in padding_faults[:20]]

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if trunk_faults or spacing_faults or reserved_faults or padding_faults:
        sys.exit(f"FAIL manufacturability: trunk {len(trunk_faults)}, trunk spacing {len(spacing_faults)}, "
                 f"reserved {len(reserved_faults)}, padding {len(padding_faults)}")
    print("PASS manufacturability: trunk 0, trunk spacing 0, reserved 0, padding 0")


if __name__ == "__main__":
    main()
