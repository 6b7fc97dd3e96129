import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a routed DEF as a small PNG: macros, routing by layer and the supply straps.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# LAYERS
# Routing by layer, solid; macros and the supply straps in outline only.
colours = [
    ("M2", 20, "#c8d8e8"), ("M3", 30, "#b8d8b8"), ("M4", 40, "#e0c8a0"),
    ("M5", 50, "#d04040"), ("M6", 60, "#4060d0"), ("M7", 70, "#40a0a0"),
    ("M8", 80, "#909090"), ("M9", 90, "#606060"), ("macro", 1000, "#e8a33d"),
]
flat = db.Layout()
flat.dbu = layout.dbu
canvas = flat.create_cell(top.name)
for name, number, colour in colours:
    target = flat.layer(number, 0)
    if name == "macro":
        for instance in top.each_inst():
            if instance.cell.name.startswith("fake"):
                canvas.shapes(target).insert(instance.bbox())
        continue
    source = layout.find_layer(number, 0)
    if source is not None:
        canvas.shapes(target).insert(db.Region(top.begin_shapes_rec(source)).merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
picture_path = arguments.png_file + ".gds"
flat.write(picture_path)
view.load_layout(picture_path, True)
os.remove(picture_path)
view.clear_layers()
for name, number, colour in colours:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name in ("M8", "M9", "macro") else 0
    properties.width = 2 if name == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png_file, arguments.width, height)
print(f"PICTURE {arguments.png_file} {arguments.width} x {height}")
