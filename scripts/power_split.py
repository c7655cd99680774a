#!/usr/bin/env python3
# ============================================================================
# power_split.py  Rev C's sign-off power split by unit and kind
# ============================================================================

# The top's power check counts each hardened partition at the power_mw of
# the run that its [[macro]] report names, so the partitions' rows in the
# top's instances.tsv are zero. Their figures are read from those runs, and
# the macros' fixed power from the stage's limits.

import argparse
import csv
import json
import os
import re
import sys
import tomllib

KINDS = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]
PARTITION_TOLERANCE_MW = 0.01
SUM_TOLERANCE = 0.002


def fail(text, code=2):
    print(f"power_split.py: {text}", file=sys.stderr)
    sys.exit(code)


# ============================================================================
# Inputs
# ============================================================================
def read_toml(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def power_section(folder):
    """The power check of the run in folder, which must have passed."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: power check is {power.get('status')}")
    figures = {}
    for kind in ["power"] + KINDS:
        entry = power.get("figures", {}).get(f"{kind}_power_mw" if kind != "power" else "power_mw")
        if entry is None or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path}: figure {kind} is missing")
        figures[kind] = entry["value"]
    corner = re.search(r"corner (\S+)", next((item["text"] for item in power.get("items", [])
                                              if item.get("name") == "total"), ""))
    if corner is None:
        fail(f"{path}: the power check names no corner")
    figures["corner"] = corner.group(1)
    figures["notes"] = power.get("notes", [])
    return figures


def instance_rows(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source, delimiter="\t")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or not {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"} <= set(rows[0]):
        fail(f"{path} has no instance rows with power columns")
    return rows


def unit_of(instance):
    if instance.startswith("clkbuf_"):
        return "clock tree buffers"
    if instance.startswith("clockgate$"):
        return "clock gates"
    if "." in instance:
        return instance.split(".", 1)[0]
    return "other"


# ============================================================================
# Tables
# ============================================================================
def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))))


def mw(value):
    return "%.3f" % value


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Rev C's sign-off power split by unit and kind")
    parser.add_argument("--top", default="signoff/wdec_revc.toml")
    parser.add_argument("--top-run", default="build/signoff/full_wdec_revc")
    parser.add_argument("--copy-runs", default="build/signoff/power_wdec_stage_u_stage{index}",
                        help="per-copy runs of the stage, {index} from 0")
    parser.add_argument("--top-ss", default="build/signoff/power_wdec_revc_ss")
    parser.add_argument("--stage-ss", default="build/signoff/power_wdec_stage_u_stage0_ss")
    parser.add_argument("--scale-ss", default="build/signoff/power_wdec_scale_u_scale_ss")
    arguments = parser.parse_args()

    if not os.path.isdir("signoff"):
        fail("run from the project's root, since configurations name their files from there")

    # Partitions and their counted runs
    top_config = read_toml(arguments.top)
    partitions = {macro["name"]: macro["report"] for macro in top_config.get("macro", []) if "report" in macro}
    for name in ("wdec_stage", "wdec_scale"):
        if name not in partitions:
            fail(f"{arguments.top} has no [[macro]] {name} with a report")
    counted = {name: power_section(os.path.dirname(path)) for name, path in partitions.items()}
    top = power_section(arguments.top_run)
    for name, figures in counted.items():
        note = next((text for text in top["notes"] if f"each {name} counts with" in text), None)
        if note is None:
            fail(f"{arguments.top_run}: the power check does not say how {name} is counted")
        stated = float(re.search(r"with the ([\d.]+) mW", note).group(1))
        if abs(stated - figures["power"]) > PARTITION_TOLERANCE_MW:
            fail(f"{name} counts at {stated} mW in the top's run, but {partitions[name]} gives {figures['power']:.3f} mW")

    # Macros' fixed power from the stage's limits
    stage_config = read_toml("signoff/wdec_stage.toml")
    includes = stage_config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    fixed = {}
    for path in includes:
        fixed.update(read_toml(path).get("power", {}).get("macro_mw", {}))
    fixed.update(stage_config.get("power", {}).get("macro_mw", {}))
    if not fixed:
        fail("the stage's configuration adds no power.macro_mw")
    stage_rows = instance_rows(os.path.dirname(partitions["wdec_stage"]))
    stage_macros = [row for row in stage_rows if row["cell"] in fixed]
    if not stage_macros:
        fail("the stage's instances.tsv holds none of the macros that power.macro_mw names")
    macro_liberty = sum(float(row["total_w"]) for row in stage_macros) * 1e3
    macro_leakage = sum(float(row["leakage_w"]) for row in stage_macros) * 1e3
    macro_fixed = sum(fixed[row["cell"]] for row in stage_macros)

    # Top's cells by unit
    top_rows = instance_rows(arguments.top_run)
    copies = sorted(row["instance"] for row in top_rows if row["cell"] == "wdec_stage")
    scales = sorted(row["instance"] for row in top_rows if row["cell"] == "wdec_scale")
    if not copies or len(scales) != 1:
        fail(f"{arguments.top_run}: expected stage copies and one scale partition in instances.tsv")
    units = {}
    for row in top_rows:
        if row["cell"] in partitions or float(row["total_w"]) == 0.0 and re.match(r"(FILLER|TAPCELL|DECAP)", row["cell"]):
            continue
        unit = units.setdefault(unit_of(row["instance"]), {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        unit["cells"] += 1
        for kind in ("internal", "switching", "leakage"):
            unit[kind] += float(row[f"{kind}_w"]) * 1e3

    # Per-copy runs
    own = {}
    for index, instance in enumerate(copies):
        own[instance] = power_section(arguments.copy_runs.format(index=index))

    # ------------------------------------------------------------------------
    # Sign-off figures
    # ------------------------------------------------------------------------
    header = ["run", "corner", "power"] + KINDS
    rows = [["rev C top", top["corner"], mw(top["power"])] + [mw(top[kind]) for kind in KINDS]]
    for name in ("wdec_stage", "wdec_scale"):
        figures = counted[name]
        rows.append([f"{name} (counted)", figures["corner"], mw(figures["power"])] + [mw(figures[kind]) for kind in KINDS])
    print_table(f"Sign-off power figures in mW ({arguments.top_run}, and the partitions' runs that it counts)", header, rows)
    print("The top's macro figure is its partitions, each copy at its own run's power_mw.")

    # ------------------------------------------------------------------------
    # Split by unit
    # ------------------------------------------------------------------------
    header = ["unit", "cells", "internal", "switching", "leakage", "fixed macro", "counted", "own copy run"]
    rows = []
    total = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0, "counted": 0.0, "own": 0.0}
    stage = counted["wdec_stage"]
    stage_fixed = stage["power"] - stage["internal"] - stage["switching"] - stage["leakage"]
    if abs(stage_fixed - macro_fixed) > PARTITION_TOLERANCE_MW:
        fail(f"the stage's power less its cells and macros' Liberty power is {stage_fixed:.3f} mW, "
             f"not the {macro_fixed:.3f} mW that power.macro_mw adds")
    for instance in copies:
        mine = own[instance]
        rows.append([instance, "partition", mw(stage["internal"]), mw(stage["switching"]), mw(stage["leakage"]),
                     mw(macro_fixed), mw(stage["power"]), mw(mine["power"])])
        for key, value in (("internal", stage["internal"]), ("switching", stage["switching"]),
                           ("leakage", stage["leakage"]), ("fixed", macro_fixed), ("counted", stage["power"]),
                           ("own", mine["power"])):
            total[key] += value
    scale = counted["wdec_scale"]
    scale_fixed = scale["power"] - scale["internal"] - scale["switching"] - scale["leakage"]
    if abs(scale_fixed) < PARTITION_TOLERANCE_MW:
        scale_fixed = 0.0
    rows.append([scales[0], "partition", mw(scale["internal"]), mw(scale["switching"]), mw(scale["leakage"]),
                 mw(scale_fixed), mw(scale["power"]), mw(scale["power"])])
    for key, value in (("internal", scale["internal"]), ("switching", scale["switching"]),
                       ("leakage", scale["leakage"]), ("fixed", scale_fixed), ("counted", scale["power"]),
                       ("own", scale["power"])):
        total[key] += value

    order = sorted((name for name in units if name.startswith("u_")),
                   key=lambda name: -(units[name]["internal"] + units[name]["switching"] + units[name]["leakage"]))
    order += [name for name in ("clock tree buffers", "clock gates", "other") if name in units]
    top_cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    for name in order:
        unit = units[name]
        power = unit["internal"] + unit["switching"] + unit["leakage"]
        rows.append([name, unit["cells"], mw(unit["internal"]), mw(unit["switching"]), mw(unit["leakage"]),
                     mw(0.0), mw(power), mw(power)])
        for key in top_cells:
            top_cells[key] += unit[key]
            total[key] += unit[key]
        total["counted"] += power
        total["own"] += power
    rows.append(["total", "", mw(total["internal"]), mw(total["switching"]), mw(total["leakage"]),
                 mw(total["fixed"]), mw(total["counted"]), mw(total["own"])])
    print_table("Rev C at TT by unit, mW (partitions from their runs, the top's cells from its instances.tsv)",
                header, rows)
    print(f"Each stage copy counts at the stage run's {stage['power']:.3f} mW, which is u_stage0's; "
          f"the last column counts each copy at its own run's figure.")
    most = max(copies, key=lambda instance: own[instance]["power"])
    projected = total["counted"] + len(copies) * (own[most]["power"] - stage["power"])
    print(f"With {most} ({own[most]['power']:.3f} mW) as the stage's named instance, the top would count "
          f"{projected:.3f} mW (not run).")

    # Sums against the sign-off's own figures
    for kind in ("internal", "switching", "leakage"):
        if abs(top_cells[kind] - top[kind]) > SUM_TOLERANCE * max(top[kind], 1.0):
            fail(f"the top's cells sum to {top_cells[kind]:.3f} mW {kind}, the report gives {top[kind]:.3f}")
    if abs(total["counted"] - top["power"]) > SUM_TOLERANCE * top["power"]:
        fail(f"the units sum to {total['counted']:.3f} mW, the report gives {top['power']:.3f}")

    # ------------------------------------------------------------------------
    # Whole design by kind
    # ------------------------------------------------------------------------
    count = len(copies)
    macros = len(stage_macros) * count

    def by_kind(stage_runs):
        kinds = {
            "clock (cells)": top["clock"] + scale["clock"],
            "sequential (cells)": top["sequential"] + scale["sequential"],
            "combinational (cells)": top["combinational"] + scale["combinational"],
            f"macros' Liberty power ({macros})": scale["macro"],
            f"fixed macro power ({macros} x {macro_fixed / len(stage_macros):.1f})": 0.0,
        }
        names = list(kinds)
        for run in stage_runs:
            kinds[names[0]] += run["clock"]
            kinds[names[1]] += run["sequential"]
            kinds[names[2]] += run["combinational"]
            kinds[names[3]] += run["macro"] - macro_fixed
            kinds[names[4]] += macro_fixed
        return kinds

    signed = by_kind([stage] * count)
    measured = by_kind([own[instance] for instance in copies])
    whole = sum(signed.values())
    whole_measured = sum(measured.values())
    rows = [[name, mw(signed[name]), "%.1f" % (100 * signed[name] / whole),
             mw(measured[name]), "%.1f" % (100 * measured[name] / whole_measured)] for name in signed]
    rows.append(["total", mw(whole), "100.0", mw(whole_measured), "100.0"])
    print_table("Rev C at TT by kind, mW: stage copies as the sign-off counts them, and each at its own run",
                ["kind", "counted", "%", "own copy runs", "%"], rows)
    cells = sum(signed[name] for name in list(signed)[:3])
    cells_measured = sum(measured[name] for name in list(measured)[:3])
    print(f"Cells together: {cells:.3f} mW counted, {cells_measured:.3f} mW with each copy at its own run. "
          f"Per macro: {macro_liberty / len(stage_macros):.3f} mW of Liberty power "
          f"(leakage {macro_leakage / len(stage_macros):.3f} mW) and {macro_fixed / len(stage_macros):.1f} mW fixed.")
    if abs(whole - top["power"]) > SUM_TOLERANCE * top["power"]:
        fail(f"the kinds sum to {whole:.3f} mW, the report gives {top['power']:.3f}")
    if abs(whole_measured - total["own"]) > SUM_TOLERANCE * total["own"]:
        fail(f"the kinds of the copies' runs sum to {whole_measured:.3f} mW, their units to {total['own']:.3f}")

    # ------------------------------------------------------------------------
    # Leakage at SS
    # ------------------------------------------------------------------------
    top_ss = power_section(arguments.top_ss)
    stage_ss = power_section(arguments.stage_ss)
    scale_ss = power_section(arguments.scale_ss)
    for figures, path in ((top_ss, arguments.top_ss), (stage_ss, arguments.stage_ss), (scale_ss, arguments.scale_ss)):
        if figures["corner"] != "SS":
            fail(f"{path} ran at corner {figures['corner']}, not SS")
    macro_leakage_ss = sum(float(row["leakage_w"]) for row in instance_rows(arguments.stage_ss)
                           if row["cell"] in fixed) * 1e3
    stage_cells = (stage["leakage"] - macro_leakage, stage_ss["leakage"] - macro_leakage_ss)
    whole_tt = top["leakage"] + count * stage["leakage"] + scale["leakage"]
    whole_ss = top_ss["leakage"] + count * stage_ss["leakage"] + scale_ss["leakage"]
    cells_tt = whole_tt - count * macro_leakage
    cells_ss = whole_ss - count * macro_leakage_ss
    rows = [
        ["top's own cells", mw(top["leakage"]), mw(top_ss["leakage"])],
        [f"stage cells, each of {count} copies", mw(stage_cells[0]), mw(stage_cells[1])],
        [f"stage macros, each of {count} copies", mw(macro_leakage), mw(macro_leakage_ss)],
        ["scale partition", mw(scale["leakage"]), mw(scale_ss["leakage"])],
        ["whole design, cells", mw(cells_tt), mw(cells_ss)],
        ["whole design", mw(whole_tt), mw(whole_ss)],
    ]
    print_table("Leakage, mW (the top's SS run counts its partitions at their own TT runs, so they ran at SS too)",
                ["part", "TT", "SS"], rows)
    print("The macros' leakage comes from their one Liberty model, the same at both corners, so it is an estimate.")
    print(f"Total power at SS of each run: top {top_ss['power']:.3f} mW (partitions at TT), "
          f"stage {stage_ss['power']:.3f} mW, scale {scale_ss['power']:.3f} mW.")

if __name__ == "__main__":
    main()
