#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_report.sh  Clock figures of the final layout for the datasheet
# ----------------------------------------------------------------------------
# Usage: scripts/clock_report.sh [slow|fast ...] | --selftest

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FINAL_NETLIST=${FINAL_NETLIST:-build/flow/final/guadiana_esu.v}
export FINAL_SPEF=${FINAL_SPEF:-build/flow/final/guadiana_esu.spef}
export SIGNOFF_MODE=func
timer=${CLOCK_REPORT_TIMER:-openroad -exit -no_init -no_splash -threads 2}
build=${CLOCK_REPORT_DIR:-build/flow/clock_report}
time_limit=1800
mkdir -p "$build"

# ------------------------------------------------------------ one session
# $1 corner, $2 log, $3 CSV; sets status, seconds and reason. The liberty
# readers warn about output-port timing groups in the kit's SIMPLE libraries
# (STA-1212), and the linker about the decap, fill and tap cells, which have
# no timing view (ORD-2011). Any other warning or error fails the report.
run_corner() {
    reason=
    seconds=0
    rm -f "$3"
    start=$SECONDS
    CORNER=$1 REPORT_CSV=$3 timeout "$time_limit" $timer scripts/clock_report.tcl > "$2" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    if [ $status -eq 124 ]; then
        reason="no result within $time_limit s"
    elif [ $status -ne 0 ] || ! grep -q '^CLOCK REPORT DONE' "$2"; then
        reason="exit $status, $(grep -m1 '^FAIL' "$2" || grep -m1 -E '^\[ERROR|^Error' "$2")"
        [ $status -ne 0 ] || status=1
    else
        warnings=$(grep -E '^\[(WARNING|ERROR)' "$2" | grep -v '^\[WARNING STA-1212\]' \
            | grep -Ev '^\[WARNING ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\w* has no liberty cell\.$')
        if [ -n "$warnings" ]; then
            reason="the timer warned: $(echo "$warnings" | head -1)"
            status=1
        fi
    fi
    [ $status -eq 0 ] || rm -f "$3"
}

# ------------------------------------------------------------ self-test
# Each bad input must be refused: a SPEF path that does not exist, and a
# netlist whose clock port is renamed.
if [ "${1:-}" = --selftest ]; then
    selftest=$build/selftest
    mkdir -p "$selftest"
    netlist=$FINAL_NETLIST
    spef=$FINAL_SPEF
    sed 's/\bclk\b/core_clk/g' "$netlist" > "$selftest/renamed_clock.v"
    result=0
    for fault in missing_spef renamed_clock; do
        if [ $fault = missing_spef ]; then
            FINAL_NETLIST=$netlist FINAL_SPEF=$selftest/no_such.spef
        else
            FINAL_NETLIST=$selftest/renamed_clock.v FINAL_SPEF=$spef
        fi
        run_corner slow "$selftest/$fault.log" "$selftest/$fault.csv"
        if [ $status -ne 0 ] && [ ! -e "$selftest/$fault.csv" ]; then
            echo "PASS clock_report selftest: $fault refused (${seconds} s): $reason"
        else
            echo "FAIL clock_report selftest: $fault gave a report, log $selftest/$fault.log"
            result=1
        fi
    done
    exit $result
fi

# ------------------------------------------------------------ corners
corners=${*:-slow fast}
for corner in $corners; do
    if [ "$corner" != slow ] && [ "$corner" != fast ]; then
        echo "FAIL clock_report: unknown corner '$corner' (slow or fast)"
        exit 1
    fi
done

table=$build/clock_report.rst
rm -f "$table"
for corner in $corners; do
    run_corner "$corner" "$build/$corner.log" "$build/$corner.csv"
    if [ $status -ne 0 ]; then
        echo "FAIL clock_report $corner: $reason, log $build/$corner.log"
        exit 1
    fi
    echo "PASS clock_report $corner (${seconds} s, $(grep -c . "$build/$corner.csv") lines in $build/$corner.csv)"
