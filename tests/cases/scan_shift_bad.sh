#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh
# Scan shift check against miswired netlist copies
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/rmc_top/5_place.v}
work=build/scan_shift/cases
mkdir -p "$work"

# Each copy must be rejected with exit code 1, a detected fault. Code 2
# means the check could not run, which does not count.
status=0
for mode in tie-scd skip tie-reset; do
  python3 tests/cases/scan_shift_corrupt.py "$mode" "$netlist" "$work/$mode.v"
  result=0
  python3 scripts/scan_shift.py "$work/$mode.v" --work "$work/$mode" || result=$?
  if [[ $result -eq 1 ]]; then
    echo "$mode: rejected"
  else
    echo "$mode: exit code $result where 1 was expected"
    status=1
  fi
  rm -f "$work/$mode.v"
done
exit $status
