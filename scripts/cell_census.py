#!/usr/bin/env python3
# ============================================================================
# cell_census.py  Placed cells and hold buffers per level
# ============================================================================
"""Counts the placed standard cells of each level's routed netlist, without
fill, taps and blocks, and among them the hold buffers that timing repair
named hold<N>. Usage: cell_census.py LEVEL=NETLIST[xCOPIES] ..."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(", re.M)


def census(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if not modules:
        raise ValueError(f"{path} holds no module")
    counts = {"placed": 0, "hold": 0, "fill": 0, "tap": 0, "blocks": 0}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            counts["blocks"] += 1
        elif master.startswith("FILLER") or master.startswith("DECAP"):
            counts["fill"] += 1
        elif master.startswith("TAPCELL"):
            counts["tap"] += 1
        else:
            counts["placed"] += 1
            if re.match(r"\\?hold\d+$", name):
                counts["hold"] += 1
    if counts["placed"] == 0:
        raise ValueError(f"{path} holds no standard cell")
    return counts


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    total = {"placed": 0, "hold": 0}
    print(f"{'level':<14} {'copies':>6} {'placed':>9} {'hold':>7} {'placed, all':>12} {'hold, all':>10}")
    for argument in arguments:
        level, _, spec = argument.partition("=")
        path, _, copies = spec.partition("x") if re.search(r"x\d+$", spec) else (spec, "", "1")
        copies = int(copies or 1)
        try:
            counts = census(path)
        except (OSError, ValueError) as error:
            sys.exit(f"cell census: {error}")
        total["placed"] += counts["placed"] * copies
        total["hold"] += counts["hold"] * copies
        print(f"{level:<14} {copies:>6} {counts['placed']:>9,} {counts['hold']:>7,} "
              f"{counts['placed'] * copies:>12,} {counts['hold'] * copies:>10,}")
    print(f"{'design':<14} {'':>6} {'':>9} {'':>7} {total['placed']:>12,} {total['hold']:>10,}")


if __name__ == "__main__":
    main(sys.argv[1:])
