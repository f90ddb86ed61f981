#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_check.sh  Scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------
# Usage: scripts/scan_check.sh [--selftest]

set -u
cd "$(dirname "$0")/.."

netlist=${FINAL_NETLIST:-build/flow/final/guadiana_esu.v}
build=${SCAN_CHECK_DIR:-build/checks/scan}
time_limit=1800

if [ -z "${SCAN_RUN:-}" ]; then
    echo "FAIL scan_check: SCAN_RUN is not set (tools/checks.mk)"
    exit 1
fi

# $1 netlist, $2 folder; prints PASS or FAIL, returns 1 on FAIL
check() {
    local netlist=$1 folder=$2
    local start=$SECONDS
    mkdir -p "$folder"
    if ! python3 scripts/scan_check.py "$netlist" "$folder" > "$folder/trace.log" 2>&1; then
        grep '^FAIL' "$folder/trace.log" || tail -5 "$folder/trace.log"
        echo "FAIL scan_check: chains of $netlist not traced"
        return 1
    fi
    grep '^scan_check:' "$folder/trace.log"

    timeout "$time_limit" $SCAN_RUN "$folder/scan.f" > "$folder/sim.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    grep -E '^scan: chain' "$folder/sim.log"
    if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$folder/sim.log"; then
        echo "PASS scan_check: $(grep '^SCAN PASS' "$folder/sim.log" | sed 's/^SCAN PASS //') (${seconds} s)"
        return 0
    fi
    if [ $status -eq 124 ]; then
        echo "FAIL scan_check: no verdict within $time_limit s, log $folder/sim.log"
    else
        echo "FAIL scan_check: exit $status after ${seconds} s, log $folder/sim.log"
        grep -E 'scan: chain .* gave|SCAN FAIL|[Ee]rror' "$folder/sim.log" | head -10 | sed 's/^/    /'
    fi
    return 1
}

# ------------------------------------------------------------ self-test
# One copy of the netlist with a scan input tied low must fail the trace,
# one with a scan enable tied low must fail the shift.
if [ "${1:-}" = "--selftest" ]; then
    failures=0
    for fault in si_tied se_tied; do
        mkdir -p "$build/$fault"
        python3 scripts/scan_check.py --fault "$fault" "$netlist" "$build/$fault/netlist.v" || exit 1
        if check "$build/$fault/netlist.v" "$build/$fault"; then
            echo "FAIL scan_check selftest: the netlist with $fault passed"
            failures=$((failures + 1))
        else
            echo "PASS scan_check selftest: the netlist with $fault was rejected"
        fi
        rm -f "$build/$fault/netlist.v"
    done
    [ $failures -eq 0 ] || exit 1
    exit 0
fi

check "$netlist" "$build"
