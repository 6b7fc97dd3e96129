import argparse
import csv
from collections import defaultdict

from check_manufacturing import clock_nets, is_clock_gate, read_database, read_settings, stray_pieces, trunk_nets

KINDS = ["branch", "gate_input", "gate_output", "other"]


# KIND OF TRUNK NET
# The first that applies: driven by a clock port or a clock buffer and
# driving buffers (root and branch buffers), driving clock-gate clock pins,
# driven by a clock gate and driving buffers, anything else. A clock buffer
# is any driver of a clock net other than a clock gate.
def net_kind(net, buffers):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    drives_buffers = any(iterm.getInst().getName() in buffers for iterm in loads)
    drives_gates = any(is_clock_gate(iterm.getInst()) and iterm.getMTerm().getSigType() == "CLOCK" for iterm in loads)
    driver = net.getFirstOutput()
    from_port = any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())
    from_buffer = driver is not None and driver.getInst().getName() in buffers
    from_gate = driver is not None and is_clock_gate(driver.getInst())
    if drives_buffers and (from_port or from_buffer):
        return "branch"
    if drives_gates:
        return "gate_input"
    if drives_buffers and from_gate:
        return "gate_output"
    return "other"


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    parser = argparse.ArgumentParser(description="Count the clock trunks, their pins and stray pieces, the clock buffers and the cell utilization by bin of the core.")
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bin-um", type=float, default=10.0)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    database, block, tech = read_database(arguments.database)
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    size = int(arguments.bin_um * micron)
    columns = (core.xMax() - core.xMin() + size - 1) // size
    rows = (core.yMax() - core.yMin() + size - 1) // size

    def bin_of(point):
        column = min(max((point[0] - core.xMin()) // size, 0), columns - 1)
        row = min(max((point[1] - core.yMin()) // size, 0), rows - 1)
        return column, row

    def overlaps(box):
        for column in range(max((box[0] - core.xMin()) // size, 0), min((box[2] - core.xMin()) // size, columns - 1) + 1):
            for row in range(max((box[1] - core.yMin()) // size, 0), min((box[3] - core.yMin()) // size, rows - 1) + 1):
                left = core.xMin() + column * size
                bottom = core.yMin() + row * size
                width = min(box[2], left + size) - max(box[0], left)
                height = min(box[3], bottom + size) - max(box[1], bottom)
                if width > 0 and height > 0:
                    yield (column, row), width * height

    counts = defaultdict(int)

    # TRUNK NETS AND PINS
    clocks = clock_nets(block)
    buffers = set()
    for net in clocks.values():
        driver = net.getFirstOutput()
        if driver is not None and not is_clock_gate(driver.getInst()):
            buffers.add(driver.getInst().getName())
            counts[bin_of(centre(driver.getInst().getBBox())), "buffers"] += 1
    trunks = trunk_nets(block)
    kinds = {}
    for net in trunks:
        kind = kinds[net.getName()] = net_kind(net, buffers)
        driver = net.getFirstOutput()
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        source = centre(driver.getInst().getBBox()) if driver is not None else centre(ports[0].getBBox()) if ports else None
        if source is not None:
            counts[bin_of(source), "nets", kind] += 1
        for term in list(net.getITerms()) + list(net.getBTerms()):
            counts[bin_of(centre(term.getBBox())), "pins", kind] += 1

    # STRAY PIECES
    # Only a routed database has them; before routing the column stays empty.
    routed = any(net.getWire() is not None for net in trunks)
    if routed:
        for net, layer, box, _ in stray_pieces(block, tech, trunks, set(settings["clock_trunk_layers"].split())):
            counts[bin_of(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)), "stray", kinds[net.getName()]] += 1

    # UTILIZATION
    # Standard cells with taps, without fill and macros, over the row area
    area = defaultdict(int)
    row_area = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for place, part in overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            area[place] += part
    for row in block.getRows():
        box = row.getBBox()
        for place, part in overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            row_area[place] += part

    # TABLE
    header = ["column", "row", "x_um", "y_um"]
    for kind in KINDS:
        header += [f"{kind}_nets", f"{kind}_pins", f"{kind}_stray"]
    header += ["buffers", "cell_area_um2", "row_area_um2", "utilization"]
    table = []
    for column in range(columns):
        for row in range(rows):
            place = (column, row)
            line = [column, row, f"{(core.xMin() + column * size) / micron:.1f}", f"{(core.yMin() + row * size) / micron:.1f}"]
            for kind in KINDS:
                line += [counts[place, "nets", kind], counts[place, "pins", kind], counts[place, "stray", kind] if routed else ""]
            utilization = area[place] / row_area[place] if row_area[place] else None
            line += [counts[place, "buffers"], f"{area[place] / micron / micron:.2f}", f"{row_area[place] / micron / micron:.2f}",
                     f"{utilization:.3f}" if utilization is not None else ""]
            table.append(line)
    with open(arguments.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(table)

    # SUMMARY
    for kind in KINDS:
        nets = sum(1 for name in kinds if kinds[name] == kind)
        pins = sum(counts[(column, row), "pins", kind] for column in range(columns) for row in range(rows))
        stray = sum(counts[(column, row), "stray", kind] for column in range(columns) for row in range(rows))
        print(f"INVENTORY {kind}: {nets} trunk nets, {pins} pins" + (f", {stray} stray pieces" if routed else ""))
    print(f"INVENTORY {len(buffers)} clock buffers, {len(trunks)} trunk nets, {columns} x {rows} bins of {arguments.bin_um:g} um"
          + ("" if routed else "; not routed, so no stray pieces"))

    def label(line):
        return f"{line[2]},{line[3]} um"

    if routed:
        stray_column = [index for index, name in enumerate(header) if name.endswith("_stray")]
        worst = sorted(table, key=lambda line: -sum(line[index] for index in stray_column))[:10]
        print("INVENTORY most stray pieces: " + ", ".join(f"{label(line)} {sum(line[index] for index in stray_column)}" for line in worst))
    crowded = sorted((line for line in table if line[-1]), key=lambda line: -float(line[-1]))[:10]
    print("INVENTORY highest utilization: " + ", ".join(f"{label(line)} {line[-1]}" for line in crowded))


if __name__ == "__main__":
    main()
