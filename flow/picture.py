# ============================================================================
# picture.py  Layout picture of a level by cell group
# ============================================================================
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def stop(text):
    sys.stderr.write("picture: " + text + "\n")
    sys.exit(1)


if len(sys.argv) < 3:
    stop("usage: picture.py IMAGE.png LAYOUT.def [PARTITION.def ...]")
image_file, def_file = sys.argv[1:3]
block_files = sys.argv[3:]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
lef_files.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
for path in [def_file] + block_files + lef_files:
    if not os.path.exists(path):
        stop(path + " is missing")

# ----------------------------------------------------------------------------
# Groups by level
# ----------------------------------------------------------------------------
# Synthesis flattens each level, so only flops, clock gates and the buffers
# of the layout tool keep a hierarchical name. Every other cell takes the
# group of the named cells that it connects to (see below).
repair = ("timing, hold, slew buffers", "#b8b000", r"(rebuffer|hold|load_slew|max_length)\d+$")
clock_tree = ("clock tree buffers", "#e060c0", r"clkbuf_")
port_buffers = ("port buffers", "#e02020", r"port_buffer\d+$")
other = ("logic without a group", "#000000")

groups = {
    "wdec": [
        ("ingress (u_ingress)", "#1f6fd0", r"u_ingress\."),
        ("register file, counters", "#8a50c8", r"u_(regfile|core_regs)\."),
        ("code skew (u_code_skew)", "#20a040", r"u_code_skew\."),
        ("turn rank (u_turn)", "#f07800", r"u_turn\."),
        ("spare cells", "#7f7f7f", r"spare_"),
        ("stall, reset sync, scan out", "#00b8c8",
         r"(stall_mid|u_core_reset_sync|u_cfg_reset_sync|scan_out_gate)"),
        port_buffers,
        clock_tree,
        repair,
    ],
    "wdec_stage": [
        ("lane 0 adders", "#1f6fd0", r"lane\[0\]\.u_lane\.value\[\d+\]\.u_add\."),
        ("lane 0 registers", "#9cc4f0", r"lane\[0\]\."),
        ("lane 1 adders", "#20a040", r"lane\[1\]\.u_lane\.value\[\d+\]\.u_add\."),
        ("lane 1 registers", "#98dc98", r"lane\[1\]\."),
        ("lane 2 adders", "#f07800", r"lane\[2\]\.u_lane\.value\[\d+\]\.u_add\."),
        ("lane 2 registers", "#ffc080", r"lane\[2\]\."),
        ("lane 3 adders", "#8a50c8", r"lane\[3\]\.u_lane\.value\[\d+\]\.u_add\."),
        ("lane 3 registers", "#cfb4ec", r"lane\[3\]\."),
        ("codebook write path", "#8c564b", r"write_"),
        ("valid, stall, reset, scan out", "#00b8c8",
         r"(\w+_valid_q|stall_q|rst_n_q|write_pending_q|scan_out_gate)"),
        port_buffers,
        clock_tree,
        repair,
    ],
    "wdec_scale": [
        ("input registers", "#9cc4f0", r"(in_sum|in_scale|in_valid)"),
        ("multipliers, rounding", "#1f6fd0", r"g_multiplier\["),
        ("output FIFO (u_fifo)", "#20a040", r"u_fifo\."),
        ("output register", "#f07800", r"(g_out_group\[|me_valid_reg|u_valid_gate\.)"),
        ("FIFO control, stall, reset", "#00b8c8",
         r"(fifo_|stall_|rst_q|round_valid|product_valid|scan_out_gate)"),
        port_buffers,
        clock_tree,
        repair,
    ],
}

