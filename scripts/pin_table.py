import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ("west", "south", "east", "north")


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "", "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1].lower()
        elif words[0] == "USE":
            pins[name]["use"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
    if size is None or not pins:
        sys.exit(f"pin_table: no macro size or no pins in {path}")
    return size, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touching = []
    if x0 <= 0.0:
        touching.append(("west", (y0 + y1) / 2))
    if x1 >= width:
        touching.append(("east", (y0 + y1) / 2))
    if y0 <= 0.0:
        touching.append(("south", (x0 + x1) / 2))
    if y1 >= height:
        touching.append(("north", (x0 + x1) / 2))
    if len(touching) != 1:
        return None
    return touching[0]


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the block's pin tables in reStructuredText from its LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    (width, height), pins = read_abstract(arguments.lef)
    signal = defaultdict(list)
    supply = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("power", "ground"):
            for shape in pin["shapes"]:
                supply[name].append(shape)
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: {name} has {len(pin['shapes'])} shapes, one expected")
        placed = edge_of(pin["shapes"][0], width, height)
        if placed is None:
            sys.exit(f"pin_table: {name} does not sit on exactly one edge")
        edge, position = placed
        signal[edge].append((position, name, pin["direction"], pin["shapes"][0]))

    # BY EDGE
    lines = [f".. Written by scripts/pin_table.py from {arguments.lef}.", ""]
    summary = []
    for edge in EDGE_ORDER:
        if not signal[edge]:
            continue
        positions = [position for position, *_ in signal[edge]]
        layers = sorted({shape[0] for *_, shape in signal[edge]})
        summary.append((edge, len(signal[edge]), " ".join(layers), f"{min(positions):.3f}", f"{max(positions):.3f}"))
    lines += [table(("edge", "pins", "layer", "first (um)", "last (um)"), summary), ""]

    # PORTS
    rows = []
    for edge in EDGE_ORDER:
        groups = defaultdict(list)
        for position, name, direction, shape in signal[edge]:
            base, bit = bit_key(name)
            groups[(base, direction, shape[0])].append((bit, position, shape))
        ordered = sorted(groups.items(), key=lambda item: min(position for _, position, _ in item[1]))
        for (base, direction, layer), bits in ordered:
            bits.sort()
            positions = [position for _, position, _ in bits]
            _, x0, y0, x1, y1 = bits[0][2]
            size = f"{x1 - x0:.3f} x {y1 - y0:.3f}"
            if len(bits) == 1:
                rows.append((base, direction, edge, layer, f"{positions[0]:.3f}", "", size))
            else:
                name = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
                span = f"{min(positions):.3f} to {max(positions):.3f}"
                rows.append((name, direction, edge, layer, span, f"{len(bits)}", size))
    lines += [table(("port", "dir", "edge", "layer", "position (um)", "bits", "shape (um)"), rows), ""]

    # BITS
    coordinate = {"west": "y", "east": "y", "south": "x", "north": "x"}
    for edge in EDGE_ORDER:
        if not signal[edge]:
            continue
        rows = [(name, f"{position:.3f}") for position, name, _, _ in sorted(signal[edge])]
        lines += [table(("pin", f"{edge} edge, {coordinate[edge]} (um)"), rows), ""]

    # SUPPLY
    rows = []
    for name in sorted(supply):
        shapes = sorted(supply[name], key=lambda shape: (shape[1], shape[2]))
        layers = sorted({shape[0] for shape in shapes})
        xs = [shape[1] for shape in shapes]
        pitch = f"{xs[1] - xs[0]:.3f}" if len(xs) > 1 else ""
        _, x0, y0, x1, y1 = shapes[0]
        rows.append((name, " ".join(layers), len(shapes), f"{x1 - x0:.3f}", f"{x0:.3f}", pitch, f"{y0:.3f} to {y1:.3f}"))
    lines += [table(("supply", "layer", "straps", "width (um)", "first x (um)", "pitch (um)", "y (um)"), rows)]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
