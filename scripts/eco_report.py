#!/usr/bin/env python3
# ============================================================================
# eco_report.py  Changed cells, rerouted nets and ingress wires of an ECO
# ============================================================================
import argparse
import fnmatch
import hashlib
import os
import re
import sys


def stop(text):
    sys.stderr.write("eco_report: " + text + "\n")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# Only what the figures need is kept: each component's master and place,
# each pin's layer and place, a digest of each net's wiring, and the wiring
# itself of the nets that the pattern names.
class Layout:
    def __init__(self, path, pattern):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.cells = {}
        self.pins = {}
        self.wiring = {}
        self.routes = {}
        self.read(pattern)

    def statements(self, handle, end):
        text = []
        for line in handle:
            if line.startswith("END " + end):
                if "".join(text).strip():
                    stop("%s: a statement in %s has no closing ';'" % (self.path, end))
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(text)
                text = []
        stop("%s: section %s does not end" % (self.path, end))

    def read(self, pattern):
        if not os.path.isfile(self.path):
            stop(self.path + " is missing")
        sections = set()
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    self.design = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        stop("%s: DIEAREA is not a rectangle" % self.path)
                    self.die = numbers
                elif words[0] == "COMPONENTS":
                    sections.add("COMPONENTS")
                    for text in self.statements(handle, "COMPONENTS"):
                        self.component(text)
                elif words[0] == "PINS":
                    sections.add("PINS")
                    for text in self.statements(handle, "PINS"):
                        self.pin(text)
                elif words[0] == "NETS":
                    sections.add("NETS")
                    for text in self.statements(handle, "NETS"):
                        self.net(text, pattern)
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    sections.add("END")
        for needed in ("COMPONENTS", "PINS", "NETS", "END"):
            if needed not in sections:
                stop("%s has no %s" % (self.path, "END DESIGN" if needed == "END" else needed + " section"))
        if self.design is None or self.units is None or self.die is None:
            stop("%s lacks its DESIGN, UNITS or DIEAREA line" % self.path)

    def component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", text, re.S)
        if not match:
            stop("%s: unreadable component: %s" % (self.path, text.strip()[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        self.cells[name] = (master, place.groups()[1:] if place else None)

    def pin(self, text):
        match = re.match(r"\s*-\s+(\S+)", text)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            stop("%s: unreadable pin: %s" % (self.path, text.strip()[:80]))
        self.pins[match.group(1)] = (layer.group(1) if layer else None,
                                     tuple(int(value) for value in place.groups()) if place else None)

    def net(self, text, pattern):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            stop("%s: unreadable net: %s" % (self.path, text.strip()[:80]))
        name = match.group(1)
        at = text.find("+ ROUTED")
        wiring = text[at:] if at >= 0 else ""
        self.wiring[name] = hashlib.sha1(wiring.encode()).hexdigest() if wiring else None
        if fnmatch.fnmatchcase(name, pattern):
            self.routes[name] = wiring

    def edge(self, name):
        layer, place = self.pins[name]
        if place is None:
            return "unplaced"
        x, y = place
        low_x, low_y, high_x, high_y = self.die
        distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
        return min(distances, key=distances.get)


# Length of the wires of one net in DEF units. Each element after ROUTED or
# NEW is a layer and a path of points, where '*' repeats the last value;
# RECT patches and vias add no length.
def wire_length(wiring, path, name):
    length = 0
    for element in re.split(r"\bNEW\b|\+ ROUTED\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                previous = tokens[index - 1] if index > 0 else ""
                if previous not in ("RECT", "VIRTUAL"):
                    if len(values) < 2:
                        stop("%s: net %s has a point without two values" % (path, name))
                    last = points[-1] if points else (None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if x is None or y is None:
                        stop("%s: net %s starts a path with '*'" % (path, name))
                    points.append((x, y))
                index = closing + 1
            else:
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    return length


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Figures of an ECO between two routed DEF files")
parser.add_argument("start", help="routed DEF before the ECO")
parser.add_argument("final", help="routed DEF after the ECO")
parser.add_argument("--ports", default="in_*", help="pattern of the ports whose wires are measured")
parser.add_argument("--out", help="report file; the per-port table goes beside it as .tsv")
arguments = parser.parse_args()

start = Layout(arguments.start, arguments.ports)
final = Layout(arguments.final, arguments.ports)
if start.design != final.design:
    stop("the layouts are of %s and %s" % (start.design, final.design))
if start.units != final.units:
    stop("the layouts have %d and %d units a micron" % (start.units, final.units))
if start.die != final.die:
    stop("the die changed from %s to %s" % (start.die, final.die))

# Fillers come and go with every change in their rows, and are not counted
def counted(cells):
    return {name: cell for name, cell in cells.items() if not cell[0].startswith("FILLER")}


before = counted(start.cells)
after = counted(final.cells)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

rerouted = sorted(name for name, digest in final.wiring.items()
                  if name in start.wiring and start.wiring[name] != digest)
new_nets = sorted(name for name, digest in final.wiring.items() if name not in start.wiring and digest)
gone_nets = sorted(set(start.wiring) - set(final.wiring))

ports = sorted(name for name in final.pins if fnmatch.fnmatchcase(name, arguments.ports))
if not ports:
    stop("no port of %s matches %s" % (final.path, arguments.ports))
rows = []
for name in ports:
    if name not in start.pins:
        stop("port %s is not in %s" % (name, start.path))
    lengths = []
    for layout in (start, final):
        if name not in layout.routes or not layout.routes[name]:
            stop("%s: the net of port %s has no wires" % (layout.path, name))
        lengths.append(wire_length(layout.routes[name], layout.path, name) / layout.units)
    rows.append((name, start.edge(name), start.pins[name][0], lengths[0],
                 final.edge(name), final.pins[name][0], lengths[1]))

lines = []
lines.append("ECO of %s" % final.design)
lines.append("  from %s" % start.path)
lines.append("  to   %s" % final.path)
lines.append("")
lines.append("Changed cells, fillers aside")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    lines.append("  %-28s %6d" % (label, len(names)))
lines.append("  %-28s %6d" % ("all changes", len(added) + len(removed) + len(resized) + len(moved)))
lines.append("")
lines.append("Nets")
lines.append("  %-28s %6d" % ("rerouted", len(rerouted)))
lines.append("  %-28s %6d" % ("new, with wires", len(new_nets)))
lines.append("  %-28s %6d" % ("gone", len(gone_nets)))
lines.append("")
lines.append("Wires of the ports %s, from each pin to its net's cells (um)" % arguments.ports)
lines.append("  %-10s %-6s %-6s %8s %8s %8s %8s" % ("layout", "edge", "layer", "ports", "total", "mean", "longest"))
for label, offset in (("start", 1), ("final", 4)):
    lengths = [row[offset + 2] for row in rows]
    for edge in sorted(set(row[offset] for row in rows)):
        for layer in sorted(set(str(row[offset + 1]) for row in rows if row[offset] == edge)):
            chosen = [row[offset + 2] for row in rows if row[offset] == edge and str(row[offset + 1]) == layer]
            lines.append("  %-10s %-6s %-6s %8d %8.1f %8.1f %8.1f" % (
                label, edge, layer, len(chosen), sum(chosen), sum(chosen) / len(chosen), max(chosen)))
    lines.append("  %-10s %-6s %-6s %8d %8.1f %8.1f %8.1f" % (
        label, "all", "", len(lengths), sum(lengths), sum(lengths) / len(lengths), max(lengths)))

report = "\n".join(lines) + "\n"
sys.stdout.write(report)
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(report)
    with open(os.path.splitext(arguments.out)[0] + ".tsv", "w") as handle:
        handle.write("port\tstart_edge\tstart_layer\tstart_um\tfinal_edge\tfinal_layer\tfinal_um\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%.3f\t%s\t%s\t%.3f\n" % row)
