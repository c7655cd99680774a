#!/usr/bin/env python3
# ============================================================================
# view_margins.py  Margins in a timing view's arcs, from the reference
# ============================================================================

import argparse
import math
import re
import sys

FIELDS = ["group", "port", "direction", "check", "slack_ps", "startpoint", "endpoint"]
STATES = ("absent", "unconnected", "nopath", "untimed")

# Timing types of the arcs that decide each check
CHECK_TYPES = {
    ("input", "setup"): ("setup_rising", "setup_falling"),
    ("input", "hold"): ("hold_rising", "hold_falling"),
    ("output", "setup"): ("rising_edge", "falling_edge", "combinational"),
    ("output", "hold"): ("rising_edge", "falling_edge", "combinational"),
}
# Tables that a margin shifts: the constraint of a check arc, the delay of
# a delay arc (its transitions stay)
SHIFTED_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


class Refused(Exception):
    pass


def read_listing(path):
    rows = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("# end:"):
                ended = True
                continue
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == FIELDS:
                continue
            if len(fields) != len(FIELDS) or fields[3] not in ("setup", "hold"):
                raise Refused(f"{path}:{number}: cannot read '{line}'")
            if fields[4] in STATES:
                continue
            try:
                rows[(fields[1], fields[3])] = (fields[2], float(fields[4]))
            except ValueError:
                raise Refused(f"{path}:{number}: slack '{fields[4]}' is no number")
    if not ended:
        raise Refused(f"{path} has no end line")
    if not rows:
        raise Refused(f"{path} holds no timed port")
    return rows


def pin_blocks(text):
    """(name, start, end) of every pin group of the cell, end after its closing brace."""
    blocks = []
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n', text):
        end = text.find("\n    }\n", match.end())
        if end < 0:
            raise Refused(f"pin {match.group(1)} has no end")
        blocks.append((match.group(1), match.start() + 1, end + len("\n    }\n")))
    return blocks


def timing_groups(pin_text):
    """Text of each timing group of a pin, with its timing type."""
    groups = []
    for match in re.finditer(r"      timing\(\) \{\n", pin_text):
        end = pin_text.find("\n      }\n", match.end())
        if end < 0:
            raise Refused("a timing group has no end")
        body = pin_text[match.start():end + len("\n      }\n")]
        kind = re.search(r"timing_type : (\w+);", body)
        groups.append((kind.group(1) if kind else "combinational", body, match.start(), end + len("\n      }\n")))
    return groups


