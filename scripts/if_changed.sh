#!/bin/bash
# ============================================================================
# if_changed.sh  Run a build step only when its inputs' content changed
# ============================================================================

# Usage: scripts/if_changed.sh STAMP INPUT... -- COMMAND...
# The step is skipped when STAMP holds the same digest of the inputs and the
# outputs of the last run are still there, so a fresh checkout with new file
# dates does not redo a stage whose inputs are unchanged.

set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "if_changed.sh: no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -e "$input" ]; then
    echo "if_changed.sh: missing input $input" >&2
    exit 2
  fi
done

digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "unchanged: $stamp"
  touch "$stamp"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$digest" > "$stamp"
