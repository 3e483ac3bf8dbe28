#!/usr/bin/env bash
# ============================================================================
# feed_points_strap_removed.sh
# Feed-point comparison must fail on a missing strap
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/rmc_top/5_place.odb}
case_dir=build/grade_compare/strap_removed
mkdir -p "$case_dir"

openroad -python -exit -no_init tests/cases/feed_points_strap_removed.py "$database" "$case_dir/strap_removed.odb" || exit 2
ODB=$database openroad -python -exit -no_init scripts/feed_points.py > "$case_dir/feed_points_start.txt" || exit 2
ODB=$case_dir/strap_removed.odb openroad -python -exit -no_init scripts/feed_points.py > "$case_dir/feed_points_case.txt" || exit 2

# the comparison of make grade-compare, which must see the difference
if diff -q "$case_dir/feed_points_start.txt" "$case_dir/feed_points_case.txt" > /dev/null; then
  echo "feed_points_strap_removed: FAIL, the feed points are the same"
  exit 1
fi
echo "feed_points_strap_removed: PASS, the comparison failed on the missing strap"
