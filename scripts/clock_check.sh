#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_check.sh  Clock check at one corner and mode
# ----------------------------------------------------------------------------
# Usage: scripts/clock_check.sh slow|fast func|shift [--selftest]

set -u
cd "$(dirname "$0")/.."

corner=${1:-}
mode=${2:-}
selftest=${3:-}
if [ "$corner" != slow ] && [ "$corner" != fast ] || [ "$mode" != func ] && [ "$mode" != shift ]; then
    echo "FAIL clock_check: usage: scripts/clock_check.sh slow|fast func|shift [--selftest]"
    exit 1
fi
if [ -z "${CLOCK_CHECK_TIMER:-}" ]; then
    echo "FAIL clock_check: CLOCK_CHECK_TIMER is not set (tools/checks.mk)"
    exit 1
fi

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FINAL_DEF=${FINAL_DEF:-build/flow/final/guadiana_esu.def}
export FINAL_SPEF=${FINAL_SPEF:-build/flow/final/guadiana_esu.spef}
export FLOORPLAN_DEF=${FLOORPLAN_DEF:-build/flow/floorplan/2_1_floorplan.def}
export CORNER=$corner
export SIGNOFF_MODE=$mode
build=${CLOCK_CHECK_DIR:-build/checks/clock}
time_limit=1800
mkdir -p "$build"

# ------------------------------------------------------------ run
# $1 fault or empty, $2 log; sets status and seconds
run_check() {
    if [ -n "$1" ]; then
        export CLOCK_FAULT=$1
    else
        unset CLOCK_FAULT
    fi
    start=$SECONDS
    timeout "$time_limit" $CLOCK_CHECK_TIMER scripts/clock_check.tcl > "$2" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    grep -E '^(FIGURE |PASS |FAIL |note: |fault: |clock_check: )' "$2"
}

# Each fault must be rejected by the item that it breaks: a missing leaf
# buffer by the clock walk, an SRAM clock pin hung on the port's net by the
# SRAM lead.
if [ "$selftest" = --selftest ]; then
    result=0
    for entry in remove_buffer:clock_walk early_sram:sram_lead_ps; do
        fault=${entry%%:*}
        item=${entry#*:}
        log=$build/selftest_${fault}_${corner}_${mode}.log
        run_check "$fault" "$log"
        if [ $status -ne 0 ] && grep -q "^FAIL $item" "$log"; then
            echo "PASS clock_check selftest: the layout with fault $fault was rejected by $item (${seconds} s)"
        else
            echo "FAIL clock_check selftest: fault $fault gave exit $status and no $item failure, log $log"
            result=1
        fi
    done
    exit $result
fi

log=$build/${corner}_${mode}.log
run_check "" "$log"

if [ $status -eq 0 ] && grep -q '^CLOCK CHECK PASS' "$log"; then
    echo "PASS clock_check $corner $mode (${seconds} s)"
    exit 0
fi
if [ $status -eq 124 ]; then
    echo "FAIL clock_check $corner $mode: no verdict within $time_limit s, log $log"
else
    echo "FAIL clock_check $corner $mode: exit $status after ${seconds} s, log $log"
    grep -E '^\[ERROR|^Error' "$log" | head -5
fi
exit 1
