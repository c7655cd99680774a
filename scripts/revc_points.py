#!/usr/bin/env python3
# ============================================================================
# revc_points.py  Rev C's differing points against the counter registers
# ============================================================================

import sys

COUNTERS = ("group_count", "load_count", "drop_count", "stall_count")


def stop(text):
    sys.stderr.write("revc_points: " + text + "\n")
    sys.exit(1)


if len(sys.argv) != 2:
    stop("usage: revc_points.py DIFFERING_POINTS.txt")

try:
    with open(sys.argv[1]) as points_file:
        listed = [line.strip() for line in points_file if line.strip()]
except OSError as error:
    stop(str(error))

expected = {f"u_core_regs.{counter}[{bit}]" for counter in COUNTERS for bit in range(32)}
found = set(listed)

if len(found) != len(listed):
    stop(f"{len(listed) - len(found)} points listed twice")
extra = sorted(found - expected)
missing = sorted(expected - found)
for name in extra:
    print(f"differs, not a counter register: {name}")
for name in missing:
    print(f"counter register not listed as differing: {name}")
if extra or missing:
    stop(f"{len(extra)} points differ beyond the counters, {len(missing)} counter registers do not differ")

print(f"PASS the {len(found)} differing points are exactly the four counters' registers")
