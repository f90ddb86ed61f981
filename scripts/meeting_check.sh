#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# meeting_check.sh  Meeting-case assertions over the bench runs
# ----------------------------------------------------------------------------
# Usage: scripts/meeting_check.sh [--selftest]

set -u
cd "$(dirname "$0")/.."

build=build/meeting_check
checker=tb/esu_meeting_checks.sv
gate_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=300

if [ -z "${MEETING_RUN:-}" ]; then
    echo "FAIL meeting-check: MEETING_RUN is not set (tools/checks.mk)"
    exit 1
fi
for file in design.json "$checker" "$gate_model"; do
    if [ ! -f "$file" ]; then
        echo "FAIL meeting-check: $file is missing"
        exit 1
    fi
done
mkdir -p "$build"

# ------------------------------------------------------------ bench description
design_field() {
    python3 -c "import json; design = json.load(open('design.json')); $1" 2>/dev/null
}

mapfile -t design_files < <(design_field "print('\n'.join(design['files']))")
mapfile -t bench_files  < <(design_field "print('\n'.join(design['bench']['files']))")
mapfile -t run_args     < <(design_field "print('\n'.join(design['bench']['plusargs']))")
period_ns=$(design_field "print(design['clocks'][0]['period_ns'])")
if [ ${#design_files[@]} -eq 0 ] || [ ${#bench_files[@]} -eq 0 ] || [ ${#run_args[@]} -eq 0 ] || [ -z "$period_ns" ]; then
    echo "FAIL meeting-check: design.json gives no design files, bench files, runs or clock period"
    exit 1
fi

# The case names are the ones the checker prints its counts under.
mapfile -t cases < <(sed -n "/CASE_NAME \[CASE_COUNT\] = '{/,/};/p" "$checker" | grep -o '"[a-z0-9_]*"' | tr -d '"')
if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL meeting-check: no case names found in $checker"
    exit 1
fi

# ------------------------------------------------------------ file lists
# $1 RTL folder, $2 list to write; the checker goes last, outside the bench's own list
write_list() {
    local rtl=$1 list=$2 file
    {
        for file in "${design_files[@]}"; do
            echo "$rtl/$(basename "$file")"
        done
        echo "$gate_model"
        for file in "${bench_files[@]}"; do
            echo "$PWD/$file"
        done
        echo "$PWD/$checker"
    } > "$list"
}

# ------------------------------------------------------------ runs
# $1 file list, $2 log folder; returns the number of failed runs
run_all() {
    local list=$1 logs=$2 args name log status start seconds failed=0
    rm -rf "$logs"
    mkdir -p "$logs"
    for args in "${run_args[@]}"; do
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        log=$logs/$name.log
        start=$SECONDS
        timeout "$time_limit" $MEETING_RUN "$list" $args +period_ns="$period_ns" > "$log" 2>&1
        status=$?
        seconds=$((SECONDS - start))
        echo "$name $status $seconds" >> "$logs/status.txt"
        if ! judge_run "$name" "$log" "$status" "$seconds"; then
            failed=$((failed + 1))
        fi
    done
    return $failed
}

# $1 name, $2 log, $3 exit status, $4 seconds; prints PASS or FAIL
judge_run() {
    local name=$1 log=$2 status=$3 seconds=$4 problem="" fired errors counted
    if [ "$status" -eq 124 ]; then
        problem="no result within $time_limit s"
    elif [ "$status" -ne 0 ]; then
        problem="exit $status"
    fi
    if [ ! -s "$log" ]; then
        problem="${problem:+$problem, }no log"
    fi
    fired=$(grep -o 'meeting check [a-z0-9_]*' "$log" 2>/dev/null | sort | uniq -c | awk '{printf " %s (%s)", $4, $1}')
    if [ -n "$fired" ]; then
        problem="${problem:+$problem, }assertions$fired"
    fi
    errors=$(grep -cE '^ERROR|%Error|Assertion failed' "$log" 2>/dev/null)
    if [ "${errors:-0}" -ne 0 ]; then
        problem="${problem:+$problem, }$errors error line(s)"
    fi
    if [ -s "$log" ] && ! grep -q '^BENCH PASS' "$log"; then
        problem="${problem:+$problem, }no BENCH PASS"
    fi
    if grep -q '^BENCH FAIL' "$log" 2>/dev/null; then
        problem="${problem:+$problem, }BENCH FAIL"
    fi
    counted=$(grep -cE '^meeting [a-z0-9_]+: [0-9]+$' "$log" 2>/dev/null)
    if [ -s "$log" ] && [ "${counted:-0}" -ne ${#cases[@]} ]; then
        problem="${problem:+$problem, }${counted:-0} of ${#cases[@]} case counts printed"
    fi
    if [ -n "$problem" ]; then
        echo "FAIL meeting-check $name: $problem, log $log"
        grep -E 'meeting check|BENCH FAIL|^ERROR|%Error|Assertion failed' "$log" 2>/dev/null | head -5 | sed 's/^/    /'
        return 1
    fi
    echo "PASS meeting-check $name (${seconds} s)"
    return 0
}

# ------------------------------------------------------------ counters table
# $1 log folder; prints the table and returns 1 when a case is 0 in every run
# or a count is missing
counters_table() {
    local logs=$1 args name names=() case_name row count total missing=0 unreached=0
    for args in "${run_args[@]}"; do
        names+=("$(echo "$args" | sed 's/^+//; s/ +/,/g')")
    done

    printf '%-40s' "case"
    for name in "${names[@]}"; do
        printf ' %12s' "$(echo "$name" | sed 's/^test=//; s/,.*//')"
    done
    printf '\n'
    for case_name in "${cases[@]}"; do
        row=$(printf '%-40s' "$case_name")
        total=0
        for name in "${names[@]}"; do
            count=$(sed -n "s/^meeting $case_name: \([0-9][0-9]*\)$/\1/p" "$logs/$name.log" 2>/dev/null | tail -1)
            if [ -z "$count" ]; then
                count="-"
                missing=1
            else
                total=$((total + count))
            fi
            row+=$(printf ' %12s' "$count")
        done
        if [ $total -eq 0 ]; then
            row+="  never met"
            unreached=$((unreached + 1))
        fi
        echo "$row"
    done

    if [ $missing -ne 0 ]; then
        echo "FAIL meeting-check: a case count is missing from a log (shown as -)"
    fi
    if [ $unreached -ne 0 ]; then
        echo "FAIL meeting-check: $unreached case(s) met in no run"
    fi
    [ $missing -eq 0 ] && [ $unreached -eq 0 ]
}

# ------------------------------------------------------------ self-test
# A copy of the RTL in which the core reset also clears the counters must
# fail the check with counters_kept_in_core_reset.
if [ "${1:-}" = "--selftest" ]; then
    mutant=$build/selftest/rtl
    rm -rf "$build/selftest"
    mkdir -p "$mutant"
    cp rtl/*.sv "$mutant"/
    target="counter_clear <= {NUM_COUNTERS{!core_csr_reset_n | (clear_counters & !clear_counters_seen)}};"
    if [ "$(grep -cF "$target" rtl/esu_csr.sv)" != 1 ]; then
        echo "FAIL meeting-check selftest: the counter clear line is not found once in esu_csr.sv"
        exit 1
    fi
    sed 's/counter_clear <= {NUM_COUNTERS{!core_csr_reset_n |/& !core_reset_n |/' rtl/esu_csr.sv > "$mutant/esu_csr.sv"
    if cmp -s rtl/esu_csr.sv "$mutant/esu_csr.sv"; then
        echo "FAIL meeting-check selftest: the mutation was not applied"
        exit 1
    fi
    write_list "$PWD/$mutant" "$build/selftest/files.f"
    run_all "$build/selftest/files.f" "$build/selftest/runs" > "$build/selftest/check.log"
    failed=$?
    cat "$build/selftest/check.log"
    if [ $failed -eq 0 ]; then
        echo "FAIL meeting-check selftest: every run passed with the core reset clearing the counters"
        exit 1
    fi
    if ! grep -q '^FAIL .*counters_kept_in_core_reset' "$build/selftest/check.log"; then
        echo "FAIL meeting-check selftest: the runs failed, but not on counters_kept_in_core_reset"
        exit 1
    fi
    echo "PASS meeting-check selftest: the core reset clearing the counters was caught by counters_kept_in_core_reset"
    exit 0
fi

# ------------------------------------------------------------ check
write_list "$PWD/rtl" "$build/files.f"
run_all "$build/files.f" "$build/runs"
failed=$?
echo
counters_table "$build/runs" | tee "$build/counters.txt"
table_status=${PIPESTATUS[0]}
echo

if [ $failed -ne 0 ] || [ "$table_status" -ne 0 ]; then
    echo "FAIL meeting-check: $failed of ${#run_args[@]} run(s) failed, $([ "$table_status" -eq 0 ] && echo "every case met" || echo "a case unmet or a count missing")"
    exit 1
fi
echo "PASS meeting-check: ${#run_args[@]} runs, ${#cases[@]} cases each met in some run"
