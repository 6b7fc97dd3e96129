import argparse
import re
import sys

import odb

SLVT_SHARE_MAX = 0.35
START_UTILIZATION = 0.52

parser = argparse.ArgumentParser(description="Hold the final database to the product targets that sign-off does not measure.")
parser.add_argument("database")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
failed = 0

# VT MIX
# Cells with logic only: fill and taps are left out of the count.
counts = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if match:
        counts[match.group(1)] += 1
cells = sum(counts.values())
share = counts["SL"] / cells if cells else 1.0
ok = cells > 0 and share <= SLVT_SHARE_MAX
failed += not ok
print(f"{'PASS' if ok else 'FAIL'} slvt share: {share:.3f} of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), limit {SLVT_SHARE_MAX}")

# OUTLINE
# The outline was sized at 52% for the frozen RTL and then fixed: the core
# must be the frozen one, and the starting utilization of this netlist is
# reported.
frozen = re.search(r"^set frozen_core \{([0-9.]+) ([0-9.]+)\}", open("flow/settings.tcl").read(), re.M)
core = block.getCoreArea()
micron = block.getDbUnitsPerMicron()
site = block.getRows()[0].getSite()
ok = frozen is not None and abs(core.dx() / micron - float(frozen.group(1))) < site.getWidth() / micron \
    and abs(core.dy() / micron - float(frozen.group(2))) < site.getHeight() / micron
failed += not ok
print(f"{'PASS' if ok else 'FAIL'} frozen outline: core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um, "
      f"frozen {frozen.groups() if frozen else 'not set'}")
start = odb.dbDoubleProperty.find(block, "start_utilization")
print(f"INFO start utilization: {start.getValue():.4f} (outline sized at {START_UTILIZATION})" if start else "INFO start utilization: not recorded")

sys.exit(1 if failed else 0)
