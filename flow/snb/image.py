# ============================================================================
# image.py
# Layout picture of the block from its DEF, fill left out
# ============================================================================

import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/snb")
def_path = os.environ.get("DEF", os.path.join(build_dir, "place.def"))
png_path = os.environ.get("PNG", os.path.join(build_dir, "place.png"))
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))

# ----------------------------------------------------------------------------
# Read the placed block
# ----------------------------------------------------------------------------
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
placed = db.Layout()
placed.read(def_path, options)
top = placed.top_cell()

# ----------------------------------------------------------------------------
# One box per instance, drawn on a layer by kind
# ----------------------------------------------------------------------------
# At this scale the cells' own shapes merge into black, so each instance is
# redrawn as its outline on a layer of its kind.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("snb")
layers = {kind: picture.layer(number, 0) for number, kind in
          enumerate(("die", "cell", "tap", "sram", "pin"), start=1)}

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("FILLER"):
        continue
    if name.startswith("fakeregfile"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name.endswith(".PIN") and not info.name.startswith("M9"):
        for shape in top.shapes(layer_index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(400))

with open(def_path) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            canvas.shapes(layers["die"]).insert(db.Path(points + points[:1], 300))
            break

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
colours = {"die": 0x303030, "cell": 0x9fb8d0, "tap": 0xc0c0c0, "sram": 0xd05030, "pin": 0x206020}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind) + 1}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = 0x303030 if kind in ("die", "sram") else colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1000, 520)
