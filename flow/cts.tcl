# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock pins, setup and hold repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries {slow fast}
read_db $flow_dir/place/3_place.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------ SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from their registers. Their clock pins are taken off before the tree
# and hung on the register tree after it, each behind a buffer of its own.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------ tree
# SLVT buffers: the corner port is about 600 um from the farthest banks, and
# an LVT tree there took 450 ps of the 380 ps allowed. Its trunk nets go on
# M6 and M7 (clock_layers).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                  BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

# Leaves below a clock net: nets behind tree buffers alone (never behind a
# clock gate) that reach a register's clock pin, with their driving buffer.
proc tree_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend leaves {*}[tree_leaves [$out getNet]]
            }
        } elseif {[regexp {DFF?H} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    return $leaves
}

# Each SRAM clock pin (25 fF, as much as 40 flops) gets a buffer of its own,
# fed from the net ahead of the nearest leaf buffer, so that it arrives with
# the registers around it or slightly before them. The buffer stands in the
# channel in front of the pin.
set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set sram_index 0
dict for {name root} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [tree_leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for $name"
    }
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_index"]
    set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set step [expr {[$inst getOrient] eq "MY" ? 3 : -3}]
    $buffer setLocation [expr {$x + $step * $dbu}] [expr {$y - $dbu}]
    $buffer setPlacementStatus PLACED
    incr sram_index
}
puts "cts: $sram_index SRAM clock pins on buffers of their own"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage cts 4_1_tree

# ------------------------------------------------------------ repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
repair_ready_hold
global_connect
detailed_placement
check_placement -verbose
save_stage cts 4_cts
write_def $flow_dir/cts/4_cts.def

# ------------------------------------------------------------ reports
estimate_parasitics -placement
set reports $flow_dir/cts
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
