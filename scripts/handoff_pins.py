#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py  Pin table of a routed level, by edge
# ============================================================================

import argparse
import csv
import os
import sys

EDGES = ("north", "east", "south", "west")

# Corner of a pin shape after the pin's orientation, for a shape corner (x, y)
# given around the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    print(f"handoff_pins.py: {text}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# DEF
# ============================================================================
def read_def(path):
    """Database units, die box and the statements of the PINS section."""
    units = None
    die = None
    statements = []
    in_pins = False
    text = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.extend(words)
            if words[-1] == ";":
                statements.append(text)
                text = []
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA ahead of its pins")
    if not in_pins:
        fail(f"{path} has no PINS section")
    if text:
        fail(f"{path}: the last pin has no closing semicolon")
    return units, die, statements


def parse_pin(words):
    """Name, direction, use, shapes (layer and box) and placements of a pin."""
    if words[0] != "-":
        fail(f"unreadable pin statement: {' '.join(words[:8])}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": [], "places": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            box = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            pin["shapes"].append((words[index + 1], box))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            pin["places"].append((x, y, words[index + 5]))
            index += 6
            continue
        index += 1
    return pin


# ============================================================================
# Pins on the die's edges
# ============================================================================
def pin_row(pin, units, die):
    if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
        fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes and "
             f"{len(pin['places'])} placements, where one of each is expected")
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    origin_x, origin_y, orientation = pin["places"][0]
    if orientation not in ORIENTATIONS:
        fail(f"pin {pin['name']} has the unknown orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    corners = [turn(x1, y1), turn(x2, y2)]
    low_x = origin_x + min(point[0] for point in corners)
    high_x = origin_x + max(point[0] for point in corners)
    low_y = origin_y + min(point[1] for point in corners)
    high_y = origin_y + max(point[1] for point in corners)

    die_low_x, die_low_y, die_high_x, die_high_y = die
    touching = [edge for edge, touches in (
        ("north", high_y == die_high_y),
        ("east", high_x == die_high_x),
        ("south", low_y == die_low_y),
        ("west", low_x == die_low_x),
    ) if touches]
    if len(touching) != 1:
        fail(f"pin {pin['name']} touches {len(touching)} die edges ({', '.join(touching) or 'none'})")
    edge = touching[0]

    centre_x = (low_x + high_x) / 2 / units
    centre_y = (low_y + high_y) / 2 / units
    position = centre_x - die_low_x / units if edge in ("north", "south") else centre_y - die_low_y / units
    direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
    if direction is None:
        fail(f"pin {pin['name']} has no known direction")
    return {
        "port": pin["name"],
        "direction": direction,
        "edge": edge,
        "layer": layer,
        "position_um": position,
        "x_um": centre_x,
        "y_um": centre_y,
    }


def main():
    parser = argparse.ArgumentParser(description="Pin table of a routed level, by edge")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("output", help="CSV file to write")
    arguments = parser.parse_args()

    units, die, statements = read_def(arguments.def_file)
    rows = []
    for words in statements:
        pin = parse_pin(words)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rows.append(pin_row(pin, units, die))
    if not rows:
        fail(f"{arguments.def_file} has no signal pin")

    # Along each edge from its west or south end
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["position_um"], row["port"]))
    temporary = arguments.output + ".tmp"
    with open(temporary, "w", newline="") as target:
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(["port", "direction", "edge", "layer", "position_um", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"],
                             f"{row['position_um']:.3f}", f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
    os.replace(temporary, arguments.output)

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print(f"wrote {arguments.output}: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))


if __name__ == "__main__":
    main()
