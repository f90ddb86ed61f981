# ----------------------------------------------------------------------------
# route.tcl  Global route, repair and detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries {slow fast}
read_db $flow_dir/cts/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set reports $flow_dir/route

# ------------------------------------------------------------ port buffers
# A port's buffer stands near its pin. Timing-driven placement puts buffers
# of its own on some port nets before buffer_ports runs, which then takes
# such a buffer for the port's and leaves it where it is: scan_in[8] reached
# its buffer 257 um away over a net that no repair may touch, and the slew
# at that buffer's input was 309 ps of the 320 ps allowed in release 1.2
# (run r19) and 371 ps in a trial of run r20. A lone buffer on a port net
# more than 100 um from the pin moves next to it here, after the clock tree,
# so that the tree is built on the same placement as before. Two buffers lie
# that far (scan_in[8] and scan_in[0]); moving the 175 that lie more than
# 10 um away cost the register port's ready paths 11 ps of setup (run r20).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] eq "clk" || $net eq "NULL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= 100 * $dbu} continue
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
check_placement -verbose
puts "route: $moved port buffers moved next to their pins"

# ------------------------------------------------------------ global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
save_stage route 5_1_global

# ------------------------------------------------------------ repair
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
repair_ready_hold
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
save_stage route 5_2_repaired

# ------------------------------------------------------------ detailed route
global_connect
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/drc.rpt -verbose 1
save_stage route 5_route
write_def $flow_dir/route/5_route.def

# ------------------------------------------------------------ reports
# Timed on the detailed routes, as sign-off times them; the global-route
# estimate read about 25 ps worse.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.rpt
