#!/bin/sh
# ============================================================================
# eqcheck_revc.sh  Frozen against patched top, register by register
# ============================================================================

set -eu

if [ $# -ne 1 ]; then
  echo "usage: tools/eqcheck_revc.sh DIR (DIR holds frozen/ and patched/ of synth_equiv.tcl)" >&2
  exit 5
fi

base=$1
top=${EQCHECK_TOP:-wdec}
clocks=${EQCHECK_CLOCKS:-clk cfg_clk}
wall_seconds=${EQCHECK_WALL_SECONDS:-1200}
threads=${EQCHECK_THREADS:-3}
rounds=${EQCHECK_ROUNDS:-8}

for side in frozen patched; do
  for input in netlist.v reference.v reference.v.boxes libraries.txt hints/hints.lec; do
    if [ ! -f "$base/$side/$input" ]; then
      echo "eqcheck_revc.sh: missing $base/$side/$input" >&2
      exit 5
    fi
  done
done

# ============================================================================
# Work folder and libraries
# ============================================================================

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so each job runs in a real folder with its inputs one level below.
# Libraries are hard links to one decompressed copy.
work=$base/check
rm -rf "$work"
mkdir -p "$work/libraries"
work=$(realpath "$work")

libraries=""
while read -r library; do
  [ -n "$library" ] || continue
  copy=$work/libraries/$(basename "$library" .gz)
  case $library in
    *.gz) gzip -dc "$library" > "$copy" ;;
    *)    cp "$library" "$copy" ;;
  esac
  libraries="$libraries${libraries:+, }'in/$(basename "$copy")'"
done < "$base/frozen/libraries.txt"

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done

# ============================================================================
# Job
# ============================================================================

