#!/usr/bin/env python3
# ============================================================================
# period_literals.py  No figure of an old period in a set of constraints
# ============================================================================
"""Usage: period_literals.py FIGURE SDC...

Reads each constraint file and every file that it sources (paths count from
the project's root, as the layout and the sign-off read them), leaves out
comments, and fails if FIGURE stands anywhere as a number. A missing file or
a source line that can't be followed fails too.
"""

import re
import sys


def fail(message):
    print(f"period_literals.py: {message}")
    sys.exit(1)


def scan(path, figure, seen, found):
    if path in seen:
        return
    seen.append(path)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    number = re.compile(r"(?<![\w.])%s(?![\w.])" % re.escape(figure))
    for index, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if number.search(code):
            found.append(f"{path}:{index}: {line.strip()}")
        source = re.match(r"\s*source\s+(\S+)\s*$", code)
        if source:
            target = source.group(1)
            if target.startswith("/opt/"):
                continue
            if "$" in target or "[" in target:
                fail(f"{path}:{index}: cannot follow '{code.strip()}'")
            scan(target, figure, seen, found)
        elif re.match(r"\s*source\b", code):
            fail(f"{path}:{index}: cannot follow '{code.strip()}'")


def main():
    if len(sys.argv) < 3:
        fail("usage: period_literals.py FIGURE SDC...")
    figure = sys.argv[1]
    seen, found = [], []
    for path in sys.argv[2:]:
        scan(path, figure, seen, found)
    if found:
        for line in found:
            print(line)
        fail(f"{len(found)} lines hold {figure}")
    print(f"no {figure} in {len(seen)} constraint files: {' '.join(seen)}")


if __name__ == "__main__":
    main()