# Pins by interface; a pin that none matches is drawn black
pin_classes = {
    "wdec": [
        ("in_* pins", "#002a80", r"in_"),
        ("me_* pins", "#7a0a50", r"me_"),
        ("reg_* pins", "#6a1fa8", r"reg_"),
        ("scan_* pins", "#008890", r"scan_"),
        ("clock and reset pins", "#000000", r""),
    ],
    "wdec_stage": [
        ("sum_in pins", "#002a80", r"sum_in"),
        ("sum_out, sum_valid pins", "#7a0a50", r"sum_(out|valid)"),
        ("code, code_valid pins", "#006020", r"code"),
        ("wr_* pins", "#603010", r"wr_"),
        ("clock, reset, stall, scan pins", "#000000", r""),
    ],
    "wdec_scale": [
        ("sum_in, sum_valid pins", "#002a80", r"sum_"),
        ("scale pins", "#006020", r"scale"),
        ("me_* pins", "#7a0a50", r"me_"),
        ("clock, reset, stall, scan pins", "#000000", r""),
    ],
}

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------
sizes = {}
for path in lef_files:
    with open(path) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# DEF orientations as KLayout transformations
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}
physical = re.compile(r"(FILLER|TAPCELL|DECAP)")


def placement(box, x, y, orientation):
    """Transformation that places a master's outline with its lower left at x, y"""
    turned = db.Trans(orientations[orientation]) * box
    return db.Trans(x - turned.left, y - turned.bottom) * db.Trans(orientations[orientation])


