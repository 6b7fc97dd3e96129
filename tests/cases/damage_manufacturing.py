import argparse
import sys

import odb

sys.path.insert(0, "scripts")
from check_floorplan import touches  # noqa: E402
from check_manufacturing import clock_nets, layer_names, net_routing, read_settings, trunk_nets  # noqa: E402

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

# TRUNK JOG
# A third trunk net gains a 0.2 um M4 jog between two vias up to M5, on the
# nearest free M4 track above one of its cell pins, so within the 0.5 um
# that the pin allowance once excused.
m4 = tech.findLayer("M4")
via = tech.findVia("VIA45")
half = m4.getWidth() // 2
tracks = block.findTrackGrid(m4).getGridY()
names = layer_names(tech)
jog_net = None
for net in trunk_nets(block)[2:]:
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()]
    if sinks:
        jog_net, pin = net, sinks[0].getBBox()
        break
taken = [box for layer, box in net_routing(jog_net, names)[0] if layer == "M4"]
taken += [box for _, _, boxes in net_routing(jog_net, names)[1] for layer, box in boxes if layer == "M4"]
left = pin.xMin()
right = left + micron // 5 - 2 * half
for track in tracks:
    jog = (left - half, track - half, right + half, track + half)
    if track - half > pin.yMax() and not any(touches(jog, box) for box in taken):
        break
if jog[1] - pin.yMax() > micron // 2:
    sys.exit(f"no free M4 track within 0.5 um above {jog_net.getName()}'s pin")
encoder = odb.dbWireEncoder()
encoder.append(jog_net.getWire())
encoder.newPath(m4, "ROUTED")
encoder.addPoint(left, track)
encoder.addTechVia(via)
encoder.newPath(m4, "ROUTED")
encoder.addPoint(left, track)
encoder.addPoint(right, track)
encoder.addTechVia(via)
encoder.end()
print(f"DAMAGE trunk jog: {jog_net.getName()}: M4 wire {jog[0] / micron:.3f},{jog[1] / micron:.3f} {jog[2] / micron:.3f},{jog[3] / micron:.3f}")

# TRUNK NEIGHBOUR
# A signal net gains a 1 um M5 wire at minimum spacing beside a trunk's M5
# wire.
m5 = tech.findLayer("M5")
clocks = clock_nets(block)
signal = next(net for net in block.getNets()
              if net.getSigType() == "SIGNAL" and net.getName() not in clocks and net.getWire() is not None)
for net in trunk_nets(block):
    beside = [box for layer, box in net_routing(net, names)[0] if layer == "M5" and box[3] - box[1] > 2 * micron]
    if beside:
        break
x = beside[0][2] + m5.getSpacing() + m5.getWidth() // 2
y = (beside[0][1] + beside[0][3]) // 2
encoder = odb.dbWireEncoder()
encoder.append(signal.getWire())
encoder.newPath(m5, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + micron)
encoder.end()
print(f"DAMAGE trunk neighbour: {signal.getName()} on M5 at x {x}, {m5.getSpacing()} from {net.getName()}")

odb.write_db(database, arguments.damaged)
