# ============================================================================
# grade_design.py
# Grade's design file against rmc_top's
# ============================================================================

# Run as
#   python3 scripts/grade_design.py design.json designs/rmc_top_133.json
# The two files may differ only in the clock periods and targets and in the
# flow's SDC list. Exits 1 on any other difference, 2 on a file it cannot read.

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: grade_design.py BASE_DESIGN GRADE_DESIGN")

try:
    base = json.load(open(sys.argv[1]))
    grade = json.load(open(sys.argv[2]))
except (OSError, ValueError) as error:
    print(f"grade_design: cannot read the design files: {error}")
    sys.exit(2)

# periods and SDC names left out, the number of SDC files kept
for design in (base, grade):
    for clock in design.get("clocks", []):
        clock.pop("period_ns", None)
        clock.pop("target_ns", None)
    flow = design.get("flow", {})
    flow["sdc"] = len(flow.get("sdc", []))

differences = []
for key in sorted(set(base) | set(grade)):
    if base.get(key) != grade.get(key):
        differences.append(key)

if differences:
    print(f"grade_design: FAIL, {sys.argv[2]} differs from {sys.argv[1]} in: {', '.join(differences)}")
    sys.exit(1)
print(f"grade_design: {sys.argv[2]} equals {sys.argv[1]} but for clock periods and flow SDC")