# write_job FOLDER MODE: inputs are already in FOLDER/in. scan_en is held
# low, and with two clocks the glitch and crossing rules are off.
write_job() {
  folder=$1
  mode=$2
  ln -f "$work"/libraries/* "$folder/in/" 2>/dev/null || cp "$work"/libraries/* "$folder/in/"
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/boxes.v']"
    echo "  - ['in/candidate.v', 'in/boxes.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$libraries]"
    echo "mode: $mode"
    echo "golden_x: free"
    echo "clock: [$clock_list]"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "max_reported_differences: 1000"
    echo "budget_wall_s: $wall_seconds"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    if [ "$mode" = replace ]; then
      echo "coarse_cells: true"
      echo "clock_gates: as_enables"
      echo "hints: ['in/hints']"
    fi
  } > "$folder/job.yaml"
}

# run_job FOLDER: prints the exit status of the checker
run_job() {
  status=0
  (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -h "Verdict" "$1/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' >&2 || true
  echo $status
}

# ============================================================================
# Each netlist against its own RTL
# ============================================================================

# Registers are free here, as in the netlist checks of the flow
for side in frozen patched; do
  folder=$work/$side
  mkdir -p "$folder/in"
  cp "$base/$side/reference.v"       "$folder/in/golden.v"
  cp "$base/$side/reference.v.boxes" "$folder/in/boxes.v"
  cp "$base/$side/netlist.v"         "$folder/in/candidate.v"
  cp -r "$base/$side/hints"          "$folder/in/hints"
  write_job "$folder" replace
  start=$(date +%s)
  status=$(run_job "$folder")
  echo "$side netlist against $side RTL: exit $status, $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ]; then
    echo "NOT PROVEN $side netlist against its RTL, see $folder/run.log" >&2
    exit 1
  fi
done

# ============================================================================
# Frozen against patched, with differing points cut
# ============================================================================

# Each round cuts the points that the last one found to differ: their data
# pins are driven from a new input port, the same on both sides, so that the
# next round proves every other point. A point that is no register data pin
# can't be cut and ends the run.
: > "$work/cut_points.txt"
round=1
while :; do
  folder=$work/round$round
  mkdir -p "$folder/in"
  cp "$base/frozen/reference.v.boxes" "$folder/in/boxes.v"
  for side in frozen patched; do
    case $side in frozen) copy=golden ;; *) copy=candidate ;; esac
    python3 - "$base/$side/netlist.v" "$folder/in/$copy.v" "$top" "$work/cut_points.txt" "$side" <<'END'
import re
import sys

source, target, top, cut_file, side = sys.argv[1:]
text = open(source).read()
cuts = [line.split() for line in open(cut_file) if line.strip()]
instances = [frozen if side == "frozen" else patched for frozen, patched in cuts]

if instances:
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not header:
        sys.exit("eqcheck_revc.sh: no module %s in %s" % (top, source))
    text = text[:header.end(1)] + ", cut_point" + text[header.end(1):]
    first_port = re.search(r"^\s*(input|output)\b", text[header.end():], re.M)
    place = header.end() + first_port.start()
    text = text[:place] + "  input [%d:0] cut_point;\n" % (len(instances) - 1) + text[place:]

for index, instance in enumerate(instances):
    cell = re.search(r"\\%s\s*\((.*?)\);" % re.escape(instance), text, re.S)
    if not cell:
        sys.exit("eqcheck_revc.sh: no register %s in %s" % (instance, source))
    pins, count = re.subn(r"\.D\([^()]*\)", ".D(cut_point[%d])" % index, cell.group(1))
    if count != 1:
        sys.exit("eqcheck_revc.sh: %s has %d data pins" % (instance, count))
    text = text[:cell.start(1)] + pins + text[cell.end(1):]

open(target, "w").write(text)
END
  done
  write_job "$folder" strict
  start=$(date +%s)
  status=$(run_job "$folder")
  echo "round $round, $(wc -l < "$work/cut_points.txt") points cut: exit $status, $(( $(date +%s) - start )) s"

  if [ "$status" -eq 0 ]; then
    break
  fi
  if [ "$status" -ne 1 ] || [ "$round" -ge "$rounds" ]; then
    echo "NOT PROVEN frozen against patched in round $round, see $folder/run.log" >&2
    exit 1
  fi

  # Points that differ, from the differences and the diagnosis alike
  python3 - "$folder/report.json" "$work/cut_points.txt" <<'END'
import json
import sys

report_file, cut_file = sys.argv[1:]
report = json.load(open(report_file))
found = report["comparison"]["differences"] + report.get("diagnosis", {}).get("failing", [])
cut = {tuple(line.split()) for line in open(cut_file) if line.strip()}
new = set()
uncut = set()
for point in found:
    pair = []
    for name in (point["golden"], point["candidate"]):
        if name.endswith(":data"):
            pair.append(name[:-len(":data")])
        else:
            uncut.add(name)
    if len(pair) == 2 and tuple(pair) not in cut:
        new.add(tuple(pair))
if uncut:
    for name in sorted(uncut):
        print("differs, no register data pin: %s" % name)
    sys.exit("eqcheck_revc.sh: %d differing points can't be cut" % len(uncut))
if not new:
    sys.exit("eqcheck_revc.sh: the designs differ and the report names no new point")
with open(cut_file, "a") as output:
    for frozen, patched in sorted(new):
        output.write("%s %s\n" % (frozen, patched))
END
  round=$((round + 1))
done

# ============================================================================
# Results
# ============================================================================

# Register names as the RTL gives them: the synthesized cell suffix goes
python3 - "$folder/report.json" "$work/cut_points.txt" "$work/differing_points.txt" <<'END'
import json
import re
import sys

report_file, cut_file, list_file = sys.argv[1:]
report = json.load(open(report_file))
points = report["designs"][0]["compare_points"]
names = []
for line in open(cut_file):
    if not line.strip():
        continue
    frozen, patched = (re.sub(r"\$_[A-Z0-9_]+_$", "", name) for name in line.split())
    if frozen != patched:
        sys.exit("eqcheck_revc.sh: %s is paired with %s" % (frozen, patched))
    names.append(frozen)
with open(list_file, "w") as output:
    output.write("".join(name + "\n" for name in sorted(names)))
print("compare points        %d (outputs %d, register inputs %d, box pins %d)" % (
    points["collected"], points["top_outputs"], points["sequential_inputs"], points["other"]))
print("differing points      %d" % len(names))
print("proven equal          %d" % (points["collected"] - len(names)))
print("verdict of last round %s" % report["verdict"])
END
echo "EQUIVALENT but for $(wc -l < "$work/differing_points.txt") points, listed in $work/differing_points.txt"
