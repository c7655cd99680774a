#!/usr/bin/env python3
# ============================================================================
# view_check.py  Hand-off timing view against the routed reference
# ============================================================================

import argparse
import glob
import os
import re
import sys

FIELDS = ["group", "port", "direction", "check", "slack_ps", "startpoint", "endpoint"]
STATES = ("absent", "unconnected", "nopath", "untimed")
BUDGET = "budget"


class Refused(Exception):
    pass


def read_listing(path):
    """Rows of a listing of scripts/port_slack.tcl, by (port, check)."""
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
        if len(fields) != len(FIELDS) or fields[2] not in ("input", "output") or fields[3] not in ("setup", "hold"):
            raise Refused(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(FIELDS, fields))
        if row["slack_ps"] not in STATES:
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                raise Refused(f"{path}:{number}: slack '{row['slack_ps']}' is no number")
        key = (row["port"], row["check"])
        if key in rows:
            raise Refused(f"{path}:{number}: {row['port']} {row['check']} listed twice")
        rows[key] = row
    if not ended:
        raise Refused(f"{path} has no end line: its session did not finish")
    if not rows:
        raise Refused(f"{path} holds no port line")
    return title, rows


def port_key(name):
    base, _, bit = name.partition("[")
    return (base, int(bit.rstrip("]")) if bit else -1)


def read_causes(path, revision):
    """Listed pessimism: revisions, port (regular expression), check, bound in ps and cause."""
    causes = []
    if not path:
        return causes
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 5 or fields[2] not in ("setup", "hold", "both"):
            raise Refused(f"{path}:{number}: cannot read '{line}'")
        names, pattern, check, bound, cause = fields
        try:
            bound = float(bound)
        except ValueError:
            raise Refused(f"{path}:{number}: bound '{bound}' is no number")
        if revision in names.split(",") or names == "all":
            causes.append((re.compile(pattern + "$"), check, bound, cause))
    return causes


