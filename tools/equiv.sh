#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh  eqcheck proofs from the RTL to the final netlist
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

DESIGN=guadiana_esu
SYNTH_NETLIST=${SYNTH_NETLIST:-build/flow/synth/$DESIGN.v}
FINAL_NETLIST=${FINAL_NETLIST:-build/flow/final/$DESIGN.v}
BUDGET_S=${EQUIV_BUDGET_S:-420}
THREADS=4

if [ -z "${RTL:-}" ]; then
    RTL="rtl/esu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/esu_pkg.sv$' | sort | tr '\n' ' ')"
fi

# eqcheck refuses a path through a symbolic link, and build/ is one.
mkdir -p "${EQUIV_DIR:-build/equiv}"
EQUIV_DIR=$(readlink -f "${EQUIV_DIR:-build/equiv}")

# ------------------------------------------------------------ libraries
# The slow-corner views that tools/synth.tcl reads, SRAMs last.
LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
LIBS=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        LIBS+=("$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
for macro in fakeram7_256x256 fakeram7_64x256 fakeram_256x128; do
    LIBS+=("$LIB_DIR/$macro.lib")
done
for lib in "${LIBS[@]}"; do
    [ -f "$lib" ] || { echo "FAIL  equiv: library $lib is missing"; exit 1; }
done

# ------------------------------------------------------------ top parameters
# The reference takes the parameters that the synthesis script gives the top
# (none at the RTL default of four banks).
if [ -z "${EQUIV_PARAMETERS+set}" ]; then
    EQUIV_PARAMETERS=$(grep -oE -- '-parameter +[A-Za-z_][A-Za-z0-9_]*=[^ ]+' tools/synth.tcl \
                       | awk '{printf "%s ", $2}')
fi
PARAMETER_ARGS=()
for parameter in $EQUIV_PARAMETERS; do
    PARAMETER_ARGS+=(-G "$parameter")
done

# ------------------------------------------------------------ helpers
# $1 work folder
write_reference() {
    local work=$1
    local lib_args=()
    for lib in "${LIBS[@]}"; do
        lib_args+=(--lib "$lib")
    done
    gatesyn ref --top $DESIGN "${PARAMETER_ARGS[@]}" "${lib_args[@]}" --threads $THREADS \
        --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL \
        > "$work/reference.log" 2>&1
}

# $1 work folder, then the job lines of the proof
write_job() {
    local work=$1
    shift
    {
        echo "verilog_design1_top: '$DESIGN'"
        echo "verilog_design2_top: '$DESIGN'"
        printf "liberty_files: ["
        printf "'%s', " "${LIBS[@]:0:${#LIBS[@]}-1}"
        printf "'%s']\n" "${LIBS[-1]}"
        echo "clock: ['clk']"
        echo "threads: $THREADS"
        echo "budget_wall_s: $BUDGET_S"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        for line in "$@"; do
            echo "$line"
        done
    } > "$work/job.yaml"
}

# $1 label, $2 work folder; prints one verdict line and returns the exit code
run_job() {
    local label=$1 work=$2 start rc elapsed
    start=$(date +%s)
    ( cd "$work" && timeout $((BUDGET_S + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1 )
    rc=$?
    elapsed=$(( $(date +%s) - start ))

    local summary
    summary=$(python3 - "$work/report.json" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    points = report["comparison"]
    line = (f'{report["verdict"]}, {points["compare_points_compared"]} of '
            f'{points["compare_points_comparable"]} points compared, '
            f'{points["differences_found"]} differences')
    if report.get("registers", {}).get("paired"):
        line += f', {report["registers"]["paired"]} registers paired'
    print(line)
    for difference in points["differences"][:8]:
        print(f'      difference: {json.dumps(difference)[:300]}')
    if report.get("why"):
        print(f'      why: {report["why"][:400]}')
except (OSError, ValueError, KeyError) as error:
    print(f'no readable report ({error})')
    sys.exit(1)
EOF
    )
    local report_ok=$?

    if [ $rc -eq 0 ] && [ $report_ok -eq 0 ] && grep -q '^EQUIVALENT,' <<< "$summary"; then
        echo "PASS  $label: $summary, ${elapsed} s"
        grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/.*Verdict: /      /' | cut -c1-600
        return 0
    fi
    [ $rc -eq 124 ] && summary="timed out after ${elapsed} s; $summary"
    [ $rc -eq 0 ] && rc=1
    echo "FAIL  $label: exit $rc, $summary, ${elapsed} s (log in $work)"
    grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/.*Verdict: /      /' | cut -c1-600
    return $rc
}

# $1 netlist, $2 copy; the copy keeps scan_out as an inner wire
without_scan_out() {
    perl -0777 -pe '
        $ports = s{^(module\s+guadiana_esu\s*\()(.*?)(\);)}
                  {$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}sme;
        $wires = s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
        END { exit($ports == 1 && $wires == 1 ? 0 : 3) }' "$1" > "$2"
}

# $1 netlist, $2 copy; the cell that drives stash_valid, an inverter or a
# buffer, becomes the opposite cell of the same Vt
swap_stash_valid_driver() {
    perl -0777 -pe '
        $swapped = s{^(\s*)(INV|BUF)x\w*?_ASAP7_75t_(L|R|SL)(\s+[^\s(]+\s*\((?:(?!\);).)*?\.Y\(\s*stash_valid\s*\))}
                    {$1 . ($2 eq "INV" ? "BUF" : "INV") . "x2_ASAP7_75t_$3$4"}sme;
        END { exit($swapped == 1 ? 0 : 3) }' "$1" > "$2"
}

# ------------------------------------------------------------ RTL to synthesized netlist
# $1 label, $2 work folder, $3 netlist
prove_synthesized() {
    local label=$1 work=$2 netlist=$3
    rm -rf "$work"
    mkdir -p "$work/in"
    [ -f "$netlist" ] || { echo "FAIL  $label: $netlist is missing"; return 1; }
    cp "$netlist" "$work/in/netlist.v"
    write_reference "$work" || { echo "FAIL  $label: no reference"; tail -5 "$work/reference.log"; return 1; }
    write_job "$work" \
        "input_paths:" \
        "  - ['in/reference.v', 'in/reference.v.boxes']" \
        "  - ['in/netlist.v', 'in/reference.v.boxes']" \
        "mode: replace" \
        "golden_x: dont_care" \
        "coarse_cells: true"
    run_job "$label" "$work"
}

# ------------------------------------------------------------ synthesized to final netlist
# Registers keep their instance names through the layout, so they are paired
# one to one. The clock tree stage copies a clock gate whose registers lie
# far apart (flow/cts.tcl), so the pairing takes copies of clock gates
# (cloned_gates: allow): each register is still paired with its own, and the
# gate that clocks it must give the same gated clock. Fill, tap and decap
# cells have no function and are dropped, and every other added cell is
# logic to the checker. scan_en is held at 0
# and scan_out is taken off both netlists, because the synthesized netlist
# ties it off and the layout stitches it.
# The SI pins of the scan flops are tied to 0 in the copy of the final
# netlist. With scan_en at 0 they do not reach any register, but the control
# rule reads each chain link as a new reader of the flop before it and stops
# the proof.
# $1 label, $2 work folder, $3 synthesized netlist, $4 final netlist
prove_final() {
    local label=$1 work=$2 synthesized=$3 final=$4
    rm -rf "$work"
    mkdir -p "$work/in"
    local netlist
    for netlist in "$synthesized" "$final"; do
        [ -f "$netlist" ] || { echo "FAIL  $label: $netlist is missing"; return 1; }
    done
    if [ "$synthesized" -nt "$final" ]; then
        echo "FAIL  $label: $synthesized is newer than $final, so the layout was not made from it"
        return 1
    fi
    without_scan_out "$synthesized" "$work/in/golden.v" \
        || { echo "FAIL  $label: scan_out was not found as an output of $synthesized"; return 1; }
    without_scan_out "$final" "$work/in/scan_chains.v" \
        || { echo "FAIL  $label: scan_out was not found as an output of $final"; return 1; }

    local flops ties
    flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_' "$work/in/scan_chains.v")
    ties=$(perl -pe '$ties += s/\.SI\([^()]*\)/.SI(1'"'"'b0)/g; END { print STDERR "$ties\n" }' \
           "$work/in/scan_chains.v" 2>&1 > "$work/in/netlist.v")
    rm -f "$work/in/scan_chains.v"
    if [ "$flops" -eq 0 ] || [ "$ties" != "$flops" ]; then
        echo "FAIL  $label: $ties SI pins tied off for $flops scan flops in $final"
        return 1
    fi

    write_job "$work" \
        "input_paths: ['in/golden.v', 'in/netlist.v']" \
        "registers: paired" \
        "cloned_gates: allow" \
        "constants: {scan_en: 0}"
    run_job "$label" "$work"
}

# ------------------------------------------------------------ self-test
# A copy of each netlist with the cell that drives stash_valid swapped must
# be rejected as not equivalent (exit 1), the synthesized one against the
# RTL and the final one against the synthesized netlist.
if [ "${1:-}" = selftest ]; then
    work=$EQUIV_DIR/selftest
    rm -rf "$work"
    mkdir -p "$work"
    result=0

    # $1 label, $2 exit code of the proof
    judge() {
        if [ "$2" -eq 1 ]; then
            echo "PASS  selftest: the $1 was rejected as not equivalent"
        else
            echo "FAIL  selftest: exit $2 on the $1, where 1 (not equivalent) was expected"
            result=1
        fi
    }

    if swap_stash_valid_driver "$SYNTH_NETLIST" "$work/synth_mutant.v"; then
        diff "$SYNTH_NETLIST" "$work/synth_mutant.v" | sed 's/^/      /'
        prove_synthesized "mutant of the synthesized netlist" "$work/synth" "$work/synth_mutant.v"
        judge "mutant of the synthesized netlist" $?
    else
        echo "FAIL  selftest: no inverter or buffer drives stash_valid in $SYNTH_NETLIST"
        result=1
    fi

    if swap_stash_valid_driver "$FINAL_NETLIST" "$work/final_mutant.v"; then
        diff "$FINAL_NETLIST" "$work/final_mutant.v" | sed 's/^/      /'
        prove_final "mutant of the final netlist" "$work/final" "$SYNTH_NETLIST" "$work/final_mutant.v"
        judge "mutant of the final netlist" $?
    else
        echo "FAIL  selftest: no inverter or buffer drives stash_valid in $FINAL_NETLIST"
        result=1
    fi
    exit $result
fi

# ------------------------------------------------------------ proofs
prove_synthesized "RTL = synthesized netlist $SYNTH_NETLIST" "$EQUIV_DIR/synth" "$SYNTH_NETLIST"
synth_rc=$?

prove_final "synthesized netlist = final netlist $FINAL_NETLIST" "$EQUIV_DIR/final" \
    "$SYNTH_NETLIST" "$FINAL_NETLIST"
final_rc=$?

if [ $synth_rc -eq 0 ] && [ $final_rc -eq 0 ]; then
    echo "equiv: PASS, the final netlist equals the RTL through the synthesized netlist"
    exit 0
fi
echo "equiv: FAIL (RTL = synthesized exit $synth_rc, synthesized = final exit $final_rc)"
exit 1