def read_def(path, with_nets):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Components: name, master, placement
            if section == "COMPONENTS":
                if words[0] == "-":
                    placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if physical.match(words[2]):
                        continue
                    if placement is None:
                        stop(path + ": component " + words[1] + " is not placed on its line")
                    design["components"].append((words[1].replace("\\", ""), words[2],
                                                 int(placement.group(1)), int(placement.group(2)), placement.group(3)))

            # Signal pins: shapes and placement
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "shapes": [], "signal": "SPECIAL" not in words}
                    design["pins"].append(pin)
                for shape in re.finditer(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pin["shapes"].append(db.Box(*[int(value) for value in shape.groups()]))
                placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placement:
                    pin["place"] = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
                if "USE POWER" in line or "USE GROUND" in line:
                    pin["signal"] = False

            # Net connections, up to the first property or the end
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append((words[1], net))
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                head = re.split(r"[+;]", line, maxsplit=1)
                net.extend(re.findall(r"\( (\S+) (\S+) \)", head[0]))
                if len(head) > 1:
                    net = None
    for key in ("name", "units", "die"):
        if key not in design:
            stop(path + " has no " + key)
    return design


layout_design = read_def(def_file, True)
level = layout_design["name"]
if level not in groups:
    stop("no groups for level " + level)
blocks = {}
for path in block_files:
    block = read_def(path, False)
    blocks[block["name"]] = block

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
# Named cells seed their group. Then, round by round, each unnamed cell takes
# the group that most of its grouped neighbours hold. Scan inputs, clock-tree
# nets and nets of more than 32 pins are left out, because they join cells of
# every group. Buffers, port buffers and the clock tree pass on no group.
level_groups = groups[level]
seeds = [re.compile(pattern) for _, _, pattern in level_groups]
spreading = [index for index, entry in enumerate(level_groups) if entry not in (repair, clock_tree, port_buffers)]
group_of = {}
for name, master, _, _, _ in layout_design["components"]:
    if master in blocks or master.startswith("fakeram"):
        continue
    for index, seed in enumerate(seeds):
        if seed.match(name):
            group_of[name] = index
            break
    else:
        group_of[name] = None

neighbours = {name: [] for name in group_of}
known = set(neighbours)
for net_name, connections in layout_design["nets"]:
    if net_name.startswith("clknet") or len(connections) > 32:
        continue
    members = sorted({component.replace("\\", "") for component, pin in connections
                      if component != "PIN" and pin not in ("SI", "SE")} & known)
    for member in members:
        neighbours[member].append(members)

rounds = 0
while True:
    found = {}
    for name, index in group_of.items():
        if index is not None:
            continue
        votes = {}
        for members in neighbours[name]:
            for member in members:
                vote = group_of[member]
                if vote in spreading:
                    votes[vote] = votes.get(vote, 0) + 1
        if votes:
            found[name] = min(votes, key=lambda vote: (-votes[vote], vote))
    if not found:
        break
    group_of.update(found)
    rounds += 1

counts = [0] * (len(level_groups) + 1)
for index in group_of.values():
    counts[len(level_groups) if index is None else index] += 1
for label, count in zip([entry[0] for entry in level_groups + [other]], counts):
    print("%-40s %7d" % (label, count))
print("%d rounds of grouping" % rounds)

# ----------------------------------------------------------------------------
# Layout of outlines
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / layout_design["units"]
top = layout.create_cell(level)
die = layout_design["die"]

# Scale of the picture, so that markers and the legend get a size in pixels.
# The top has its legend below the die, a partition to its right.
margin = die.height() * 0.03
if blocks:
    view_width = die.width() + 2 * margin
    scale = view_width / 2000.0
else:
    view_height = die.height() + 2 * margin
    scale = view_height / 1400.0

# Layers in drawing order, each with colour, fill and frame width
styles = []


def new_layer(colour, filled=True, frame=1, frame_colour=None):
    index = layout.layer(db.LayerInfo(1000 + len(styles), 0))
    styles.append((index, colour, filled, frame, frame_colour or colour))
    return index


block_cell_layer = new_layer("#d4d8de") if blocks else None
group_layers = [new_layer(colour) for _, colour, _ in level_groups]
other_layer = new_layer(other[1])
macro_layer = new_layer("#6c7480", frame=2, frame_colour="#202020")
block_layer = new_layer("#000000", filled=False, frame=3) if blocks else None
block_pin_layer = new_layer("#404040") if blocks else None
pin_layers = [new_layer(colour) for _, colour, _ in pin_classes[level]]
die_layer = new_layer("#000000", filled=False, frame=1)
text_layer = new_layer("#000000", filled=False, frame=1)


def master_box(master):
    if master in blocks:
        return blocks[master]["die"]
    if master not in sizes:
        stop("no size for master " + master)
    width, height = sizes[master]
    return db.Box(0, 0, int(round(width * layout_design["units"])), int(round(height * layout_design["units"])))


def pin_marker(pin, outline, length):
    """Pin widened to a marker at its edge, reaching inwards, or outwards if length is negative"""
    x, y, orientation = pin["place"]
    shape = db.Trans(orientations[orientation]) * pin["shapes"][0]
    centre = shape.moved(x, y).center()
    distances = [centre.x - outline.left, outline.right - centre.x, centre.y - outline.bottom, outline.top - centre.y]
    edge = distances.index(min(distances))
    half = max(shape.width(), shape.height(), int(2 * scale)) // 2
    if edge in (0, 1):
        at = outline.left if edge == 0 else outline.right
        reach = length if edge == 0 else -length
        return db.Box(at, centre.y - half, at + reach, centre.y + half)
    at = outline.bottom if edge == 2 else outline.top
    reach = length if edge == 2 else -length
    return db.Box(centre.x - half, at, centre.x + half, at + reach)


def macro_label(name):
    lane = re.match(r"lane\[(\d+)\]", name)
    return "lane " + lane.group(1) if lane else name


marker = int(14 * scale)
labels = []
for name, master, x, y, orientation in layout_design["components"]:
    moved = placement(master_box(master), x, y, orientation)
    outline = moved * master_box(master)
    if master in blocks:
        # Partition contents, outline and pins, moved to where it is placed
        block = blocks[master]
        for _, cell_master, cell_x, cell_y, cell_orientation in block["components"]:
            cell_box = moved * placement(master_box(cell_master), cell_x, cell_y, cell_orientation) * master_box(cell_master)
            top.shapes(macro_layer if cell_master.startswith("fakeram") else block_cell_layer).insert(cell_box)
        for block_pin in block["pins"]:
            if block_pin["signal"] and block_pin["shapes"] and "place" in block_pin:
                top.shapes(block_pin_layer).insert(moved * pin_marker(block_pin, block["die"], marker // 2))
        top.shapes(block_layer).insert(outline)
        labels.append((name, outline.center().x, outline.bottom + outline.height() // 4))
    elif master.startswith("fakeram"):
        top.shapes(macro_layer).insert(outline)
        labels.append((macro_label(name), outline.center().x, outline.center().y))
    else:
        index = group_of[name]
        top.shapes(other_layer if index is None else group_layers[index]).insert(outline)

pin_patterns = [re.compile(pattern) for _, _, pattern in pin_classes[level]]
for pin in layout_design["pins"]:
    if not pin["signal"] or not pin["shapes"] or "place" not in pin:
        continue
    for index, pattern in enumerate(pin_patterns):
        if pattern.match(pin["name"]):
            break
    top.shapes(pin_layers[index]).insert(pin_marker(pin, die, -marker))
top.shapes(die_layer).insert(die)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# Texts use the viewer's fixed font, about 22 x 40 pixels a character and
# line at the largest size, so their places are worked out in pixels.
line = int(40 * scale)
swatch = int(28 * scale)
character = 22 * scale
level_name = os.path.basename(os.path.dirname(os.path.abspath(def_file)))
step = {"placed.def": "placed", "final.def": "routed"}.get(os.path.basename(def_file), os.path.basename(def_file))
title = "%s, %s" % (level_name, step)
entries = [(layer, label) for layer, (label, _, _) in zip(group_layers, level_groups)]
entries.append((other_layer, other[0]))
entries.append((macro_layer, "SRAM macros"))
if blocks:
    entries[0:0] = [(block_layer, "partition outline"), (block_cell_layer, "partition cells"),
                    (block_pin_layer, "partition pins")]
pin_entries = [(layer, label) for layer, (label, _, _) in zip(pin_layers, pin_classes[level])]
entries = [(layer, label) for layer, label in entries + pin_entries if not top.shapes(layer).is_empty()]


def add_text(text, x, y, centred=False):
    label = db.Text(text, db.Trans(x, y), line, -1)
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)


def add_entry(layer, label, x, y):
    box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
    top.shapes(layer).insert(box)
    add_text(label, x + swatch + swatch // 2, y)


def text_width(entries):
    return swatch * 2 + int(max(len(label) for _, label in entries) * character)


if blocks:
    # Below the die, in three columns
    rows = (len(entries) + 2) // 3
    add_text(title, die.left, die.bottom - int(margin) - line // 2)
    left = die.left
    for first in range(0, len(entries), rows):
        column = entries[first:first + rows]
        for row, (layer, label) in enumerate(column):
            add_entry(layer, label, left, die.bottom - int(margin) - (row + 2) * line)
        left += text_width(column) + swatch * 2
    view_box = db.Box(die.left - int(margin), die.bottom - int(margin) - (rows + 2) * line,
                      max(die.right, left) + int(margin), die.top + int(margin))
else:
    # Right of the die, in one column
    left = die.right + int(2 * margin)
    add_text(title, left, die.top - line // 2)
    for row, (layer, label) in enumerate(entries):
        add_entry(layer, label, left, die.top - (row + 2) * line)
    view_box = db.Box(die.left - int(margin), die.bottom - int(margin),
                      left + text_width(entries) + int(margin), die.top + int(margin))

for text, x, y in labels:
    add_text(text, x, y, True)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("default-font-size", "6"), ("apply-text-trans", "true"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)

by_index = {index: (colour, filled, frame, frame_colour) for index, colour, filled, frame, frame_colour in styles}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    colour, filled, frame, frame_colour = by_index[node.current().layer_index()]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = frame
    properties.visible = True
    view.set_layer_properties(node, properties)
    node.next()

box = view_box.to_dtype(layout.dbu)
width = int(round(view_box.width() / scale))
height = int(round(view_box.height() / scale))
view.zoom_box(box)
view.save_image_with_options(image_file, width, height, 0, 1, 0, box, False)

# Name the generator and the layout in the file
with open(image_file, "rb") as handle:
    picture = handle.read()
note = ("Comment\0Drawn by flow/picture.py from " + os.path.relpath(def_file)).encode("latin-1")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xffffffff)
with open(image_file, "wb") as handle:
    handle.write(picture[:33] + chunk + picture[33:])
print("wrote %s, %d x %d pixels" % (image_file, width, height))
