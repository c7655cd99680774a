# ============================================================================
# congestion_map.py  Global-route demand map and pin-channel crossings
# ============================================================================
import math
import os
import re
import struct
import sys
import zlib

import numpy


def stop(text):
    sys.stderr.write("congestion_map: " + text + "\n")
    sys.exit(1)


if len(sys.argv) != 6:
    stop("usage: congestion_map.py LAYOUT.def SEGMENTS MACRO.lef[,MACRO.lef...] IMAGE.png REPORT")
def_file, segment_file, macro_lef_list, image_file, report_file = sys.argv[1:]
macro_lefs = macro_lef_list.split(",")
for path in [def_file, segment_file] + macro_lefs:
    if not os.path.exists(path):
        stop(path + " is missing")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Track pitch in um and direction of the signal layers. The router keeps a
# quarter of every layer back, which the capacity below keeps too.
pitches = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
horizontal = {"M2", "M4", "M6"}
adjustment = 0.25

# ----------------------------------------------------------------------------
# Die and macros
# ----------------------------------------------------------------------------
with open(def_file) as handle:
    layout = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout, re.M)
if not units or not die:
    stop(def_file + " has no units or die area")
dbu = float(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) / dbu for value in die.groups())

# Each macro obstructs the layers that its abstract's OBS section names,
# over its whole area (the SRAMs M1 to M4, the partitions M1 to M6)
macros = []
obstructed = {}
for macro_lef in macro_lefs:
    with open(macro_lef) as handle:
        lef = handle.read()
    size = re.search(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", lef, re.S | re.M)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", lef, re.S | re.M)
    if not size or not obs:
        stop(macro_lef + " has no macro size or no obstructions")
    macro_name, macro_width, macro_height = size.group(1), float(size.group(2)), float(size.group(3))
    layers = set(re.findall(r"LAYER (\S+)", obs.group(1))) & set(pitches)
    for match in re.finditer(r"^\s*-\s+\S+\s+%s\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(macro_name), layout, re.M):
        x, y = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        turned = match.group(3) in ("E", "W", "FE", "FW")
        width, height = (macro_height, macro_width) if turned else (macro_width, macro_height)
        macros.append((x, y, x + width, y + height))
        obstructed[macros[-1]] = layers
macros.sort()

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
# Each net's routes are segments between gcell centres, in database units
segments = []
with open(segment_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            continue
        x0, y0, layer0, x1, y1, layer1 = fields
        if layer0 != layer1 or layer0 not in pitches:
            continue
        segments.append((int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu, layer0))
if not segments:
    stop(segment_file + " holds no wire segments")
# Only the layers that the level routes on count: a partition stops at M6
used_layers = {segment[4] for segment in segments}
pitches = {layer: pitch for layer, pitch in pitches.items() if layer in used_layers}

centres = sorted({segment[0] for segment in segments} | {segment[2] for segment in segments})
steps = [b - a for a, b in zip(centres, centres[1:]) if b - a > 1e-6]
if not steps:
    stop("the gcell size can't be found from the segments")
gcell = min(steps)
origin = centres[0] - gcell * math.floor((centres[0] - die_x0) / gcell) - gcell / 2
columns = int(math.ceil((die_x1 - origin) / gcell))
rows = int(math.ceil((die_y1 - origin) / gcell))

demand_h = numpy.zeros((rows, columns))
demand_v = numpy.zeros((rows, columns))
for x0, y0, x1, y1, layer in segments:
    first_column = int((min(x0, x1) - origin) // gcell)
    last_column = int((max(x0, x1) - origin) // gcell)
    first_row = int((min(y0, y1) - origin) // gcell)
    last_row = int((max(y0, y1) - origin) // gcell)
    if layer in horizontal:
        demand_h[first_row, first_column:last_column + 1] += 1
    else:
        demand_v[first_row:last_row + 1, first_column] += 1

# Tracks of each gcell, less the adjustment and the macros' obstructions
capacity_h = numpy.zeros((rows, columns))
capacity_v = numpy.zeros((rows, columns))
centre_x = origin + (numpy.arange(columns) + 0.5) * gcell
centre_y = origin + (numpy.arange(rows) + 0.5) * gcell
under_macro = numpy.zeros((rows, columns), dtype=bool)
blocked = {layer: numpy.zeros((rows, columns), dtype=bool) for layer in pitches}
for macro in macros:
    x0, y0, x1, y1 = macro
    inside_x = (centre_x > x0) & (centre_x < x1)
    inside_y = (centre_y > y0) & (centre_y < y1)
    under = numpy.outer(inside_y, inside_x)
    under_macro |= under
    for layer in obstructed[macro]:
        blocked[layer] |= under
for layer, pitch in pitches.items():
    tracks = (1.0 - adjustment) * gcell / pitch
    free = numpy.where(blocked[layer], 0.0, tracks)
    if layer in horizontal:
        capacity_h += free
    else:
        capacity_v += free
with numpy.errstate(divide="ignore", invalid="ignore"):
    load = numpy.maximum(numpy.where(capacity_h > 0, demand_h / capacity_h, 0.0),
                         numpy.where(capacity_v > 0, demand_v / capacity_v, 0.0))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# White is empty, yellow half full and red full or over. Macros are grey
# where no signal crosses them, and their outlines are drawn.
scale = 3
red = numpy.ones_like(load)
green = numpy.clip(numpy.where(load < 0.5, 1.0 - 0.2 * load / 0.5, 0.8 * (1.0 - (load - 0.5) / 0.5)), 0, 1)
blue = numpy.clip(numpy.where(load < 0.5, 1.0 - load / 0.5, 0.0), 0, 1)
picture = numpy.stack([red, green, blue], axis=-1)
quiet_macro = under_macro & (load == 0)
picture[quiet_macro] = (0.85, 0.85, 0.85)
picture = numpy.flipud(picture)
picture = numpy.kron(picture, numpy.ones((scale, scale, 1)))
for x0, y0, x1, y1 in macros:
    left = int((x0 - origin) / gcell * scale)
    right = min(int((x1 - origin) / gcell * scale), picture.shape[1] - 1)
    top = picture.shape[0] - 1 - min(int((y1 - origin) / gcell * scale), picture.shape[0] - 1)
    bottom = picture.shape[0] - 1 - int((y0 - origin) / gcell * scale)
    picture[top:bottom + 1, left] = picture[top:bottom + 1, right] = (0.3, 0.3, 0.3)
    picture[top, left:right + 1] = picture[bottom, left:right + 1] = (0.3, 0.3, 0.3)
pixels = (picture * 255).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


write_png(image_file, pixels)

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# Wires that cross the middle of each channel between facing macros, by
# layer, against the channel's tracks less the adjustment
lines = []
lines.append("Global-route demand over track capacity, gcell %.3f um, adjustment %.2f" % (gcell, adjustment))
loaded = load[capacity_h + capacity_v > 0]
lines.append("%-34s %.3f" % ("largest gcell load", loaded.max()))
lines.append("%-34s %.3f" % ("gcells over 0.9 (share)", (loaded > 0.9).mean()))
lines.append("%-34s %.3f" % ("gcells over 1.0 (share)", (loaded > 1.0).mean()))
channels = []
for left, right in zip(macros, macros[1:]):
    if right[0] - left[2] > 5.0:
        channels.append((left[2], right[0], max(left[1], right[1]), min(left[3], right[3])))
if macros and not channels:
    stop("no pin channel between the macros")
# Cuts at mid-height and one gcell below the mouth, where the most nets pass
for number, (x0, x1, y0, y1) in enumerate(channels):
    for name, cut in (("middle", (y0 + y1) / 2), ("mouth", y1 - gcell)):
        crossing = {layer: 0 for layer in pitches if layer not in horizontal}
        for sx0, sy0, sx1, sy1, layer in segments:
            if layer in horizontal or not (x0 < sx0 < x1):
                continue
            if min(sy0, sy1) < cut < max(sy0, sy1):
                crossing[layer] += 1
        tracks = {layer: (x1 - x0) / pitches[layer] for layer in crossing}
        usable = sum((1.0 - adjustment) * count for count in tracks.values())
        lines.append("")
        lines.append("channel %d, %s: x %.2f to %.2f um, cut at y %.2f um" % (number, name, x0, x1, cut))
        lines.append("%-8s %8s %8s" % ("layer", "wires", "tracks"))
        for layer in sorted(crossing):
            lines.append("%-8s %8d %8.0f" % (layer, crossing[layer], tracks[layer]))
        total = sum(crossing.values())
        lines.append("%-8s %8d %8.0f usable, %.0f%% full" % ("all", total, usable, 100.0 * total / usable))

with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("wrote " + image_file)
