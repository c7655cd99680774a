# ============================================================================
# slvt_share.py  Share of SLVT cells in the routed netlists
# ============================================================================
# Usage: slvt_share.py LIMIT_PERCENT LEVEL=NETLIST.v[xCOUNT] ...
#
# Counts the standard-cell instances of each level's final netlist by
# threshold flavor (the suffix _R, _L or _SL of the ASAP7 cell names),
# leaving out fillers, taps and decaps, and the whole design with each level
# counted as often as it is instantiated (xCOUNT). Exit 1 if the design's
# SLVT share is over the limit, and exit 2 if a netlist is missing, holds no
# cell or a cell without a known flavor.

import re
import sys


def stop(text, code=2):
    sys.stderr.write("slvt_share: " + text + "\n")
    sys.exit(code)


if len(sys.argv) < 3:
    stop("usage: slvt_share.py LIMIT_PERCENT LEVEL=NETLIST.v[xCOUNT] ...")
try:
    limit = float(sys.argv[1])
except ValueError:
    stop("limit " + sys.argv[1] + " is not a number")

instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
total_cells = 0
total_slvt = 0
lines = ["%-12s %6s %9s %9s %8s" % ("level", "copies", "cells", "SLVT", "share")]
for argument in sys.argv[2:]:
    match = re.match(r"^([\w]+)=(.+?)(?:x(\d+))?$", argument)
    if not match:
        stop("argument " + argument + " is not LEVEL=NETLIST.v[xCOUNT]")
    level, netlist, copies = match.group(1), match.group(2), int(match.group(3) or 1)
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        stop("%s: %s" % (netlist, error))
    cells = 0
    slvt = 0
    for master, _ in instance.findall(text):
        if master in keywords:
            continue
        if re.match(r"^(FILLER|TAPCELL|DECAP)", master):
            continue
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavor is None:
            if master.startswith("fakeram") or master.startswith("wdec_"):
                continue
            stop("%s: cell %s has no known threshold flavor" % (netlist, master))
        cells += 1
        if flavor.group(1) == "SL":
            slvt += 1
    if cells == 0:
        stop(netlist + " holds no standard cell")
    lines.append("%-12s %6d %9d %9d %7.1f%%" % (level, copies, cells, slvt, 100.0 * slvt / cells))
    total_cells += copies * cells
    total_slvt += copies * slvt

share = 100.0 * total_slvt / total_cells
lines.append("%-12s %6s %9d %9d %7.1f%%" % ("design", "", total_cells, total_slvt, share))
print("\n".join(lines))
if share > limit:
    print("SLVT share %.1f%% is over the limit of %.1f%%" % (share, limit))
    sys.exit(1)
print("SLVT share %.1f%% is within the limit of %.1f%%" % (share, limit))
