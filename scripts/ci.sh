#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Integration checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Runs one make target, logs it, and counts the result.
step() {
    local target=$1
    local log=build/ci/$target.log
    local start=$SECONDS
    if make --no-print-directory "$target" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $target ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "FAIL $target ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# ------------------------------------------------------------ sources
step docs
step bank-cases

# The function checks need only the sources and run beside the flow.
make --no-print-directory function-check > build/ci/function-check.log 2>&1 &
function_job=$!

# ------------------------------------------------------------ flow
step ci-flow
step ci-flow-selftest
step early-check
step floorplan-check
step floorplan-check-selftest
step equiv
step size-report
step size-report-selftest

start=$SECONDS
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "PASS function-check"
else
    failed=$((failed + 1))
    failures+=(function-check)
    echo "FAIL function-check, last lines of build/ci/function-check.log:"
    tail -25 build/ci/function-check.log | sed 's/^/    /'
fi
tail -12 build/ci/function-check.log

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
