# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair, legal placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $repo_dir/flow/scan.tcl

read_libraries slow
read_db $flow_dir/floorplan/2_floorplan.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set density 0.55

# ------------------------------------------------------------ scan chains
# A first placement by wire length alone gives the locations for stitching.
global_placement -density $density -overflow 0.3
scan_stitch
global_connect
save_stage place 3_1_stitched

# ------------------------------------------------------------ global placement
global_placement -density $density -timing_driven -routability_driven
save_stage place 3_2_global

# ------------------------------------------------------------ port buffers
# Every port but the clock meets one buffer, so that the outside sees a known
# load and drive. buffer_ports leaves out the inputs under case analysis
# (test_mode), which get theirs from insert_buffer. The buffers are SLVT:
# the AXI ready outputs follow their valid inputs through two gates within
# 155 ps of the slow corner, and two RVT BUFx4 took 120 ps of that (placed
# setup -37.8 ps on csr_wvalid to csr_arready).
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_SL
buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_SL
buffer_lone_ports $block BUFx4_ASAP7_75t_SL

# The nets between the ports and their buffers are kept out of every later
# repair, which may otherwise take a port buffer out or hang a second load on
# the port: the placement repair of run r14 left mem_awready driving a gate
# and a new buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] eq "clk" || $net eq "NULL" || [$net isSpecial]} continue
    $net setDoNotTouch 1
}

# ------------------------------------------------------------ repair
# A tenth of each slew limit is kept in hand for the routed wires, which
# sign-off reads a little slower than the placement estimate.
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
save_stage place 3_3_repaired

# ------------------------------------------------------------ ready paths
# The AXI ready outputs follow their valid inputs through one complex gate,
# by the acceptance rule, and the port budgets leave these paths 155 ps at
# the slow corner, of which the derates on the reference clock take about
# 50 ps. Placed by wire length, the gates sat 30 to 50 um inside the block,
# near the registers that they also read, and the wires to and from the
# ports took 45 ps (setup -16.7 ps after the tree). The gates between each
# ready output's buffer and the valid inputs' buffers, and those buffers,
# are moved next to their ports before legal placement.
proc port_of_net {net} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves an instance to a point, held inside the core.
proc move_near {block inst point} {
    set core [$block getCoreArea]
    lassign $point x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pull_ready_paths {block} {
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(gpu|csr)_(aw|w|ar)ready$} [$bterm getName]]} continue
        set point [port_point $bterm]
        set front [list [[$bterm getNet] getName]]
        set seen {}
        # Walk back from the port through combinational cells, at most four
        # deep, stopping at registers, macros and input ports.
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach net_name $front {
                set net [$block findNet $net_name]
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master isSequential]} continue
                    if {[dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    foreach input [$inst getITerms] {
                        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                        set in_net [$input getNet]
                        set in_port [port_of_net $in_net]
                        if {$in_port ne ""} {
                            # An input port buffer: it goes next to its own port.
                            move_near $block $inst [port_point $in_port]
                            incr moved
                            set inst ""
                            break
                        }
                        lappend next [$in_net getName]
                    }
                    if {$inst ne ""} {
                        move_near $block $inst $point
                        incr moved
                    }
                }
            }
            set front $next
        }
    }
    puts "place: $moved cells on the ready paths moved next to their ports"
}
pull_ready_paths $block

# ------------------------------------------------------------ legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place 3_place
write_def $flow_dir/place/3_place.def

# ------------------------------------------------------------ reports
estimate_parasitics -placement
set reports $flow_dir/place
report_design_area
report_worst_slack -max
report_tns
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage > $reports/cells.rpt

# ------------------------------------------------------------ channels
# Cell area over the free area of each gap between facing macros and of the
# horizontal channels, from the macro boxes.
source $repo_dir/flow/channels.tcl
report_channels $reports/channels.rpt

# ------------------------------------------------------------ congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
