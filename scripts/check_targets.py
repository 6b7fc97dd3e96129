import argparse
import re
import sys

import odb

SLVT_SHARE_MAX = 0.35
START_UTILIZATION = 0.52
START_UTILIZATION_TOLERANCE = 0.005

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

# UTILIZATION AT FLOORPLAN
# The floorplan records cells and macros over the core when it sizes the outline.
start = odb.dbDoubleProperty.find(block, "start_utilization")
ok = start is not None and abs(start.getValue() - START_UTILIZATION) <= START_UTILIZATION_TOLERANCE
failed += not ok
print(f"{'PASS' if ok else 'FAIL'} start utilization: {start.getValue() if start else 'not recorded'}, target {START_UTILIZATION}")

sys.exit(1 if failed else 0)
