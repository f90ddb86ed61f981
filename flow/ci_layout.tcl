# ----------------------------------------------------------------------------
# ci_layout.tcl  Routed layout facts for the CI gate
# ----------------------------------------------------------------------------

# Reads ROUTED_DEF with the slow libraries and the functional constraints and
# writes one line a finding to FINDINGS: CHECK ITEM COUNT DETAIL. A count of
# 0 is a pass, and every check writes its line.

set platform $::env(FLOW_HOME)/platforms/asap7
set repo_dir [file normalize [file dirname [info script]]/..]
set lib_dir  $platform/lib/NLDM
set macros   {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

set findings [open $::env(FINDINGS) w]
proc finding {check item count detail} {
    global findings
    puts $findings [format "%-12s %-24s %8d  %s" $check $item $count $detail]
    flush $findings
}

# ------------------------------------------------------------ design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------ constraints
# Object queries that find nothing while the constraints are read are noted
# by name. A query with -quiet is meant to come up empty at times.
set unmatched {}
set queries {get_ports get_pins get_nets get_cells get_clocks get_lib_cells}
foreach query $queries {
    rename $query ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set result [ci_QUERY {*}$args]
        if {![llength $result] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $result
    }]
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/guadiana_esu.sdc
foreach query $queries {
    rename $query {}
    rename ci_$query $query
}
finding sdc unmatched [llength $unmatched] [lrange $unmatched 0 4]

set_propagated_clock [all_clocks]
set check_file $::env(FINDINGS).unconstrained
check_setup -verbose -unconstrained_endpoints > $check_file
set stream [open $check_file]
set lines [split [string trim [read $stream]] \n]
close $stream
set unconstrained 0
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        incr unconstrained $count
    }
}
finding constrained unconstrained_endpoints $unconstrained \
    [expr {[llength $lines] ? [lrange $lines 0 3] : "check_setup reported nothing"}]

# ------------------------------------------------------------ macros
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        lappend illegal "$name unplaced"
    } elseif {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name [$inst getOrient]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    } elseif {$grid > 1 && ($x % $grid || $y % $grid)} {
        lappend illegal "$name off the manufacturing grid"
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
finding macros illegal [llength $illegal] [lrange $illegal 0 4]

set overlaps {}
foreach first $boxes {
    lassign $first lx ly ux uy name
    foreach second $boxes {
        lassign $second other_lx other_ly other_ux other_uy other
        if {$other eq $name} continue
        if {$lx < $other_ux && $other_lx < $ux && $ly < $other_uy && $other_ly < $uy} {
            lappend overlaps "$name on $other"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $boxes {
        lassign $macro lx ly ux uy name
        if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
            lappend overlaps "[$inst getName] on $name"
        }
    }
}
finding macros overlap [llength $overlaps] [lrange $overlaps 0 4]

# ------------------------------------------------------------ supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
finding grid unconnected_supply_pins [llength $loose] [lrange $loose 0 4]

# ------------------------------------------------------------ routing
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
finding routing unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]

close $findings
