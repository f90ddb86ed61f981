# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock tree bound on the routed database
# ----------------------------------------------------------------------------
# The tree is built on the placement estimate, and the detailed routes of its
# nets moved single arrivals by up to 12 ps from it: one leaf buffer took
# 56.8 ps routed against 45.4 ps estimated, and its 40 registers became the
# latest of the block at 374.4 ps, 8 ps over the rest (run r24). This first
# pass of the eco stage works on the extracted routes, one cell at a time,
# each change chosen as the one that most lowers the excess of the latest
# arrival over 366 ps plus the excess of the spread over 42 ps, while the
# clock slew at every register stays under 60 ps. First the three lowest
# buffers on the way to the latest register are resized. The clock cells
# are held in place while the resized ones are legalized, and the nets of
# the resized and moved cells are routed again. Routing a net again can move
# an arrival by 10 ps (run r24), so each round is a trial of the layout
# tool's, kept only if the excess on the new routes is below the round's
# start. Then the branch of the earliest register is made later, as given
# below. Trials are the layout tool's own, so this pass stands in tools/.

source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries slow
read_db $flow_dir/route/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set block [ord::get_db_block]
set reports $flow_dir/eco
file mkdir $reports

set clock_insertion_aim 366.0
set clock_skew_aim      42.0
set clock_slew_bound    60.0
set buffer_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    lappend buffer_masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_SL]
}
set trunk_masters [lrange $buffer_masters 2 end]

# ------------------------------------------------------------ measures
proc clock_ends {pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $pin
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    return [list $earliest $latest $earliest_pin $latest_pin]
}

proc clock_excess {earliest latest} {
    global clock_insertion_aim clock_skew_aim
    return [expr {max(0.0, $latest - $clock_insertion_aim) + max(0.0, $latest - $earliest - $clock_skew_aim)}]
}

proc clock_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

# Tree buffers from a register clock pin up to the port, or up to the first
# clock gate and the gate itself.
proc tree_buffers_to {pin through_gates} {
    set buffers {}
    while {[set net [get_nets -quiet -of_objects $pin]] ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        switch -glob [get_property $cell ref_name] {
            BUF* {
                lappend buffers [[ord::get_db_block] findInst $name]
                set pin [get_pins $name/A]
            }
            ICG* {
                if {!$through_gates} {
                    lappend buffers [[ord::get_db_block] findInst $name]
                    break
                }
                set pin [get_pins $name/CLK]
            }
            default break
        }
    }
    return $buffers
}

# ------------------------------------------------------------ rounds
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_pins [all_registers -clock_pins]
set clock_cells {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        BUF*    { set output [$inst findITerm Y] }
        ICG*    { set output [$inst findITerm GCLK] }
        default continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_cells $inst
    }
}
lassign [clock_ends $clock_pins] earliest latest
puts [format "eco_clock: %d clock cells, arrivals %.1f to %.1f ps on the routes" \
          [llength $clock_cells] $earliest $latest]

