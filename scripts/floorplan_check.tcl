# ----------------------------------------------------------------------------
# floorplan_check.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# Reads FLOORPLAN_DEF (before the scan swap) and PLACED_DEF; prints a PASS or
# FAIL line for each target and exits with 1 on any failure.

set platform $::env(FLOW_HOME)/platforms/asap7
set repo_dir [file normalize [file dirname [info script]]/..]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    lappend lef_files $platform/lef/$macro.lef
}

set aspect_ratio      1.5
set aspect_tolerance  0.005
set utilization       0.63
set util_tolerance    0.005
set macro_halo        2.0
set corner_reach      10.0
set scan_chains       16
set bank_macros      {fakeram7_256x256 2 fakeram7_64x256 1 fakeram_256x128 1}
set top_signal_layer  7

set failures 0
proc result {ok item message} {
    global failures
    if {$ok} {
        puts "PASS $item: $message"
    } else {
        puts "FAIL $item: $message"
        incr failures
    }
}

# ------------------------------------------------------------ starting utilization
# Cells as synthesized and macros over the core, without taps and end caps.
set start_db [odb::dbDatabase_create]
foreach lef $lef_files {
    odb::read_lef $start_db $lef
}
odb::read_def [$start_db getTech] $::env(FLOORPLAN_DEF)
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]

set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_util [expr {$used / $core_area}]
result [expr {$start_util <= $utilization + $util_tolerance}] utilization \
    [format "%.2f%% of a %.0f um2 core at the floorplan (the frozen outline was fixed at %.0f%%, at most %.1f%% more)" \
         [expr {100 * $start_util}] $core_area [expr {100 * $utilization}] [expr {100 * $util_tolerance}]]

# ------------------------------------------------------------ placed design
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($die_ratio / $aspect_ratio - 1) <= $aspect_tolerance}] outline \
    [format "die %.3f x %.3f um, ratio %.4f (target %.1f)" \
         [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_ratio $aspect_ratio]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "INFO utilization after placement: %.2f%% with scan, taps and repair" \
          [expr {100 * $placed_area / $core_area}]]

# ------------------------------------------------------------ macros
set macros {}
set counts {}
set bad_orient {}
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set bank none
    regexp {bank\D*?(\d+)} [$inst getName] -> bank
    dict incr counts "$bank [$master getName]"
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}

# Every bank from 0 up has two data, one tag and one waiter macro.
set banks [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set bank_count [llength $banks]
set count_ok [expr {$bank_count >= 4 && "none" ni $banks}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    dict for {name count} $bank_macros {
        if {![dict exists $counts "$bank $name"] || [dict get $counts "$bank $name"] != $count} {
            set count_ok 0
        }
    }
}
set counts [lmap {key count} $counts {list {*}$key $count}]
result $count_ok macro_count "$bank_count banks, [llength $macros] macros: [lsort -dictionary $counts]"
result [expr {![llength $bad_orient]}] macro_orientation \
    [expr {[llength $bad_orient] ? "not R0 or MY: $bad_orient" : "[llength $macros] macros, all R0 or MY"}]
result [expr {![llength $outside]}] macro_inside \
    [expr {[llength $outside] ? "outside the core: $outside" : "all inside the core"}]

# keep-out: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep $boxes {
        lassign $keep lx ly ux uy name
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            lappend intruders "[$inst getName] near $name"
            break
        }
    }
}
result [expr {![llength $intruders]}] macro_keepout \
    [expr {[llength $intruders] ? "[llength $intruders] cells in a $macro_halo um halo, e.g. [lrange $intruders 0 2]" \
                                : "no cell within $macro_halo um of a macro"}]

# ------------------------------------------------------------ pins
proc expected_side {name} {
    switch -glob -- $name {
        gpu_*         { return west }
        test_mode     - scan_en - scan_in* - scan_out* { return west }
        stash_*       - wait_* { return east }
        mem_*         { return south }
        csr_*         { return north }
        clk           - rst_n - reg_clk_phase { return corner }
        default       { return unknown }
    }
}

