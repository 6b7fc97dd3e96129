import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF as a small PNG: macros, standard cells and pins.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in
         ("fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(arguments.def_file, options)
top = placed.top_cell()

# One box per instance, by kind, in a fresh layout
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
kinds = {
    "die": ("#ffffff", "#404040"),
    "cell": ("#7fa7d9", "#7fa7d9"),
    "padded": ("#2f5f9f", "#2f5f9f"),
    "tap": ("#b0b0b0", "#b0b0b0"),
    "macro": ("#e8a33d", "#8a5a10"),
    "pin": ("#c03030", "#c03030"),
}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds, start=1)}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        kind = "macro"
    elif "_ASAP7_75t_" not in name:
        continue
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("SDFH", "ICG")):
        kind = "padded"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name.endswith(".PIN") and not info.name.startswith(("M8", "M9")):
        for shape in top.shapes(layer_index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(int(0.6 / placed.dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
picture_path = arguments.png_file + ".gds"
picture.write(picture_path)
view.load_layout(picture_path, True)
os.remove(picture_path)
view.clear_layers()
for kind, (fill, frame) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(kind) + 1}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png_file, arguments.width, height)
