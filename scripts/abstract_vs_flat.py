#!/usr/bin/env python3
# ============================================================================
# abstract_vs_flat.py  Port slack of the abstract against flat timing
# ============================================================================

import argparse
import sys

FIELDS = ["group", "port", "direction", "check", "slack_ps", "startpoint", "endpoint"]


class Refused(Exception):
    pass


def read_slacks(path, check):
    """Port lines of one check from a listing of scripts/port_slack.tcl."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    title = None
    ended = False
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("# end:"):
            ended = True
            continue
        if line.startswith("#"):
            title = title or line[1:].strip()
            continue
        fields = line.split("\t")
        if fields == FIELDS:
            continue
        if len(fields) != len(FIELDS) or fields[2] not in ("input", "output"):
            raise Refused(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(FIELDS, fields))
        if row["check"] != check:
            continue
        if row["slack_ps"] not in ("unloaded", "untimed"):
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                raise Refused(f"{path}:{number}: slack '{row['slack_ps']}' is no number")
        if row["port"] in rows:
            raise Refused(f"{path}:{number}: {row['port']} {check} listed twice")
        rows[row["port"]] = row
    if not ended:
        raise Refused(f"{path} has no end line: its session did not finish")
    if not rows:
        raise Refused(f"{path} holds no {check} line")
    return title, rows


def port_key(name):
    base, _, bit = name.partition("[")
    return (base, int(bit.rstrip("]")) if bit else -1)


def fmt(value, width=9):
    return f"{value:{width}.1f}" if isinstance(value, float) else f"{value:>{width}}"


def main():
    parser = argparse.ArgumentParser(description="Join the abstract's and flat timing's port slack")
    parser.add_argument("--abstract-setup", required=True)
    parser.add_argument("--abstract-hold", required=True)
    parser.add_argument("--flat-setup", required=True)
    parser.add_argument("--flat-hold", required=True)
    parser.add_argument("--groups", default="in_* me_* reg_*")
    parser.add_argument("--limit", type=float, default=5.0, help="difference in ps above which a port is listed")
    parser.add_argument("--name", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    groups = options.groups.split()
    sides = {}
    titles = []
    problems = []
    try:
        for side, check, path in (
            ("abstract", "setup", options.abstract_setup),
            ("abstract", "hold", options.abstract_hold),
            ("flat", "setup", options.flat_setup),
            ("flat", "hold", options.flat_hold),
        ):
            title, rows = read_slacks(path, check)
            sides[(side, check)] = rows
            titles.append(f"{side} {check}: {title} ({path})")
    except Refused as error:
        print(f"ABSTRACT VS FLAT FAIL {options.name}: {error}")
        return 1

    # Every port on both sides, with a slack on both or unloaded on both
    table = {}
    unloaded = {}
    for check in ("setup", "hold"):
        abstract = sides[("abstract", check)]
        flat = sides[("flat", check)]
        for port in sorted(set(abstract) - set(flat), key=port_key):
            problems.append(f"{port} {check}: in the abstract, not found in flat timing")
        for port in sorted(set(flat) - set(abstract), key=port_key):
            problems.append(f"{port} {check}: in flat timing, not found in the abstract")
        for port in sorted(set(abstract) & set(flat), key=port_key):
            pair = (abstract[port], flat[port])
            if pair[0]["group"] != pair[1]["group"] or pair[0]["direction"] != pair[1]["direction"]:
                problems.append(f"{port} {check}: group or direction differs between the sides")
                continue
            states = [row["slack_ps"] if "slack" not in row else "timed" for row in pair]
            if "untimed" in states:
                problems.append(f"{port} {check}: no timed path, abstract {states[0]}, flat {states[1]}")
            elif states == ["unloaded", "unloaded"]:
                unloaded.setdefault(pair[0]["group"], set()).add(port)
            elif "unloaded" in states:
                problems.append(f"{port} {check}: abstract {states[0]}, flat {states[1]}")
            else:
                entry = table.setdefault(port, {"group": pair[0]["group"], "direction": pair[0]["direction"]})
                entry[check] = (pair[0]["slack"], pair[1]["slack"], pair[0]["slack"] - pair[1]["slack"],
                                pair[0], pair[1])
    for group in groups:
        members = [port for port, entry in table.items() if entry["group"] == group]
        if not members:
            problems.append(f"group {group}: no port with a slack on both sides")
        for port in members:
            for check in ("setup", "hold"):
                if check not in table[port]:
                    problems.append(f"{port}: no {check} slack on both sides")
    stray = sorted({entry["group"] for entry in table.values()} - set(groups))
    if stray:
        problems.append(f"groups not asked for: {', '.join(stray)}")

    lines = [f"Port slack of the abstract against flat timing {options.name}".rstrip(), ""]
    lines += titles
    lines += ["", "Slack in ps. The difference is the abstract's slack less the flat one, so a",
              "positive difference means the abstract reads more slack than flat timing.", ""]

    # Per group
    lines.append("Worst slack and largest difference by port group")
    header = (f"{'group':6} {'check':6} {'ports':>5} {'abstract':>9} {'at port':15} {'flat':>9} {'at port':15} "
              f"{'difference':>15} {'largest':>8} {'at port':15} {'over':>5}")
    lines += [header, "-" * len(header)]
    over = []
    for group in groups:
        members = sorted((port for port, entry in table.items() if entry["group"] == group), key=port_key)
        for check in ("setup", "hold"):
            rows = [(port, table[port][check]) for port in members if check in table[port]]
            if not rows:
                continue
            worst_abstract = min(rows, key=lambda item: item[1][0])
            worst_flat = min(rows, key=lambda item: item[1][1])
            largest = max(rows, key=lambda item: abs(item[1][2]))
            differences = [values[2] for port, values in rows]
            spread = f"{min(differences):+.1f} to {max(differences):+.1f}"
            above = [(group, check, port, values) for port, values in rows if abs(values[2]) > options.limit]
            over += above
            lines.append(f"{group:6} {check:6} {len(rows):5d} {fmt(worst_abstract[1][0])} {worst_abstract[0]:15} "
                         f"{fmt(worst_flat[1][1])} {worst_flat[0]:15} {spread:>15} {largest[1][2]:+8.1f} "
                         f"{largest[0]:15} {len(above):5d}")
    for group in groups:
        if group in unloaded:
            ports = sorted(unloaded[group], key=port_key)
            lines.append(f"{group:6} no path on either side, the input drives no timing check: {len(ports)} ports "
                         f"({', '.join(ports) if len(ports) < 4 else ports[0] + ' to ' + ports[-1]})")

    # Ports over the limit
    lines += ["", f"Ports whose difference exceeds {options.limit:.0f} ps: {len(over)} port checks"]
    header = f"{'group':8} {'port':18} {'dir':6} {'check':6} {'abstract':>9} {'flat':>9} {'diff':>7}  flat path"
    lines += [header, "-" * len(header)]
    for group, check, port, values in over:
        flat_row = values[4]
        lines.append(f"{group:8} {port:18} {table[port]['direction'][:3]:6} {check:6} {fmt(values[0])} {fmt(values[1])} "
                     f"{values[2]:+7.1f}  {flat_row['startpoint']} -> {flat_row['endpoint']}")
    if not over:
        lines.append("none")

    # Every port
    lines += ["", "Every port"]
    header = (f"{'group':8} {'port':18} {'dir':4} {'setup abs':>9} {'setup flat':>10} {'diff':>7} "
              f"{'hold abs':>9} {'hold flat':>9} {'diff':>7}")
    lines += [header, "-" * len(header)]
    for group in groups:
        for port in sorted({port for port, entry in table.items() if entry["group"] == group} |
                           unloaded.get(group, set()), key=port_key):
            if port not in table:
                lines.append(f"{group:8} {port:18} {'inp':4} {'no path':>9} {'no path':>10} {'':>7} {'no path':>9} {'no path':>9}")
                continue
            entry = table[port]
            setup = entry.get("setup", ("-", "-", 0.0))
            hold = entry.get("hold", ("-", "-", 0.0))
            lines.append(f"{group:8} {port:18} {entry['direction'][:3]:4} {fmt(setup[0])} {fmt(setup[1], 10)} {setup[2]:+7.1f} "
                         f"{fmt(hold[0])} {fmt(hold[1])} {hold[2]:+7.1f}")

    if problems:
        lines += ["", f"Problems: {len(problems)}"] + problems
        verdict = f"ABSTRACT VS FLAT FAIL {options.name}: {len(problems)} problems, first: {problems[0]}"
    else:
        verdict = (f"ABSTRACT VS FLAT DONE {options.name}: {len(table)} ports compared, "
                   f"{len(over)} port checks differ by more than {options.limit:.0f} ps")
    lines += ["", verdict]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    print(f"report: {options.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