set misplaced {}
set wrong_layer {}
set reach [expr {round($corner_reach * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set side unknown
    if {[$shape xMin] <= 0}      { set side west }
    if {[$shape xMax] >= $die_x} { set side east }
    if {[$shape yMin] <= 0}      { set side south }
    if {[$shape yMax] >= $die_y} { set side north }
    set want [expected_side $name]
    if {$want eq "corner"} {
        if {$side ni {west south} || $x > $reach || $y > $reach} {
            lappend misplaced "$name at [expr {$x / $dbu}],[expr {$y / $dbu}]"
        }
    } elseif {$side ne $want} {
        lappend misplaced "$name on $side, wanted $want"
    }
    switch $side {
        west - east   { set layers {M4 M6} }
        north - south { set layers {M5 M7} }
        default       { set layers {} }
    }
    if {$layer ni $layers} {
        lappend wrong_layer "$name on $layer"
    }
}
result [expr {![llength $misplaced]}] pin_sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge, e.g. [lrange $misplaced 0 4]" \
                                : "every port on its interface's edge"}]
result [expr {![llength $wrong_layer]}] pin_layers \
    [expr {[llength $wrong_layer] ? "[llength $wrong_layer] pins on other layers, e.g. [lrange $wrong_layer 0 4]" \
                                  : "M4/M6 on east and west, M5/M7 on north and south"}]

# Every signal pin has exactly the shape that the committed pin table gives,
# so the boundary of the frozen outline never moves between releases.
set shifted {}
set table [open $repo_dir/flow/pin_positions.tsv]
set rows 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] name layer x_low y_low x_high y_high
    incr rows
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend shifted "$name missing"
        continue
    }
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
    set have [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$have ne $want || [[$shape getTechLayer] getName] ne $layer} {
        lappend shifted "$name at [lmap value $have {expr {$value / double($dbu)}}]"
    }
}
close $table
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$rows != $signal_pins} {
    lappend shifted "table has $rows rows for $signal_pins signal pins"
}
result [expr {![llength $shifted]}] pin_positions \
    [expr {[llength $shifted] ? "[llength $shifted] pins away from the pin table, e.g. [lrange $shifted 0 2]" \
                              : "$rows pins exactly at the pin table's shapes"}]

# ------------------------------------------------------------ scan chains
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Input pins and ports reached from a net through buffers and inverters.
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reached [$out getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lengths {}
set chain_faults {}
set on_chain 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
        set next {}
        set ports {}
        foreach item [reached $net] {
            lassign $item kind object
            if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
                lappend next $object
            } elseif {$kind eq "port"} {
                lappend ports [$object getName]
            }
        }
        if {[llength $next] > 1} {
            set end "forks at [[[lindex $next 0] getInst] getName]"
            break
        }
        if {![llength $next]} {
            set end [expr {"scan_out\[$chain\]" in $ports ? "scan_out\[$chain\]" : [lindex [concat $ports nothing] 0]}]
            break
        }
        incr length
        set net [[[lindex $next 0] getInst] findITerm QN]
        set net [$net getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            set end "a loose stage"
            break
        }
    }
    lappend lengths $length
    incr on_chain $length
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $end"
    }
}
set balanced [expr {[llength $lengths] == $scan_chains &&
                    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result [expr {![llength $chain_faults] && $balanced && $on_chain == $scan_flops}] scan_chains \
    "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, $on_chain of $scan_flops scan flops [expr {[llength $chain_faults] ? "; $chain_faults" : ""}]"

set enabled 0
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
    foreach item [reached [$scan_en getNet]] {
        lassign $item kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"
            && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
            incr enabled
        }
    }
}
result [expr {$enabled == $scan_flops}] scan_enable "$enabled of $scan_flops scan flops on scan_en"

# ------------------------------------------------------------ routing layers
# The flow's layer settings; pins are checked above.
set settings [open $repo_dir/flow/settings.tcl]
set text [read $settings]
close $settings
set layer_faults {}
foreach kind {signal clock} {
    if {![regexp "set ${kind}_layers +M(\\d+)-M(\\d+)" $text -> low high]} {
        lappend layer_faults "no ${kind}_layers in the flow settings"
    } elseif {$low < 1 || $high > $top_signal_layer} {
        lappend layer_faults "$kind on M$low-M$high"
    }
}
result [expr {![llength $layer_faults]}] routing_layers \
    [expr {[llength $layer_faults] ? $layer_faults : "signals and clocks on M1-M$top_signal_layer"}]

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
