#!/bin/bash
# runs a signoff command and fails unless its last line is a passing, open or partial verdict
set -uo pipefail
log=$(mktemp)
"$@" | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$log")
rm -f "$log"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) exit 0 ;;
  *) echo "no passing verdict: $verdict"; exit 1 ;;
esac