done

# ------------------------------------------------------------ tables
# The tables take both corners of one call, so that no older CSV is mixed in.
case " $corners " in
    *" slow "*) ;;
    *) echo "clock_report: no slow corner in this call, so no table is written"; exit 0 ;;
esac
case " $corners " in
    *" fast "*) ;;
    *) echo "clock_report: no fast corner in this call, so no table is written"; exit 0 ;;
esac

awk -F, -v table="$table" '
    function fail(message) {
        print "FAIL clock_report: " message
        failed = 1
        exit 1
    }
    FNR == 1 {
        if ($0 != "kind,name,sinks,earliest_ps,latest_ps,skew_ps,lead_ps")
            fail(FILENAME ": unexpected header " $0)
        corner = (FILENAME ~ /slow\.csv$/) ? "slow" : "fast"
        next
    }
    {
        number = "^-?[0-9]+\\.[0-9]$"
        if (NF != 7 || $1 !~ /^(group|all|sram)$/ || $3 !~ /^[0-9]+$/ \
            || $4 !~ number || $5 !~ number || $6 !~ number \
            || ($1 == "sram") != ($7 ~ number) || ($1 != "sram" && $7 != ""))
            fail(FILENAME " line " FNR ": cannot read " $0)
        key = $1 SUBSEP $2
        if (corner == "slow") {
            order[++rows] = key
            kind[key] = $1; name[key] = $2; sinks[key] = $3
            slow[key] = $4 SUBSEP $5 SUBSEP $6 SUBSEP $7
        } else {
            if (!(key in slow)) fail(FILENAME " line " FNR ": " $2 " has no slow row")
            if ($3 != sinks[key]) fail($2 ": " sinks[key] " sinks at slow, " $3 " at fast")
            fast[key] = $4 SUBSEP $5 SUBSEP $6 SUBSEP $7
            paired++
        }
    }
    END {
        if (failed) exit 1
        if (rows == 0 || paired != rows) {
            print "FAIL clock_report: " rows " slow rows, " paired " fast rows"
            exit 1
        }
        print ".. Generated by scripts/clock_report.sh (make clock-report) from the final layout." > table
        print "" > table
        print ".. list-table::" > table
        print "   :header-rows: 1" > table
        print "" > table
        print "   * - Flop group" > table
        print "     - Sinks" > table
        print "     - Slow earliest (ps)" > table
        print "     - Slow latest (ps)" > table
        print "     - Slow skew (ps)" > table
        print "     - Fast earliest (ps)" > table
        print "     - Fast latest (ps)" > table
        print "     - Fast skew (ps)" > table
        for (row = 1; row <= rows; row++) {
            key = order[row]
            if (kind[key] == "sram") continue
            split(slow[key], s, SUBSEP); split(fast[key], f, SUBSEP)
            print "   * - " name[key] > table
            print "     - " sinks[key] > table
            print "     - " s[1] "\n     - " s[2] "\n     - " s[3] > table
            print "     - " f[1] "\n     - " f[2] "\n     - " f[3] > table
        }
        print "" > table
        print ".. list-table::" > table
        print "   :header-rows: 1" > table
        print "" > table
        print "   * - SRAM instance" > table
        print "     - Slow arrival (ps)" > table
        print "     - Slow lead (ps)" > table
        print "     - Fast arrival (ps)" > table
        print "     - Fast lead (ps)" > table
        for (row = 1; row <= rows; row++) {
            key = order[row]
            if (kind[key] != "sram") continue
            split(slow[key], s, SUBSEP); split(fast[key], f, SUBSEP)
            print "   * - ``" name[key] "``" > table
            print "     - " s[2] "\n     - " s[4] > table
            print "     - " f[2] "\n     - " f[4] > table
        }
        printf "PASS clock_report tables: %d rows in %s\n", rows, table
    }
' "$build/slow.csv" "$build/fast.csv" || { rm -f "$table"; exit 1; }
