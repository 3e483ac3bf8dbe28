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

# period-free copies
def without_periods(design):
    design = json.loads(json.dumps(design))
    for clock in design.get("clocks", []):
        clock.pop("period_ns", None)
        clock.pop("target_ns", None)
    design.get("flow", {}).pop("sdc", None)
    return design

base_rest = without_periods(base)
grade_rest = without_periods(grade)

differences = []
for key in sorted(set(base_rest) | set(grade_rest)):
    if base_rest.get(key) != grade_rest.get(key):
        differences.append(key)

if [clock.get("port") for clock in base.get("clocks", [])] != \
   [clock.get("port") for clock in grade.get("clocks", [])]:
    differences.append("clock ports")
if len(base.get("flow", {}).get("sdc", [])) != len(grade.get("flow", {}).get("sdc", [])):
    differences.append("number of flow SDC files")

if differences:
    print(f"grade_design: FAIL, {sys.argv[2]} differs from {sys.argv[1]} in: {', '.join(differences)}")
    sys.exit(1)
print(f"grade_design: {sys.argv[2]} equals {sys.argv[1]} but for clock periods and flow SDC")