def shift_group(body, delta):
    """The group with delta added to every value of its shifted tables."""
    def shift_table(match):
        values = match.group(2)
        shifted = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?",
                         lambda number: f"{float(number.group(0)) + delta:.2f}", values)
        return match.group(1) + shifted + match.group(3)
    pattern = r"((?:%s)\([^)]*\) \{\n values\()([^;]*?)(\);)" % "|".join(SHIFTED_TABLES)
    result, count = re.subn(pattern, shift_table, body)
    if count == 0:
        raise Refused("a timing group has no table to shift")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write margins into a timing view's arcs")
    parser.add_argument("--view", required=True, help="the view as written")
    parser.add_argument("--abstract", help="port slack of that view with its port constraints")
    parser.add_argument("--reference", help="port slack of the routed reference, same mode and corner")
    parser.add_argument("--alter", action="append", default=[],
                        help="PORT:CHECK:PS, shift that check's arcs in place (a bad view for negative runs)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="margins written, one line a port and check")
    options = parser.parse_args()

    try:
        with open(options.view) as handle:
            text = handle.read()
        margins = {}
        if options.abstract or options.reference:
            if not (options.abstract and options.reference):
                raise Refused("--abstract and --reference go together")
            abstract = read_listing(options.abstract)
            reference = read_listing(options.reference)
            if set(abstract) != set(reference):
                missing = sorted(set(abstract) ^ set(reference))
                raise Refused(f"the listings differ in {len(missing)} port checks, first {missing[0]}")
            for key, (direction, slack) in abstract.items():
                optimism = slack - reference[key][1]
                if optimism > 0:
                    # Rounded up to the listing's 0.01 ps
                    margins[key] = (direction, math.ceil(optimism * 100 - 1e-6) / 100 + 0.01)
        alters = {}
        for item in options.alter:
            port, check, value = item.rsplit(":", 2)
            alters[(port, check)] = float(value)

        pieces = []
        position = 0
        written = []
        found = set()
        for name, start, end in pin_blocks(text):
            pin_text = text[start:end]
            direction = re.search(r"direction : (\w+);", pin_text)
            direction = direction.group(1) if direction else ""
            groups = timing_groups(pin_text)
            for check in ("setup", "hold"):
                if (name, check) in alters:
                    found.add((name, check))
                    types = CHECK_TYPES[(direction, check)]
                    delta = alters[(name, check)]
                    for kind, body, group_start, group_end in reversed(groups):
                        if kind in types:
                            pin_text = pin_text[:group_start] + shift_group(body, delta) + pin_text[group_end:]
                    groups = timing_groups(pin_text)
            copies = []
            for check in ("setup", "hold"):
                if (name, check) not in margins:
                    continue
                listed_direction, margin = margins[(name, check)]
                if listed_direction != direction:
                    raise Refused(f"{name} is {direction} in the view and {listed_direction} in the listing")
                types = CHECK_TYPES[(direction, check)]
                # A check arc grows by the margin. A delay arc is copied, later
                # for setup and earlier for hold, so that the other check keeps
                # the arcs as written.
                delta = -margin if (direction, check) == ("output", "hold") else margin
                chosen = [body for kind, body, group_start, group_end in groups if kind in types]
                if not chosen:
                    raise Refused(f"{name} has no {check} arc for a margin of {margin:.2f} ps")
                copies.append(f"      /* {check} margin {margin:.2f} ps */\n")
                copies += [shift_group(body, delta) for body in chosen]
                written.append((name, direction, check, margin, len(chosen)))
            if copies:
                last_end = groups[-1][3]
                pin_text = pin_text[:last_end] + "".join(copies) + pin_text[last_end:]
            pieces.append(text[position:start])
            pieces.append(pin_text)
            position = end
        pieces.append(text[position:])
        missing = set(margins) - {(name, check) for name, direction, check, margin, count in written}
        if missing:
            raise Refused(f"{len(missing)} margins found no pin, first {sorted(missing)[0]}")
        if set(alters) - found:
            raise Refused(f"no pin for {sorted(set(alters) - found)[0]}")
    except (Refused, OSError) as error:
        print(f"VIEW MARGINS FAIL {options.view}: {error}")
        return 1

    result = "".join(pieces)
    if written:
        largest = max(written, key=lambda item: item[3])
        note = (f"/* Margins from scripts/view_margins.py: {len(written)} port checks, the largest "
                f"{largest[3]:.2f} ps ({largest[0]} {largest[2]}), where this view read more slack than\n"
                f"   the routed top over the partitions' routed netlists, with no reconvergence credit, at\n"
                f"   the budget's BUFx4_ASAP7_75t_R and 5 fF. */\n")
    else:
        note = "/* Margins from scripts/view_margins.py: none needed. */\n"
    if alters:
        note += "/* Altered for a negative run: " + ", ".join(f"{port} {check} {value:+.2f} ps" for (port, check), value in alters.items()) + " */\n"
    with open(options.out, "w") as handle:
        handle.write(note + result)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("port\tdirection\tcheck\tmargin_ps\tarcs\n")
            for name, direction, check, margin, count in written:
                handle.write(f"{name}\t{direction}\t{check}\t{margin:.2f}\t{count}\n")
    print(f"wrote {options.out}: {len(written)} margins" + (f", largest {max(item[3] for item in written):.2f} ps" if written else "")
          + (f", {len(alters)} arcs altered" if alters else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
