# ============================================================================
# merge_gds.py  Final GDS from the routed DEF and cell layouts
# ============================================================================
import os
import re
import sys

import klayout.db as db


def stop(text):
    sys.stderr.write("merge_gds: " + text + "\n")
    sys.exit(1)


# A top names each hardened block as --block ABSTRACT.lef=LAYOUT.gds: the
# abstract lets the DEF's instances resolve, and the block's own GDS then
# takes the place of the abstract.
arguments = sys.argv[1:]
blocks = []
while "--block" in arguments:
    at = arguments.index("--block")
    if at + 1 >= len(arguments) or "=" not in arguments[at + 1]:
        stop("--block wants ABSTRACT.lef=LAYOUT.gds")
    blocks.append(tuple(arguments[at + 1].split("=", 1)))
    del arguments[at:at + 2]
if len(arguments) != 2:
    stop("usage: merge_gds.py FINAL.def FINAL.gds [--block ABSTRACT.lef=LAYOUT.gds ...]")
def_file, gds_file = arguments
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
if not os.path.isdir(platform):
    stop("no platform folder " + platform + " (FLOW_HOME)")
if not os.path.exists(def_file):
    stop(def_file + " is missing")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
flavors = ("R", "L", "SL")
lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
             + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in flavors]
             + [os.path.join(platform, "lef", "fakeram_256x128.lef")])
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in flavors]
# The platform ships no layout of the SRAM, so its cell stays an empty
# black box with the macro's name
empty_allowed = re.compile(r"^fakeram_256x128$")
lef_files += [lef for lef, _ in blocks]
for path in lef_files + cell_gds + [gds for _, gds in blocks]:
    if not os.path.exists(path):
        stop(path + " is missing")

with open(def_file) as handle:
    def_text = handle.read()
design = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
if not design:
    stop(def_file + " names no design")
top_name = design.group(1)
def_units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
if not def_units:
    stop(def_file + " gives no UNITS")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# The platform's technology file gives the layer map. Its LEF paths are
# relative and count from the DEF's folder, so every LEF is named here in
# full, or the signal vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
def_scale = 1.0 / (int(def_units.group(1)) * layout.dbu)
top = layout.cell(top_name)
if top is None:
    stop("the DEF gives no cell " + top_name)

# Cell abstracts give way to the cells' own layouts. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# Each block's cell, empty after the abstracts were cleared, takes the shapes
# and instances of the block's own top cell. Its children join by name the
# cells that the layout already has (the same library cells and vias, whose
# names carry their geometry); a child the layout lacks is copied with its
# tree. A shared name must hold the same shapes on both sides.
def signature(cell):
    shapes = []
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        shapes.append((info.layer, info.datatype, cell.shapes(index).size()))
    box = cell.bbox()
    return (box.left, box.bottom, box.right, box.top, tuple(sorted(s for s in shapes if s[2])))


for lef_file, block_gds in blocks:
    with open(lef_file) as handle:
        name = re.search(r"^MACRO (\S+)", handle.read(), re.M)
    if not name:
        stop(lef_file + " names no macro")
    name = name.group(1)
    target = layout.cell(name)
    if target is None:
        stop("the DEF places no " + name)
    source_layout = db.Layout()
    source_layout.read(block_gds)
    source = source_layout.cell(name)
    if source is None:
        stop(block_gds + " has no cell " + name)
    if layout.dbu != source_layout.dbu:
        stop(block_gds + " is in other database units than the DEF")
    layers = db.LayerMapping()
    layers.create_full(layout, source_layout)
    for index in source_layout.layer_indexes():
        target_index = layers.layer_mapping(index)
        target.shapes(target_index).insert(source.shapes(index))
    children = {}
    for instance in source.each_inst():
        child = instance.cell
        if child.name in children:
            continue
        existing = layout.cell(child.name)
        if existing is None:
            existing = layout.create_cell(child.name)
            existing.copy_tree(child)
        elif not existing.is_empty() and signature(existing) != signature(child):
            stop("cell " + child.name + " of " + block_gds + " differs from the layout's own")
        children[child.name] = existing.cell_index()
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = children[instance.cell.name]
        target.insert(array)
    print("block %s: %d shapes layers, %d child cells, %d instances from %s" % (
        name, len(source_layout.layer_indexes()), len(children), source.child_instances(), block_gds))

    # A mirrored block comes out of the DEF reader at its DEF point without
    # the offset that mirroring needs, so each instance is moved until its
    # outline's lower left corner stands on its DEF point again
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_file).read(), re.M)
    if not size:
        stop(lef_file + " gives no SIZE")
    outline = db.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
    points = set((round(int(x) * def_scale), round(int(y) * def_scale))
                 for x, y in re.findall(r"^\s*- \S+ " + re.escape(name) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                                        def_text, re.M))
    moved = 0
    for instance in top.each_inst():
        if instance.cell.cell_index() != target.cell_index():
            continue
        placed = outline.transformed(instance.trans)
        corner = (placed.left, placed.bottom)
        if corner in points:
            continue
        if (instance.trans.disp.x, instance.trans.disp.y) not in points:
            stop("an instance of %s stands at neither its DEF point nor off it by its mirroring" % name)
        shift = db.Vector(instance.trans.disp.x - placed.left, instance.trans.disp.y - placed.bottom)
        instance.transform(db.Trans(shift))
        moved += 1
    if moved:
        print("block %s: %d mirrored instances moved onto their DEF points" % (name, moved))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The DEF's pins come in on the pin purpose only (datatype 251). A copy on
# the drawing purpose (datatype 0) makes them metal that joins the top's
# wires.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.name != top_name and cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    stop("cells without a layout: " + " ".join(sorted(missing)))
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    stop("cells placed nowhere: " + " ".join(sorted(orphans)))

# No time stamps, so that the same layout always gives the same bytes, and a
# sign-off run's record of the GDS stays valid across rebuilds
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
instances = sum(1 for _ in result_top.each_inst())
print("wrote %s: top %s, %d instances, %d cells, %d pin shapes copied to drawing" % (
    gds_file, top_name, instances, result.cells(), copied))
