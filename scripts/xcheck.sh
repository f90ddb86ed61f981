#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state reset simulation of the control outputs
# ----------------------------------------------------------------------------
# Usage: scripts/xcheck.sh [--selftest]

set -u
cd "$(dirname "$0")/.."

build=build/checks/xcheck
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
gate_model=$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=600

for name in XCHECK_RUN XCHECK_RANDOM_RUN XCHECK_SEEDS; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL xcheck: $name is not set (tools/checks.mk)"
        exit 1
    fi
done
if [ ! -f "$gate_model" ]; then
    echo "FAIL xcheck: no clock gate model at $gate_model"
    exit 1
fi
mkdir -p "$build"

# ------------------------------------------------------------ file lists
# $1 RTL folder, $2 list to write
write_list() {
    local rtl=$1 list=$2
    {
        echo "$rtl/esu_pkg.sv"
        ls "$rtl"/*.sv | grep -v '/esu_pkg\.sv$'
        ls "$PWD"/tb/models/*.sv
        echo "$gate_model"
        echo "$PWD/tb/xcheck_tb.sv"
    } > "$list"
}

# $1 label, $2 command with the list last; prints PASS or FAIL, returns 1 on FAIL
run() {
    local label=$1 command=$2 log=$build/$1.log
    local start=$SECONDS
    timeout "$time_limit" $command > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
        echo "PASS xcheck $label: $(grep '^XCHECK PASS' "$log" | sed 's/^XCHECK PASS //') (${seconds} s)"
        return 0
    fi
    if [ $status -eq 124 ]; then
        echo "FAIL xcheck $label: no verdict within $time_limit s"
    else
        echo "FAIL xcheck $label: exit $status after ${seconds} s, log $log"
    fi
    grep -E 'xcheck: .* is |XCHECK FAIL|not 1 within|[Ee]rror' "$log" | head -20 | sed 's/^/    /'
    return 1
}

# ------------------------------------------------------------ self-test
# A copy of the RTL in which the stash valid register keeps no reset must
# fail the four-state run.
if [ "${1:-}" = "--selftest" ]; then
    mutant=$build/mutant_rtl
    rm -rf "$mutant"
    mkdir -p "$mutant"
    cp rtl/*.sv "$mutant"/
    target="      out_valid_q     <= 1'b0;"
    if [ "$(grep -cxF "$target" "$mutant/esu_stash_port.sv")" != 1 ]; then
        echo "FAIL xcheck selftest: the stash valid reset line is not found once in esu_stash_port.sv"
        exit 1
    fi
    grep -vxF "$target" rtl/esu_stash_port.sv > "$mutant/esu_stash_port.sv"
    write_list "$PWD/$mutant" "$build/mutant.f"
    if run mutant_four_state "$XCHECK_RUN $build/mutant.f"; then
        echo "FAIL xcheck selftest: the RTL without the stash valid reset passed"
        exit 1
    fi
    echo "PASS xcheck selftest: the RTL without the stash valid reset was rejected"
    exit 0
fi

# ------------------------------------------------------------ runs
write_list "$PWD/rtl" "$build/rtl.f"
failures=0
run four_state "$XCHECK_RUN $build/rtl.f" || failures=$((failures + 1))
for seed in $XCHECK_SEEDS; do
    for start in both core csr; do
        run "random_${start}_start_$seed" "${XCHECK_RANDOM_RUN//@SEED@/$seed} $build/rtl.f +start=$start" \
            || failures=$((failures + 1))
    done
done

if [ $failures -ne 0 ]; then
    echo "FAIL xcheck: $failures run(s) failed"
    exit 1
fi
echo "PASS xcheck"
