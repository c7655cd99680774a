# ============================================================================
# picture.py  Layout picture of a placed level
# ============================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def stop(text):
    sys.stderr.write(text + "\n")
    sys.exit(1)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
level = globals().get("level") or os.environ.get("LEVEL")
if not level:
    stop("level is not given")
build = os.path.join(root, "build", "pnr", level)
def_file = globals().get("layout_file") or os.path.join(build, "placed.def")
image = globals().get("image") or os.path.join(build, level + ".placed.png")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
if not os.path.exists(def_file):
    stop("layout " + def_file + " is missing")

# Blocks of the layout: the SRAMs, and at the top the partitions, whose
# abstracts stand beside their timing views
views = os.path.join(root, "build", "pnr", "views")
with open(def_file) as layout_text:
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", layout_text.read(), re.S | re.M)
if components is None:
    stop("layout " + def_file + " has no components")
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(0), re.M))
partitions = sorted(name for name in masters if os.path.exists(os.path.join(views, name + ".lef")))
blocks = set(partitions) | set(name for name in masters if name.startswith("fakeram"))

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
    + [os.path.join(lef_dir, "fakeram_256x128.lef")]
    + [os.path.join(views, name + ".lef") for name in partitions]
)

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instance outlines go on layers of their own, since the library cells are
# abstracts without drawn content
cells_layer = layout.layer(db.LayerInfo(900, 0, "CELLS"))
macros_layer = layout.layer(db.LayerInfo(901, 0, "MACROS"))
# Supply vias come in as cells of their own and get no outline
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    target = macros_layer if instance.cell.name in blocks else cells_layer
    top.shapes(target).insert(instance.bbox())

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"),
                   ("ghost-cells-visible", "false"), ("grid-visible", "false")):
    view.set_config(key, value)

# Cell outlines, macro pins, straps and the channels' density caps. At the
# top the pins on M6 and the M9 straps show as well.
shown = {
    "OUTLINE": ("#3060c0", 1),
    "CELLS": ("#3060c0", 1),
    "MACROS": ("#808080", 5),
    "PLACEMENT_BLK": ("#f0a020", 2),
    "M4.PIN": ("#c02020", 0),
    "M4.LABEL": None,
    "M5": ("#20a040", 0),
    "M5.PIN": ("#c02020", 0),
    "M6": ("#a040c0", 0),
}
if partitions:
    shown.update({
        "PLACEMENT_BLK": ("#f0a020", 1),
        "REGIONS": ("#20a040", 1),
        "M5": None,
        "M6": None,
        "M6.PIN": ("#c02020", 0),
        "M9": ("#a040c0", 3),
    })
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source_name if hasattr(node, "source_name") else ""
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None else name
    if shown.get(name):
        colour, pattern = shown[name]
        node.visible = True
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

box = top.bbox().to_dtype(layout.dbu)
view.zoom_box(box.enlarged(2, 2))
height = 1600
width = int(height * box.width() / box.height())
view.save_image(image, width, height)
print("wrote " + image)
