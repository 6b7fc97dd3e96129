import argparse
import sys

import odb

sys.path.insert(0, "scripts")
from check_manufacturing import read_settings, trunk_nets  # noqa: E402

parser = argparse.ArgumentParser(description="Write a copy of the routed database with one break of each manufacturability rule.")
parser.add_argument("database")
parser.add_argument("damaged")
parser.add_argument("--settings", default="flow/settings.tcl")
arguments = parser.parse_args()

settings = read_settings(arguments.settings)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()

# PADDING
# A clock gate moves against the cell on its right.
rows = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
moved = None
for cells in rows.values():
    cells.sort(key=lambda cell: cell[0])
    for index, (left, right, inst) in enumerate(cells[:-1]):
        if inst.getMaster().getName().startswith("ICG"):
            neighbour_left = cells[index + 1][0]
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + neighbour_left - right, y)
            moved = f"{inst.getName()} to {cells[index + 1][2].getName()}"
            break
    if moved:
        break
print(f"DAMAGE padding: {moved}")

# RESERVED TRACK
# One M6 wire of the ground net along the first reserved track.
layer = tech.findLayer("M6")
grid = block.findTrackGrid(layer)
origin, count, step = grid.getGridPatternY(0)
track = origin + int(settings["reserved_phase"]) * step + 20 * int(settings["reserved_every"]) * step
half = layer.getWidth() // 2
core = block.getCoreArea()
wire = odb.dbSWire_create(block.findNet("VSS"), "ROUTED")
odb.dbSBox_create(wire, layer, core.xMin() + 2000, track - half, core.xMin() + 6000, track + half, "STRIPE")
print(f"DAMAGE reserved: VSS on M6 at y {track}")

# TRUNK
# A trunk net gains a 10 um segment on M4 near its driver, clear of its pins
# by at least 2 um.
trunk = trunk_nets(block)[0]
x, y = trunk.getFirstOutput().getInst().getLocation()
micron = block.getDbUnitsPerMicron()
pins = [iterm.getBBox() for iterm in trunk.getITerms()]


def clear(left, right, height):
    return all(pin.xMax() < left - 2 * micron or pin.xMin() > right + 2 * micron
               or abs((pin.yMin() + pin.yMax()) // 2 - height) > 2 * micron for pin in pins)


offset = next(step * micron for step in range(0, 100, 3) if clear(x, x + 10 * micron, y + step * micron))
encoder = odb.dbWireEncoder()
encoder.append(trunk.getWire())
encoder.newPath(tech.findLayer("M4"), "ROUTED")
encoder.addPoint(x, y + offset)
encoder.addPoint(x + 10 * micron, y + offset)
encoder.end()
print(f"DAMAGE trunk: {trunk.getName()} on M4")

# TRUNK SPACING
# Another trunk net gains a 2 um M6 wire on the track just above a reserved
# track, at normal spacing to it.
neighbour = trunk_nets(block)[1]
x, y = neighbour.getFirstOutput().getInst().getLocation()
reserved = origin + int(settings["reserved_phase"]) * step
period = int(settings["reserved_every"]) * step
beside = reserved + ((y - reserved) // period) * period + step
encoder = odb.dbWireEncoder()
encoder.append(neighbour.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, beside)
encoder.addPoint(x + 2 * micron, beside)
encoder.end()
print(f"DAMAGE trunk spacing: {neighbour.getName()} on M6 at y {beside}")

odb.write_db(database, arguments.damaged)
