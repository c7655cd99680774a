#!/usr/bin/env python3
# ============================================================================
# mask_alter.py  Altered GDS copies for the mask-change check
# ============================================================================

# Two changes can be made to the top cell of a copy. A metal change adds one
# M3 rectangle where the top has no M3. A base change moves one standard
# cell of the top by one placement site, which moves its wells, implants,
# active, gates and local interconnect together with its M1.

import argparse
import os
import re
import sys

import klayout.db as db

M3 = (30, 0)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def stop(text):
    print("mask_alter: " + text, file=sys.stderr)
    sys.exit(2)


def site_width():
    lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef",
                       "asap7sc7p5t_28_R_1x_220121a.lef")
    if not os.path.isfile(lef):
        stop("no " + lef + " (FLOW_HOME)")
    with open(lef) as handle:
        size = re.search(r"^SITE\s+asap7sc7p5t\b.*?^\s*SIZE\s+(\S+)\s+BY", handle.read(), re.M | re.S)
    if not size:
        stop(lef + " gives no size of site asap7sc7p5t")
    return float(size.group(1))


# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
def add_metal(layout, top):
    layer = layout.layer(*M3)
    width = round(0.018 / layout.dbu)
    length = round(0.144 / layout.dbu)
    step = round(1.0 / layout.dbu)
    centre = top.bbox().center()
    for offset in range(0, max(top.bbox().width(), top.bbox().height()) // 2, step):
        box = db.Box(centre.x + offset, centre.y, centre.x + offset + width, centre.y + length)
        if top.begin_shapes_rec_touching(layer, box.enlarged(width, width)).at_end():
            top.shapes(layer).insert(box)
            return "added M3 rectangle %s um to %s" % (box.to_dtype(layout.dbu), top.name)
    stop("no free place for an M3 rectangle in " + top.name)


def move_cell(layout, top):
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if STANDARD_CELL.search(name) and not FILL_CELL.match(name) and instance.size() == 1:
            candidates.append((instance.trans.disp.y, instance.trans.disp.x, name, instance))
    if not candidates:
        stop(top.name + " places no standard cell")
    _, _, name, instance = min(candidates, key=lambda candidate: candidate[:3])
    before = instance.trans.disp
    instance.transform(db.Trans(round(site_width() / layout.dbu), 0))
    label = instance.property(1) or "unnamed"
    return "moved %s (%s) by one site from %s to %s um" % (
        label, name, before.to_dtype(layout.dbu), instance.trans.disp.to_dtype(layout.dbu))


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with one metal or one base change")
    parser.add_argument("source", metavar="IN.gds")
    parser.add_argument("copy", metavar="OUT.gds")
    parser.add_argument("--change", choices=("metal", "base"), required=True)
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        stop("no file " + args.source)
    layout = db.Layout()
    layout.read(args.source)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            stop(args.source + " has no cell " + args.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(args.source + " has %d top cells: name one" % len(tops))
        top = tops[0]

    done = add_metal(layout, top) if args.change == "metal" else move_cell(layout, top)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.copy, options)
    print(done)
    print("wrote " + args.copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
