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
# The level's top module; a grade of a level names its module here
top=${EQCHECK_TOP:-$level}
synth_dir=${SYNTH_DIR:-build/synth}/$level
netlist=${2:-$synth_dir/netlist.v}
clocks=${EQCHECK_CLOCKS:-clk}
removed_ports=${EQCHECK_REMOVE_PORTS-scan_out}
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

# Scan outputs are rewired by the layout and checked by the scan shift
# simulation, so they come off both copies. Compared as they are, the tied
# outputs of the reference against the gated ones of a stitched netlist
# leave the SRAM clock gates without a partner under the control rule.
for port in $removed_ports; do
  for copy in "$work/in/reference.v" "$work/in/netlist.v"; do
    python3 - "$copy" "$top" "$port" <<'END'
import re
import sys

path, top, port = sys.argv[1:]
text = open(path).read()
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
if not header:
    sys.exit("eqcheck.sh: no module %s in %s" % (top, path))
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("eqcheck.sh: no port %s in %s" % (port, path))
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
output = re.search(r"^\s*output\s*(\[\d+:\d+\])?\s*%s\s*;\s*\n" % re.escape(port), text, re.M)
if not output:
    sys.exit("eqcheck.sh: no output declaration of %s in %s" % (port, path))
wire = re.search(r"^\s*wire\s*(\[\d+:\d+\])?\s*%s\s*;" % re.escape(port), text, re.M)
replacement = "" if wire else "  wire %s %s;\n" % (output.group(1) or "", port)
open(path, "w").write(text[:output.start()] + replacement + text[output.end():])
END
  done
done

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
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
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
