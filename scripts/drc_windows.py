#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Windows that the sign-off's DRC draws covered
# ============================================================================

# The sign-off clips each drawn window of the die into its own GDS and
# reports only how many it drew. The die is split into a grid of equal
# windows, and a window is placed on that grid by the median centre of the
# shapes that it holds. Shapes over 25 um on either side (rails, long
# wires, the die boundary) reach beyond the window and are left out. The
# union is therefore an estimate, as exact as the windows are full.

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db


def window_index(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres_x = []
    centres_y = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu >= 25 or box.height() * layout.dbu >= 25:
            continue
        centres_x.append((box.left + box.right) / 2 * layout.dbu)
        centres_y.append((box.bottom + box.top) / 2 * layout.dbu)
    if not centres_x:
        return None
    column = int(statistics.median(centres_x) / (width / columns))
    row = int(statistics.median(centres_y) / (height / rows))
    return (min(column, columns - 1), min(row, rows - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="folders of sign-off runs with a drc check")
    args = parser.parse_args()

    covered = set()
    failed = False
    print(f"{'run':48} {'drawn':>6} {'placed':>7} {'new':>5} {'union':>6}")
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            print(f"{run}: no drawn windows", file=sys.stderr)
            failed = True
            continue
        drawn = set()
        unplaced = 0
        for path in paths:
            index = window_index(path, *args.die, *args.grid)
            if index is None:
                unplaced += 1
            else:
                drawn.add(index)
        if unplaced:
            print(f"{run}: {unplaced} windows hold no shape to place them by", file=sys.stderr)
            failed = True
        new = drawn - covered
        covered |= drawn
        print(f"{run:48} {len(paths):6d} {len(drawn):7d} {len(new):5d} {len(covered):6d}")
    total = args.grid[0] * args.grid[1]
    print(f"windows covered {len(covered)} of {total}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
