# ----------------------------------------------------------------------------
# ci_gate.tcl  Judges the routed layout against signoff/pending
# ----------------------------------------------------------------------------

# Reads FINDINGS (from ci_layout.tcl), SLACK_REPORT and DRC_REPORT of the
# routing stage and the PENDING list, prints a line an item and exits with 1
# on any miss that no pending row lists. A missing or unreadable input is a
# miss of its own.

set design guadiana_esu
set misses 0

proc read_lines {path} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream
    return $lines
}

# ------------------------------------------------------------ pending rows
# A row lists a miss when its key, taken as a glob pattern, matches the
# item's key NAME:CHECK:ITEM, or when it is the check's key NAME:CHECK alone.
set pending {}
if {[catch {read_lines $::env(PENDING)} rows]} {
    puts "FAIL pending: $rows"
    exit 1
}
foreach row $rows {
    set row [string trim $row]
    if {$row eq "" || [string match #* $row]} continue
    lappend pending [lindex [split $row] 0]
}

proc listed {check item} {
    global design pending
    foreach key $pending {
        if {$key eq "$design:$check" || [string match $key "$design:$check:$item"]} {
            return $key
        }
    }
    return ""
}

proc judge {check item failed detail} {
    global misses
    if {!$failed} {
        puts "PASS $check:$item $detail"
        return
    }
    set key [listed $check $item]
    if {$key ne ""} {
        puts "OPEN $check:$item $detail (pending: $key)"
    } else {
        puts "FAIL $check:$item $detail"
        incr misses
    }
}

# ------------------------------------------------------------ layout findings
set expected {sdc:unmatched constrained:unconstrained_endpoints macros:illegal macros:overlap
              grid:unconnected_supply_pins routing:unrouted_nets}
if {[catch {read_lines $::env(FINDINGS)} lines]} {
    judge layout findings 1 $lines
    set lines {}
}
set seen {}
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(-?\d+)\s*(.*)$} $line -> check item count detail]} {
        judge layout findings 1 "unparsed line: $line"
        continue
    }
    lappend seen $check:$item
    judge $check $item [expr {$count != 0}] "$count $detail"
}
foreach item $expected {
    if {$item ni $seen} {
        lassign [split $item :] check name
        judge $check $name 1 "no finding written"
    }
}

# ------------------------------------------------------------ router DRC
# The router writes one block a marker, each headed by its violation type;
# an empty file has none.
if {[catch {read_lines $::env(DRC_REPORT)} lines]} {
    judge routing drc 1 $lines
} else {
    set markers 0
    set other 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {![regexp {^(srcs:|comment:|bbox|layer|cell|net|inst|obs|pin)} $line]} {
            incr other
        }
    }
    if {$other && !$markers} {
        judge routing drc 1 "$other lines without a violation type"
    } else {
        judge routing drc [expr {$markers > 0}] "$markers markers"
    }
}

# ------------------------------------------------------------ slack
# One line a figure: check, corner, slack in ps.
if {[catch {read_lines $::env(SLACK_REPORT)} lines]} {
    judge slack report 1 $lines
    set lines {}
}
set figures 0
foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(setup|hold|tns)\s+(\S+)\s+(-?[0-9.]+(?:e[-+]?\d+)?)$} [string trim $line] -> check corner value]} {
        judge slack report 1 "unparsed line: $line"
        continue
    }
    if {$check eq "tns"} continue
    incr figures
    judge slack $check/func/$corner [expr {$value < 0}] "$value ps"
}
if {!$figures} {
    judge slack report 1 "no setup or hold figure"
}

if {$misses} {
    puts "ci-flow: $misses misses that signoff/pending does not list"
    exit 1
}
puts "ci-flow: passed"
