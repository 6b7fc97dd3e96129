import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts, through the platform's KLayout technology.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform's technology gives the layer map; its LEF paths count from
# the DEF's folder, so the LEFs are named here instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# Cell views from the LEFs give way to the kit's layouts; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"EMPTY {cell.name} (allowed)")
        else:
            print(f"ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

streamed.write(arguments.gds_file)
print(f"GDS {arguments.gds_file}: {streamed.cells()} cells")
