#!/bin/bash
# ============================================================================
# saturation_mutants.sh  Saturation mutants against the counter proof
# ============================================================================

# Usage: saturation_mutants.sh PATCHED_COUNTERS.v OUT_DIR
# These mutants survive every simulation of practical length, because each
# shows only after 2^32 - 1 events. Each must break the proof, and the step
# fails if one is proven, if a mutation does not apply, or if the prover
# cannot run.

set -uo pipefail

source_file=$1
out_dir=$2
here=$(cd "$(dirname "$0")" && pwd)

mutants=(
  "group_full|s/wire group_full +=.*;/wire group_full = 1'b0;/|u_group.saturation"
  "load_full|s/wire load_full +=.*;/wire load_full = 1'b0;/|u_load.saturation"
  "stall_full|s/wire stall_full +=.*;/wire stall_full = 1'b0;/|u_stall.saturation"
  "drop_carry|s/drop_sum\[32\] \?/1'b0 ?/|u_drop.saturation"
)

failed=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name edit property <<< "$mutant"
  folder=$out_dir/$name
  rm -rf "$folder" && mkdir -p "$folder"
  cp "$here/wdec_core_regs_props.sv" "$here/../../rtl/wdec_sync.v" "$folder/"
  sed -E "$edit" "$source_file" > "$folder/wdec_core_regs.v"
  if cmp -s "$source_file" "$folder/wdec_core_regs.v"; then
    echo "$name: the mutation does not apply"
    failed=1
    continue
  fi
  cat > "$folder/mutant.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top wdec_core_regs wdec_sync.v wdec_core_regs.v wdec_core_regs_props.sv
prep -top wdec_core_regs

[files]
wdec_core_regs_props.sv
wdec_sync.v
wdec_core_regs.v
SBY
  (cd "$folder" && timeout 600 sby -f mutant.sby > sby.log 2>&1)
  status=$?
  if [ $status -eq 2 ] && grep -q "DONE (FAIL" "$folder/sby.log" && grep -q "Assert failed.*$property" "$folder/sby.log"; then
    echo "$name: caught, $property fails"
  else
    echo "$name: NOT caught (exit $status), see $folder/sby.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "SATURATION MUTANTS FAIL"
  exit 1
fi
echo "SATURATION MUTANTS PASS: the proof breaks on each of ${#mutants[@]} mutants"
