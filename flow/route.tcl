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
