#!/usr/bin/env bash
# ============================================================================
# ddr3_checker_bad.sh
# DDR3 checker against a bench without the boot rule, and a long reset
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/bench_cases
rm -rf "$work"
mkdir -p "$work"

# One copy of the project for each case, with one line of the bench changed
# and only the run that shows it. The sign-off bench check must fail, and the
# run's log must hold the checker's own line. Anything else, a copy whose
# change did not apply included, fails the case.
run_case() {
  local name=$1 edit=$2 changed=$3 plusargs=$4 run=$5 expected=$6
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r rtl tb model signoff designs design.json "$copy"/
  sed -i "$edit" "$copy/tb/rmc_tb.sv"
  if ! grep -qF "$changed" "$copy/tb/rmc_tb.sv"; then
    echo "$name: the bench edit did not apply"
    return 1
  fi
  python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
    design["bench"]["plusargs"] = [sys.argv[2]]; json.dump(design, open(path, "w"), indent=1)' \
    "$copy/designs/rmc_top_133.json" "$plusargs"

  local result=0
  (cd "$copy" && signoff run signoff/rmc_top_133.toml --only bench --out out > signoff.log 2>&1) || result=$?
  local log=$copy/out/bench/run.$run.log
  if [[ $result -ne 1 ]]; then
    echo "$name: sign-off exit code $result where 1 was expected"
    return 1
  fi
  if [[ ! -f $log ]] || ! grep -qE "$expected" "$log"; then
    echo "$name: no line matching '$expected' in the run's log"
    return 1
  fi
  echo "$name: rejected, $(grep -m1 -E "$expected" "$log")"
}

# At 7.5 ns, the core released with the reset words: REFRESH at the 960 MT/s tRFC
run_case reset_words \
  "s/boot_rule = u_clocks.period_ns < 8.3;/boot_rule = 1'b0;/" \
  "boot_rule = 1'b0;" \
  "+test=workload +seed=1" "test=workload,seed=1" \
  "BENCH ERROR .*tRFC: 80 DRAM clocks, JEDEC needs 86" > "$work/reset_words.txt" 2>&1 & first=$!

# A core reset of 72 us, past the part's 9 x tREFI of 70.2 us
run_case long_core_reset \
  "s/length = int'(59000.0 \/ u_clocks.period_ns);/length = int'(72000.0 \/ u_clocks.period_ns);/" \
  "length = int'(72000.0 / u_clocks.period_ns);" \
  "+test=review +seed=8" "test=review,seed=8" \
  "BENCH ERROR .*(no REF for 9 x tREFI|DRAM clocks between REFs, more than 9 x tREFI)" > "$work/long_core_reset.txt" 2>&1 & second=$!

status=0
wait $first || status=1
wait $second || status=1
cat "$work/reset_words.txt" "$work/long_core_reset.txt"
exit $status
