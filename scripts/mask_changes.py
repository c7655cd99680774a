#!/usr/bin/env python3
# ============================================================================
# mask_changes.py  Mask-change list of two GDS, layer by layer
# ============================================================================

# Every layer of both top cells is compared by XOR in KLayout's deep mode,
# so that standard cells, vias and the hardened partitions are compared once
# per cell and not once per placement. Labels are compared with their
# strings. Layers are named from the PDK's layer map and the platform's
# technology file, read at run time.
#
# V0 is classed as base and M1 as metal, because the ASAP7 design rule
# manual lists V0 with LIG and LISD as middle of line, joining the local
# interconnect to M1 inside the cells, and M1 with V1 to V8 as back end of
# line. Layers that are not masks (boundary, die area, placement blockages
# and regions) are classed as base, because none of them may change in a
# metal-only stepping.
#
# Exit status 0 when only metal and via layers differ, 1 when a base layer
# or the top cell's bounding box differs, 2 when the comparison cannot be
# made.

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[1-9]|Pad)$", re.IGNORECASE)
TEXT_PROPERTY = "label"


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def pdk_layer_map():
    root = os.environ.get("PDK_ROOT", "")
    path = os.path.join(root, "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
    if not os.path.isfile(path):
        raise Unreadable("no ASAP7 layer map at " + path + " (PDK_ROOT)")
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise Unreadable(path + ": unparsed line: " + line.strip())
            names.setdefault((int(fields[2]), int(fields[3])), fields[0] + " " + fields[1])
    return path, names


# The LEF/DEF reader numbers the layers that the technology names without a
# number (placement blockages, regions) itself, and the numbers depend on
# the layers of the technology LEF. A small DEF read with the same
# technology and LEF shows which numbers they get.
PROBE_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
REGIONS 1 ;
    - probe ( 0 0 ) ( 100 100 ) + TYPE FENCE ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
END DESIGN
"""


def technology_layer_map():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    properties_file = os.path.join(platform, "KLayout", "asap7.lyp")
    technology_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (technology_file, properties_file, technology_lef):
        if not os.path.isfile(path):
            raise Unreadable("no " + path + " (FLOW_HOME)")
    names = {}

    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [technology_lef]
    options.lefdef_config.read_lef_with_def = False
    mapping = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    with tempfile.TemporaryDirectory() as folder:
        probe_file = os.path.join(folder, "probe.def")
        with open(probe_file, "w") as handle:
            handle.write(PROBE_DEF)
        probe = db.Layout()
        probe.read(probe_file, options)
    for index in probe.layer_indexes():
        info = probe.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)

    # The layer properties add the purposes that the layer map leaves out
    # (V0 to V9 pins)
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S.*?)\s*$", entry.findtext("name") or "")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return technology_file, properties_file, names


def shown(path):
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        root = os.environ.get(variable)
        if root and path.startswith(root.rstrip("/") + "/"):
            return "$" + variable + path[len(root.rstrip("/")):]
    return path


def layer_class(name):
    base_name = re.split(r"[\s.]", name)[0]
    return "metal" if METAL.match(base_name) else "base"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable("no file " + path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(path + ": " + str(error).splitlines()[0])
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(path + " has no cell " + top_name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(path + " has %d top cells (%s): name one" % (
                len(tops), " ".join(sorted(cell.name for cell in tops))))
        top = tops[0]
    return layout, top


# Flat shape counts come from each cell's own shapes times the number of
# times the cell is placed under the top, so that no layer is flattened
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    labelled = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        for cell_index, count in placements.items():
            shapes = layout.cell(cell_index).shapes(index)
            total += count * shapes.size()
            if shapes.size() and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                labelled.add((info.layer, info.datatype))
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts, labelled


def layer_shapes(layout, top, layer, store, flags):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = flags
    return db.Region(shapes, store)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Deep-mode booleans on one layer use little more than one core, so layers
# are shared out among worker processes. The workers are forked after both
# layouts are read and share them, and each keeps its own shape stores so
# that the hierarchy is built once per worker.
SHARED = {}


def compare(layer, labelled):
    if "polygons" not in SHARED:
        SHARED["polygons"] = db.DeepShapeStore()
        SHARED["labels"] = db.DeepShapeStore()
        SHARED["labels"].text_enlargement = 1
        SHARED["labels"].text_property_name = TEXT_PROPERTY
    old = SHARED["old"]
    new = SHARED["new"]
    begun = time.time()

    polygon_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    difference = (layer_shapes(*old, layer, SHARED["polygons"], polygon_flags)
                  ^ layer_shapes(*new, layer, SHARED["polygons"], polygon_flags)).merged()
    area = difference.area() * old[0].dbu ** 2
    shapes = difference.count()

    # Labels become small squares that carry their string as a property, and
    # only squares of the same string cancel
    if labelled:
        old_labels = layer_shapes(*old, layer, SHARED["labels"], db.Shapes.STexts)
        new_labels = layer_shapes(*new, layer, SHARED["labels"], db.Shapes.STexts)
        same = db.Region.SamePropertiesConstraint
        shapes += (old_labels.not_(new_labels, same) + new_labels.not_(old_labels, same)).count()
    return area, shapes, time.time() - begun


def main():
    parser = argparse.ArgumentParser(description="Mask-change list of two GDS by layer-by-layer XOR")
    parser.add_argument("old", metavar="A0.gds")
    parser.add_argument("new", metavar="NEW.gds")
    parser.add_argument("--old-top", help="top cell of A0 (default: its single top cell)")
    parser.add_argument("--new-top", help="top cell of the new GDS (default: its single top cell)")
    parser.add_argument("--out", required=True, help="mask-change list to write")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one core each")
    args = parser.parse_args()
    if args.threads < 1:
        raise Unreadable("--threads must be at least 1")
    started = time.time()

    # Inputs
    map_file, pdk_names = pdk_layer_map()
    technology_file, properties_file, technology_names = technology_layer_map()
    names = dict(technology_names)
    names.update(pdk_names)
    old = read_layout(args.old, args.old_top)
    new = read_layout(args.new, args.new_top)
    if old[0].dbu != new[0].dbu:
        raise Unreadable("database units differ: %g um in A0, %g um in the new GDS" % (old[0].dbu, new[0].dbu))
    digests = (digest(args.old), digest(args.new))
    print("read both layouts in %.0f s" % (time.time() - started), flush=True)

    old_counts, old_labelled = flat_counts(*old)
    new_counts, new_labelled = flat_counts(*new)
    layers = sorted(set(old_counts) | set(new_counts))
    print("counted shapes in %.0f s" % (time.time() - started), flush=True)
    unknown = ["%d/%d" % layer for layer in layers if layer not in names]
    if unknown:
        raise Unreadable("layers without an ASAP7 name: " + " ".join(unknown))

    # Layer by layer XOR
    SHARED["old"] = old
    SHARED["new"] = new
    labelled = old_labelled | new_labelled
    longest_first = sorted(layers, key=lambda layer: (layer not in labelled,
                                                      -old_counts.get(layer, 0) - new_counts.get(layer, 0)))
    results = {}
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as workers:
        jobs = {workers.submit(compare, layer, layer in labelled): layer for layer in longest_first}
        for job in as_completed(jobs):
            layer = jobs[job]
            results[layer] = job.result()
            print("%d/%d %s: XOR %.6f um2, %d shapes, %.1f s" % (
                layer + (names[layer],) + results[layer]), flush=True)
    rows = [(layer, names[layer], layer_class(names[layer]), old_counts.get(layer, 0), new_counts.get(layer, 0))
            + results[layer][:2] for layer in layers]
    print("compared %d layers in %.0f s" % (len(layers), time.time() - started), flush=True)

    # Verdict
    changed = [row for row in rows if row[5] > 0 or row[6] > 0]
    changed_base = [row for row in changed if row[2] == "base"]
    old_box = old[1].bbox()
    new_box = new[1].bbox()
    reasons = []
    if changed_base:
        reasons.append("base layers differ: " + ", ".join("%d/%d (%s)" % (row[0] + (row[1],)) for row in changed_base))
    if old_box != new_box:
        reasons.append("top-cell bounding boxes differ: A0 %s, new %s um" % (
            old_box.to_dtype(old[0].dbu), new_box.to_dtype(new[0].dbu)))
    if reasons:
        verdict = "MASK CHANGES FAIL: " + "; ".join(reasons)
    else:
        verdict = "MASK CHANGES PASS: only metal and via layers differ"

    # Mask-change list
    command = " ".join(["scripts/mask_changes.py"] + sys.argv[1:])
    lines = [
        "# Mask-change list, generated by scripts/mask_changes.py. Not edited by hand.",
        "# Command: " + command,
        "# A0:  %s  sha256 %s" % (args.old, digests[0]),
        "# New: %s  sha256 %s" % (args.new, digests[1]),
        "# Layer names from %s, %s and %s" % tuple(
            shown(path) for path in (map_file, technology_file, properties_file)),
        "",
        "Top cells: A0 %s %s um, new %s %s um" % (
            old[1].name, old_box.to_dtype(old[0].dbu), new[1].name, new_box.to_dtype(new[0].dbu)),
        "Each layer is compared by XOR over the whole top cell with its hierarchy. A label",
        "counts as changed when its string or place differs, and shapes are flat counts.",
        "",
        "%-8s %-22s %-6s %12s %12s %14s %10s %8s" % (
            "Layer", "Name", "Class", "Shapes A0", "Shapes new", "XOR area um2", "XOR shapes", "Changed"),
    ]
    for layer, name, kind, old_count, new_count, area, shapes in rows:
        lines.append("%-8s %-22s %-6s %12d %12d %14.6f %10d %8s" % (
            "%d/%d" % layer, name, kind, old_count, new_count, area, shapes,
            "yes" if area > 0 or shapes > 0 else "no"))
    lines.append("")
    if changed:
        lines.append("Changed layers: " + ", ".join("%d/%d (%s, %s)" % (row[0] + (row[1], row[2])) for row in changed))
    else:
        lines.append("Changed layers: none")
    lines.append(verdict)

    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    with open(args.out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)
    print("wrote %s in %.0f s" % (args.out, time.time() - started))
    print(verdict)
    return 1 if reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print("MASK CHANGES ERROR: " + str(error), file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print("MASK CHANGES ERROR: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(2)
