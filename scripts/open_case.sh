#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# open_case.sh  Directed cases outside the sign-off bench
# ----------------------------------------------------------------------------
# Usage: scripts/open_case.sh [TEST ...]
# Each TEST is a +test= name of the bench that the sign-off runs do not list.

set -u
cd "$(dirname "$0")/.."

simulator=${OPEN_CASE_SIM:-verilator}
build=build/deadlock_case
tests=${*:-wake_place_deadlock}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
gate_model=$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=60
max_cycles=400000

if ! command -v "${simulator%% *}" > /dev/null; then
    echo "FAIL open-cases: simulator ${simulator%% *} not found"
    exit 1
fi
if [ ! -f "$gate_model" ]; then
    echo "FAIL open-cases: no clock gate model at $gate_model"
    exit 1
fi
mkdir -p "$build"

# ------------------------------------------------------------ bench sources
# Files, top, timescale and clock come from design.json, as for the sign-off
# bench.
read_design() {
    python3 - "$1" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
print({"files": " ".join(design["files"] + bench["files"]),
       "top": bench["top"],
       "timescale": bench.get("timescale", "1ns/1ps"),
       "period": str(design["clocks"][0]["period_ns"])}[sys.argv[1]])
PY
}
sources=$(read_design files) || { echo "FAIL open-cases: design.json unreadable"; exit 1; }
top=$(read_design top)
timescale=$(read_design timescale)
period_ns=$(read_design period)

# ------------------------------------------------------------ build
# Same warning set and unknown-value settings as the sign-off bench, and two
# compile jobs.
start=$SECONDS
$simulator --binary --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$build/obj" -o bench -j 2 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$gate_model" $sources > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
    echo "FAIL open-cases: bench build exit $status, log $build/build.log"
    grep -E '%Error' "$build/build.log" | head -20 | sed 's/^/    /'
    exit 1
fi
echo "INFO open-cases: bench built in $((SECONDS - start)) s"

# ------------------------------------------------------------ runs
failures=0
for test in $tests; do
    log=$build/$test.log
    start=$SECONDS
    timeout "$time_limit" "$build/obj/bench" +verilator+seed+1 "+test=$test" "+max_cycles=$max_cycles" \
        "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    # The simulator prints its own report after the bench's verdict line.
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" \
        && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS open-cases $test (${seconds} s)"
        continue
    fi
    failures=$((failures + 1))
    if [ $status -eq 124 ]; then
        echo "FAIL open-cases $test: no verdict within $time_limit s, log $log"
    else
        echo "FAIL open-cases $test: exit $status after ${seconds} s, log $log"
    fi
    grep -E '^(ERROR|INFO   wake place|INFO   wake_place)' "$log" | head -40 | sed 's/^/    /'
done

if [ $failures -ne 0 ]; then
    echo "FAIL open-cases: $failures of $(echo $tests | wc -w) case(s) failed"
    exit 1
fi
echo "PASS open-cases"
