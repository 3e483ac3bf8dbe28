#!/bin/sh
# ============================================================================
# run.sh
# Build and run the scheduler Murphi models
# ============================================================================

set -u

formal=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$formal/.." && pwd)/build/formal
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"
failed=0

# run NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the error text that the run must report.
run() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$formal/$model.m" "$build/$name.m"
    for setting in "$@"; do
        const=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^\(  $const *: \)[^;]*;/\1$value;/" "$build/$name.m"
        if ! grep -q "^  $const *: $value;" "$build/$name.m"; then
            echo "$name: constant $const not found in $model.m"
            failed=1
            return
        fi
    done

    if ! rumur --threads 2 --max-errors 100000 --deadlock-detection off \
            --colour off --output "$build/$name.c" "$build/$name.m" \
            > "$build/$name.rumur.log" 2>&1; then
        echo "$name: rumur failed, see $build/$name.rumur.log"
        failed=1
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "$name: C compile failed"
        failed=1
        return
    fi

    # Every model must finish inside five minutes.
    start=$(date +%s)
    { timeout 300 "$build/$name" 2>&1; echo $? > "$build/$name.code"; } \
        | python3 "$formal/shortest_traces.py" > "$build/$name.log"
    code=$(cat "$build/$name.code")
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

    # The verifier exits 0 below --max-errors, so the status line decides.
    if [ "$code" -eq 124 ]; then
        result="FAIL (timeout)"
        failed=1
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
            result="pass"
        else
            result="FAIL (errors found)"
            failed=1
        fi
    elif ! grep -q "error(s) found" "$build/$name.log"; then
        result="FAIL (expected-fail run passed)"
        failed=1
    elif grep -qF "$expect" "$build/$name.log"; then
        result="fails as expected"
    else
        result="FAIL (did not report: $expect)"
        failed=1
    fi

    printf '%-28s %-32s %10s states %5ss\n' "$name" "$result" "${states:-?}" "$seconds" \
        | tee -a "$summary"
}

# message model
run messages                sched_messages pass
run messages_no_pick_hold   sched_messages "READ of uncommitted bytes" HOLD_AT_PICK=false
run messages_full_blocks    sched_messages "READ of uncommitted bytes" HOLD_AT_PICK=false SHORT_BLOCKS=false
run messages_no_range        sched_messages "READ of uncommitted bytes" RANGE_AT_PICK=false
run messages_no_leftover     sched_messages pass RANGE_AT_PICK=false LEFTOVERS=false
run messages_no_reserve     sched_messages "violated" WRITE_RESERVE=false
run messages_read_order     sched_messages "READ out of host order" READ_ORDER=false
run messages_write_order    sched_messages "WRITE data out of order" WRITE_ORDER=false

# cycle model
run pipeline                sched_pipeline pass
run pipeline_fast_timing    sched_pipeline pass T_RCD=1 T_RP=1 T_RAS=1 T_WR=1 T_RTP=1 T_WTR=1 T_RTW=1 T_RRD=1 T_RFC=1
run pipeline_no_mask        sched_pipeline "column command to a closed bank" ROW_MASK=false
run pipeline_no_mask_rrd1   sched_pipeline "ACT to an open bank" ROW_MASK=false T_RRD=1
run pipeline_no_pre_block   sched_pipeline "PRE inside tRTP" PRE_BLOCK=false
run pipeline_rank_flags     sched_pipeline "ACT inside tRRD" RANK_LIVE=false
run pipeline_no_reserve     sched_pipeline "violated" WRITE_RESERVE=false READ_STAGING=0
run pipeline_read_owners    sched_pipeline "violated" READS_YIELD=false

# cycle model, host stopped for good
run pipeline_host_stop      sched_pipeline pass HOST_STOPS=true
run pipeline_rule_1_4       sched_pipeline "every block completes" HOST_STOPS=true WAIT_YIELDS=false WAIT_NO_HOLD=false
run pipeline_read_claims    sched_pipeline "every block completes" HOST_STOPS=true WAIT_YIELDS=false
run pipeline_pre_wait_hit   sched_pipeline "every block completes" HOST_STOPS=true WAIT_NO_HOLD=false

exit $failed