for {set round 0} {$round < 3} {incr round} {
    lassign [clock_ends $clock_pins] earliest latest earliest_pin latest_pin
    set start_excess [clock_excess $earliest $latest]
    set excess $start_excess
    if {$excess == 0.0} break
    begin_trial
    global_route -start_incremental
    set resized {}
    while {$excess > 0.0 && [llength $resized] < 30} {
        set candidates {}
        foreach inst [lrange [tree_buffers_to $latest_pin 1] 0 2] {
            lappend candidates [list $inst $trunk_masters]
        }
        set best ""
        set best_excess [expr {$excess - 0.05}]
        foreach candidate $candidates {
            lassign $candidate inst masters
            set master [$inst getMaster]
            foreach other $masters {
                if {$other eq $master} continue
                $inst swapMaster $other
                lassign [clock_ends $clock_pins] trial_earliest trial_latest
                set trial_excess [clock_excess $trial_earliest $trial_latest]
                if {$trial_excess < $best_excess && [clock_slew $clock_pins] <= $clock_slew_bound} {
                    set best_excess $trial_excess
                    set best [list $inst $other]
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} break
        lassign $best inst master
        $inst swapMaster $master
        lappend resized $inst
        lassign [clock_ends $clock_pins] earliest latest earliest_pin latest_pin
        set excess [clock_excess $earliest $latest]
        puts [format "eco_clock: round %d, %s to %s, arrivals %.1f to %.1f ps" $round [$inst getName] \
                  [$master getName] $earliest $latest]
    }
    if {![llength $resized]} {
        global_route -end_incremental
        end_trial -undo
        break
    }

    # Legalize with the other clock cells held, and route again.
    set places {}
    set held {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    foreach inst $clock_cells {
        if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst [$block getInsts] {
        if {$inst ni $resized && [$inst getLocation] eq [dict get $places [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    lassign [clock_ends $clock_pins] earliest latest
    set excess [clock_excess $earliest $latest]
    if {$excess < $start_excess - 0.05} {
        end_trial -keep
        puts [format "eco_clock: round %d kept, %d buffers resized, %d nets routed again, arrivals %.1f to %.1f ps" \
                  $round [llength $resized] [dict size $touched] $earliest $latest]
    } else {
        end_trial -undo
        puts [format "eco_clock: round %d undone, arrivals %.1f to %.1f ps on its routes" $round $earliest $latest]
        break
    }
}

# ------------------------------------------------------------ early branches
# The earliest registers sit behind clock gates and buffers that the tree
# made SLVT. Their branch is made later by giving the gate or a buffer
# between it and the registers the RVT or LVT cell of the same size, which
# has the same footprint and pins, so no net is routed again.
proc flavors_of {master} {
    regsub {_(SL|R|L)$} [$master getName] {} stem
    set masters {}
    foreach flavor {SL R L} {
        set other [[ord::get_db] findMaster ${stem}_$flavor]
        if {$other ne "NULL" && $other ne $master} {
            lappend masters $other
        }
    }
    return $masters
}

# Every register under the floor, the latest arrival less 42 ps, is taken in
# the order of its arrival, and the cell of its branch that lifts it most is
# swapped, as long as no register ends earlier or later than the ends were.
lassign [clock_ends $clock_pins] earliest latest
set floor [expr {$latest - $clock_skew_aim}]
set swapped 0
for {set pass 0} {$pass < 3} {incr pass} {
    set early {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < $floor} {
            lappend early [list $arrival $pin]
        }
    }
    set lifted 0
    set seen {}
    foreach item [lsort -real -index 0 $early] {
        set pin [lindex $item 1]
        set branch [tree_buffers_to $pin 0]
        if {[lindex $branch 0] in $seen} continue
        lappend seen [lindex $branch 0]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival >= $floor} continue
        lassign [clock_ends $clock_pins] earliest latest
        set best ""
        set best_arrival [expr {$arrival + 0.01}]
        foreach inst $branch {
            set master [$inst getMaster]
            foreach other [flavors_of $master] {
                $inst swapMaster $other
                lassign [clock_ends $clock_pins] trial_earliest trial_latest
                set trial_arrival [get_property $pin arrival_max_rise]
                if {$trial_arrival > $best_arrival && $trial_earliest >= $earliest - 0.01
                    && $trial_latest <= $latest + 0.01 && [clock_slew $clock_pins] <= $clock_slew_bound} {
                    set best_arrival $trial_arrival
                    set best [list $inst $other]
                }
            }
            $inst swapMaster $master
        }
        if {$best eq ""} continue
        lassign $best inst master
        $inst swapMaster $master
        incr swapped
        incr lifted
    }
    lassign [clock_ends $clock_pins] earliest latest
    puts [format "eco_clock: pass %d, %d early branches given slower cells, arrivals %.1f to %.1f ps" \
              $pass $lifted $earliest $latest]
    if {!$lifted} break
}
puts "eco_clock: $swapped early branches given slower cells"

global_connect
drt::check_drc -output_file $reports/drc.rpt
save_stage eco 5_clock

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [clock_ends $clock_pins] earliest latest
puts [format "eco_clock: arrivals %.1f to %.1f ps at the end" $earliest $latest]
report_worst_slack -max
report_worst_slack -min
write_slack_report $reports/clock_slack.rpt
