#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bank_cases.sh  Directed cases on one bank
# ----------------------------------------------------------------------------
# Usage: scripts/bank_cases.sh [--rtl DIR] [CASE ...]
# With --rtl the bank's files are taken from DIR instead of rtl/.

set -u
cd "$(dirname "$0")/.."

rtl=$PWD/rtl
run_name=current
if [ "${1:-}" = "--rtl" ]; then
    if [ ! -d "${2:-}" ]; then
        echo "FAIL bank-cases: no folder ${2:-} for --rtl"
        exit 1
    fi
    rtl=$(cd "$2" && pwd)
    run_name=$(basename "$rtl")
    shift 2
fi
cases=("${@:-retry_overwrite undrained_fill replay_operand atomic_rate_with_waiter reset_with_queued_requests}")
read -r -a cases <<< "${cases[*]}"

build=build/bank_cases/$run_name
bench=tb/esu_bank_cases_tb.sv
known=tests/cases/known_misses.txt
time_limit=30
units="esu_pkg esu_request_queue esu_line_queue esu_wake_queue esu_victim_select
       esu_waiter_check esu_atomic_alu esu_sram_data esu_sram_tag esu_sram_waiter esu_bank"

if [ -z "${BANK_CASE_RUN:-}" ]; then
    echo "FAIL bank-cases: BANK_CASE_RUN is not set (tools/checks.mk)"
    exit 1
fi
if ! command -v "${BANK_CASE_RUN%% *}" > /dev/null; then
    echo "FAIL bank-cases: simulator ${BANK_CASE_RUN%% *} not found"
    exit 1
fi
if [ ! -f "$known" ]; then
    echo "FAIL bank-cases: $known is missing"
    exit 1
fi

# ------------------------------------------------------------ file list
mkdir -p "$build"
list=$build/files.f
: > "$list"
for unit in $units; do
    if [ ! -f "$rtl/$unit.sv" ]; then
        echo "FAIL bank-cases: $rtl/$unit.sv is missing"
        exit 1
    fi
    echo "$rtl/$unit.sv" >> "$list"
done
for model in tb/models/*.sv "$bench"; do
    echo "$PWD/$model" >> "$list"
done

mapfile -t known_names < <(grep -v '^\s*\(#\|$\)' "$known" | awk '{print $1}')

is_known() {
    local name
    for name in "${known_names[@]}"; do
        [ "$name" = "$1" ] && return 0
    done
    return 1
}

# ------------------------------------------------------------ runs
failed=0
for name in "${cases[@]}"; do
    log=$build/$name.log
    start=$SECONDS
    timeout "$time_limit" $BANK_CASE_RUN "$list" +case="$name" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    grep '^FIGURE ' "$log"

    verdicts=$(grep -c "^CASE $name \(PASS$\|FAIL: \)" "$log")
    verdict=$(grep "^CASE $name \(PASS$\|FAIL: \)" "$log" | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "CASE $name FAIL: no verdict within $time_limit s, log $log"
        failed=$((failed + 1))
        continue
    fi
    if [ "$verdicts" -ne 1 ] || [ "$status" -ne 0 ]; then
        echo "CASE $name FAIL: $verdicts verdict lines, exit $status, log $log"
        grep -iE 'error|fatal' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
        continue
    fi

    echo "$verdict (${seconds} s)"
    if is_known "$name"; then
        if [ "$verdict" = "CASE $name PASS" ]; then
            echo "FAIL bank-cases: $name passes but is listed in $known"
            failed=$((failed + 1))
        else
            echo "KNOWN MISS $name"
        fi
    elif [ "$verdict" != "CASE $name PASS" ]; then
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL bank-cases: $failed of ${#cases[@]} case(s) failed on $run_name RTL"
    exit 1
fi
echo "PASS bank-cases: ${#cases[@]} case(s) on $run_name RTL, known misses as listed"
