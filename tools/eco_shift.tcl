# ----------------------------------------------------------------------------
# eco_shift.tcl  Hold repair in shift mode on the routed database
# ----------------------------------------------------------------------------
# The routed repair of eco.tcl times the functional mode. In shift mode the
# register port's inputs count from the mean arrival of clk rather than of
# reg_clk, so their hold is a few picoseconds tighter there, and sign-off
# times both modes. This pass loads the shift constraints on the repaired
# database and mends hold at the fast corner with the same margin, routing
# the changed nets again. Setup in shift mode has 5 ns and is not at risk.

set ::env(SIGNOFF_MODE) shift
source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries {slow fast}
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set reports $flow_dir/eco

# ------------------------------------------------------------ repair
repair_routed_timing -rounds 1 -setup_margin 3 -hold_margin 3 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
global_connect
drt::check_drc -output_file $reports/drc.rpt
save_stage eco 5_eco
write_def $flow_dir/eco/5_eco.def

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min
write_slack_report $reports/shift_slack.rpt
report_checks -path_delay min -group_path_count 10 > $reports/shift_hold_paths.rpt
