#!/bin/bash
# ============================================================================
# run_steps.sh  Run make targets in turn and count the results
# ============================================================================

# Every step runs even when an earlier one fails, so that one landing shows
# all misses. The last line is the count that the test runner reads.

set -uo pipefail

passed=0
failed=0
failures=""
for step in "$@"; do
  echo "=== make $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
