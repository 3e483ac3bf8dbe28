#!/usr/bin/env bash
# ============================================================================
# four_state_reset_tied.sh
# Four-state check must fail on an unreset output flop
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/rmc_top/5_place.v}
port=${2:-host_rd_last}
case_dir=build/four_state/reset_tied

python3 tests/cases/four_state_reset_tied.py "$netlist" "$case_dir/rmc_top.v" --port "$port" || exit 2

python3 scripts/four_state.py "$case_dir/rmc_top.v" --name reset_tied | tee "$case_dir/check.log"
status=${PIPESTATUS[0]}

# exit 1 is the check's verdict of an unknown output; 0 or 2 fail this case
if [[ $status -eq 1 ]] && grep -q "unknown edge [0-9]* $port " "$case_dir/check.log"; then
  echo "four_state_reset_tied: PASS, the check failed on $port"
  exit 0
fi
echo "four_state_reset_tied: FAIL, check exit $status"
exit 1
