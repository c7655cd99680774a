#!/bin/sh
# ============================================================================
# eqcheck.sh  Synthesized netlist against its RTL
# ============================================================================

set -eu

if [ $# -lt 1 ]; then
  echo "usage: tools/eqcheck.sh LEVEL [NETLIST]" >&2
  exit 5
fi

level=$1
synth_dir=${SYNTH_DIR:-build/synth}/$level
netlist=${2:-$synth_dir/netlist.v}
clocks=${EQCHECK_CLOCKS:-clk}
wall_seconds=${EQCHECK_WALL_SECONDS:-3600}
threads=${EQCHECK_THREADS:-4}

for input in "$netlist" "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" \
             "$synth_dir/libraries.txt" "$synth_dir/hints/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "eqcheck.sh: missing $input" >&2
    exit 5
  fi
done

# ============================================================================
# Work folder
# ============================================================================

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
work=${EQCHECK_DIR:-build/eqcheck}/$level
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

cp "$netlist"                    "$work/in/netlist.v"
cp "$synth_dir/reference.v"       "$work/in/reference.v"
cp "$synth_dir/reference.v.boxes" "$work/in/reference.v.boxes"
cp -r "$synth_dir/hints"          "$work/in/hints"

libraries=""
while read -r library; do
  [ -n "$library" ] || continue
  copy=$work/in/$(basename "$library" .gz)
  case $library in
    *.gz) gzip -dc "$library" > "$copy" ;;
    *)    cp "$library" "$copy" ;;
  esac
  libraries="$libraries${libraries:+, }'in/$(basename "$copy")'"
done < "$synth_dir/libraries.txt"

clock_list=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done

# ============================================================================
# Job
# ============================================================================

# scan_en is held low, so the checker compares functional mode only. With
# more than one clock the glitch and crossing rules are off, because the
# reference has no timing to judge them by.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$libraries]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "clock: [$clock_list]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "budget_wall_s: $wall_seconds"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# ============================================================================
# Run
# ============================================================================

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
if [ $status -eq 0 ]; then
  echo "EQUIVALENT $level ($netlist)"
else
  echo "NOT PROVEN $level ($netlist): eqcheck exit $status, see $work/run.log" >&2
fi
exit $status
