# ----------------------------------------------------------------------------
# eco.tcl  Timing and limit repair on the routed database (layout tool)
# ----------------------------------------------------------------------------
# The last setup, hold, slew and capacitance misses are mended on the
# detailed routes: each round repairs on extracted parasitics, routes the
# changed nets again and extracts anew, and a round that makes things worse
# is undone. Both corners are loaded, so setup is repaired at the slow
# corner and hold at the fast one. The routed repair is a command of the
# layout tool's own, beyond OpenROAD's, so this stage stands in tools/.

source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries {slow fast}
read_db $flow_dir/eco/5_clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set reports $flow_dir/eco
file mkdir $reports

# ------------------------------------------------------------ repair
# 3 ps of setup and hold margin cover the difference between the flow's
# extraction and sign-off's, which was within a picosecond in run r05.
repair_routed_timing -rounds 3 -setup_margin 3 -hold_margin 3 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
global_connect
# The router's markers on the repaired wires, in the router's report form.
drt::check_drc -output_file $reports/drc.rpt
save_stage eco 5_eco
write_def $flow_dir/eco/5_eco.def

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