def cause_of(causes, port, check, pessimism):
    """The listed cause of a port's pessimism, or None; a cause holds up to its bound."""
    for pattern, listed_check, bound, cause in causes:
        if pattern.match(port) and listed_check in (check, "both") and pessimism <= bound:
            return cause
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing view with the routed reference")
    parser.add_argument("--dir", required=True, help="folder of the listings SIDE.MODE.CORNER.DRIVE.ports")
    parser.add_argument("--name", required=True, help="revision")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--drives", required=True, help="drive tags, the budget's first")
    parser.add_argument("--optimism", type=float, default=1.0)
    parser.add_argument("--pessimism", type=float, default=5.0)
    parser.add_argument("--causes", default="", help="listed pessimism")
    parser.add_argument("--misses", default="", help="signoff/pending, for ports whose reference misses")
    parser.add_argument("--level", default="", help="the level's name in signoff/pending")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modes = options.modes.split()
    corners = options.corners.split()
    drives = options.drives.split()
    if drives[0] != BUDGET:
        print(f"VIEW CHECK FAIL {options.name}: the first drive must be {BUDGET}")
        return 2

    problems = []
    try:
        causes = read_causes(options.causes, options.name)
        pending = ""
        if options.misses:
            with open(options.misses) as handle:
                pending = handle.read()
        listings = {}
        for mode in modes:
            for corner in corners:
                for drive in drives:
                    for side in ("abstract", "reference"):
                        path = os.path.join(options.dir, f"{side}.{mode}.{corner}.{drive}.ports")
                        listings[(side, mode, corner, drive)] = read_listing(path)
        extra = set(glob.glob(os.path.join(options.dir, "*.ports"))) - {
            os.path.join(options.dir, f"{side}.{mode}.{corner}.{drive}.ports")
            for side, mode, corner, drive in listings}
    except (Refused, OSError) as error:
        print(f"VIEW CHECK FAIL {options.name}: {error}")
        return 1

    lines = [f"Hand-off timing view of {options.name} against the routed reference", ""]
    lines += ["Abstract: the top's timing view of the mode and corner in a wrapper, with the",
              "hand-off's port constraints. Reference: the routed top over the partitions'",
              "routed netlists and parasitics, with the hand-off's constraints of the mode and",
              "no clock reconvergence credit. Slack in ps; the difference is the abstract's",
              "slack less the reference's, so a positive difference is optimism.", ""]
    for key in sorted(listings):
        if key[3] == BUDGET:
            lines.append(f"{key[0]:9} {key[1]:5} {key[2]:7} {listings[key][0]}")
    lines.append("")

    # Join
    compared = {}
    absent = {}
    unconnected = {}
    for mode in modes:
        for corner in corners:
            for drive in drives:
                abstract = listings[("abstract", mode, corner, drive)][1]
                reference = listings[("reference", mode, corner, drive)][1]
                where = f"{mode} {corner} {drive}"
                for key in sorted(set(abstract) ^ set(reference), key=lambda item: (port_key(item[0]), item[1])):
                    side = "abstract" if key in abstract else "reference"
                    problems.append(f"{key[0]} {key[1]} ({where}): only in the {side}")
                for key in sorted(set(abstract) & set(reference), key=lambda item: (port_key(item[0]), item[1])):
                    a_row, r_row = abstract[key], reference[key]
                    if a_row["direction"] != r_row["direction"]:
                        problems.append(f"{key[0]} {key[1]} ({where}): direction differs")
                        continue
                    a_state = a_row["slack_ps"] if "slack" not in a_row else "timed"
                    r_state = r_row["slack_ps"] if "slack" not in r_row else "timed"
                    if (a_state, r_state) == ("timed", "timed"):
                        compared[(mode, corner, drive) + key] = (a_row["slack"], r_row["slack"], a_row, r_row)
                    elif (a_state, r_state) == ("absent", "absent"):
                        absent.setdefault(mode, set()).add(key[0])
                    elif (a_state, r_state) == ("nopath", "unconnected"):
                        unconnected.setdefault(mode, set()).add(key[0])
                    else:
                        problems.append(f"{key[0]} {key[1]} ({where}): abstract {a_state}, reference {r_state}")

    def rows_of(mode=None, corner=None, drive=None, check=None, direction=None):
        for key, value in compared.items():
            if mode and key[0] != mode or corner and key[1] != corner or drive and key[2] != drive:
                continue
            if check and key[4] != check or direction and value[2]["direction"] != direction:
                continue
            yield key, value

    # Bars at the budget's drive
    optimistic = []
    pessimistic = []
    listed = []
    below = []
    misses = []
    for key, (a_slack, r_slack, a_row, r_row) in rows_of(drive=BUDGET):
        mode, corner, drive, port, check = key
        difference = a_slack - r_slack
        if difference > options.optimism:
            optimistic.append((difference, key, a_slack, r_slack))
        if difference < -options.pessimism:
            cause = cause_of(causes, port, check, -difference)
            (listed if cause else pessimistic).append((difference, key, a_slack, r_slack, cause))
        if r_slack < 0:
            misses.append((r_slack, key, a_slack))
        elif a_slack < 0:
            below.append((a_slack, key, r_slack))
    for slack, key, a_slack in misses:
        tag = f"{options.level}:view:{key[3]}"
        if tag not in pending:
            problems.append(f"{key[3]} {key[4]} ({key[0]} {key[1]}): the reference reads {slack:.1f} ps, "
                            f"and signoff/pending has no row {tag}")
    for difference, key, a_slack, r_slack in optimistic:
        problems.append(f"{key[3]} {key[4]} ({key[0]} {key[1]}): abstract {a_slack:.1f}, reference {r_slack:.1f}, "
                        f"{difference:+.1f} ps optimistic")
    for difference, key, a_slack, r_slack, cause in pessimistic:
        problems.append(f"{key[3]} {key[4]} ({key[0]} {key[1]}): abstract {a_slack:.1f}, reference {r_slack:.1f}, "
                        f"{difference:+.1f} ps pessimistic with no listed cause")
    for slack, key, r_slack in below:
        problems.append(f"{key[3]} {key[4]} ({key[0]} {key[1]}): the abstract reads {slack:.1f} ps "
                        f"where the reference reads {r_slack:.1f}")

    # Summary by mode, corner, check and port group
    lines.append(f"At the budget's drive ({BUDGET}), by mode, corner, check and port group")
    header = (f"{'mode':5} {'corner':7} {'check':5} {'group':6} {'ports':>5} {'worst abs':>9} {'worst ref':>9} "
              f"{'most optimistic':>24} {'most pessimistic':>24}")
    lines += [header, "-" * len(header)]
    groups = sorted({value[2]["group"] for value in compared.values()})
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                for group in groups:
                    rows = [(key, value) for key, value in rows_of(mode, corner, BUDGET, check) if value[2]["group"] == group]
                    if not rows:
                        continue
                    worst_a = min(value[0] for key, value in rows)
                    worst_r = min(value[1] for key, value in rows)
                    high = max(rows, key=lambda item: item[1][0] - item[1][1])
                    low = min(rows, key=lambda item: item[1][0] - item[1][1])
                    lines.append(f"{mode:5} {corner:7} {check:5} {group:6} {len(rows):5d} {worst_a:9.1f} {worst_r:9.1f} "
                                 f"{high[1][0] - high[1][1]:+7.1f} {high[0][3]:>16} {low[1][0] - low[1][1]:+7.1f} {low[0][3]:>16}")
    lines.append("")

    # Other drives
    lines.append("Every drive: worst optimism (abstract less reference) by direction and check")
    header = f"{'drive':7} {'direction':9} {'check':5} {'optimism':>8}  at"
    lines += [header, "-" * len(header)]
    worst_hold_input = None
    for drive in drives:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                rows = list(rows_of(drive=drive, check=check, direction=direction))
                if not rows:
                    continue
                key, value = max(rows, key=lambda item: item[1][0] - item[1][1])
                difference = value[0] - value[1]
                lines.append(f"{drive:7} {direction:9} {check:5} {difference:+8.1f}  {key[3]} ({key[0]} {key[1]})")
                if direction == "input" and check == "hold" and (worst_hold_input is None or difference > worst_hold_input[0]):
                    worst_hold_input = (difference, drive, key)
    lines.append("")

    # Absent and unconnected
    for mode in modes:
        names = sorted(absent.get(mode, ()), key=port_key)
        lines.append(f"Absent by design in {mode}: {len(names)} ports ({', '.join(names)})")
        names = sorted(unconnected.get(mode, ()), key=port_key)
        text = ", ".join(names) if len(names) < 4 else f"{names[0]} to {names[-1]}"
        lines.append(f"Unconnected inputs in {mode}: {len(names)} ports ({text})")
    lines.append("")

    # Listed ports
    lines.append(f"Ports over {options.pessimism:.0f} ps pessimistic with a listed cause: {len(listed)} port checks")
    for difference, key, a_slack, r_slack, cause in sorted(listed, key=lambda item: item[0])[:40]:
        lines.append(f"  {key[3]:16} {key[4]:5} {key[0]:5} {key[1]:7} {a_slack:9.1f} {r_slack:9.1f} {difference:+7.1f}  {cause}")
    if len(listed) > 40:
        lines.append(f"  and {len(listed) - 40} more")
    lines.append(f"Ports whose reference misses its budget: {len(misses)} port checks")
    for slack, key, a_slack in misses:
        lines.append(f"  {key[3]:16} {key[4]:5} {key[0]:5} {key[1]:7} reference {slack:.1f}, abstract {a_slack:.1f}")
    lines.append("")

    budget_rows = list(rows_of(drive=BUDGET))
    if not budget_rows:
        problems.append("no port check compared at the budget's drive")
    if extra:
        problems.append(f"listings not asked for: {', '.join(sorted(os.path.basename(path) for path in extra))}")
    for drive in drives:
        if not any(True for _ in rows_of(drive=drive)):
            problems.append(f"no port check compared at drive {drive}")

    if budget_rows:
        worst_abstract = min(budget_rows, key=lambda item: item[1][0])
        most = max(budget_rows, key=lambda item: item[1][0] - item[1][1])
        summary = (f"{len(budget_rows)} port checks at the budget's drive, worst abstract slack "
                   f"{worst_abstract[1][0]:.1f} ps at {worst_abstract[0][3]} {worst_abstract[0][4]} "
                   f"({worst_abstract[0][0]} {worst_abstract[0][1]}), worst optimism {most[1][0] - most[1][1]:+.1f} ps "
                   f"at {most[0][3]} {most[0][4]} ({most[0][0]} {most[0][1]})")
        if worst_hold_input:
            summary += (f", input hold optimism over every drive {worst_hold_input[0]:+.1f} ps "
                        f"({worst_hold_input[1]}, {worst_hold_input[2][3]})")
    else:
        summary = "nothing compared"
    lines.append(summary)

    if problems:
        lines += ["", f"Problems: {len(problems)}"] + problems[:200]
        if len(problems) > 200:
            lines.append(f"and {len(problems) - 200} more")
        verdict = f"VIEW CHECK FAIL {options.name}: {len(problems)} problems, first: {problems[0]}"
    else:
        verdict = f"VIEW CHECK PASS {options.name}: {summary}"
    lines += ["", verdict]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    print(f"report: {options.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
