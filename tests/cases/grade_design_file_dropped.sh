#!/usr/bin/env bash
# ============================================================================
# grade_design_file_dropped.sh
# Design-file comparison must fail on a dropped RTL file
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

case_dir=build/grade_compare/file_dropped
mkdir -p "$case_dir"

python3 - designs/rmc_top_133.json "$case_dir/rmc_top_133.json" <<'PY' || exit 2
import json, sys
design = json.load(open(sys.argv[1]))
design["files"].remove("rtl/readback.sv")
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY

python3 scripts/grade_design.py design.json "$case_dir/rmc_top_133.json"
status=$?
if [[ $status -ne 1 ]]; then
  echo "grade_design_file_dropped: FAIL, exit $status where 1 was expected"
  exit 1
fi
echo "grade_design_file_dropped: PASS, the comparison failed on the dropped file"
