# ----------------------------------------------------------------------------
# eco_late.tcl  Setup repair at the slow corner after the hold repair
# ----------------------------------------------------------------------------
# eco.tcl repairs with both corners loaded and a small margin. This pass
# loads the slow corner alone, as the sign-off command times it, and mends
# setup with the release's margin: sign-off read the worst setup 18.1 ps
# inside the period in release 1.1, and the aim is no less. It keeps the
# hold buffers in place, and routes the changed nets again. Repair is let
# spend area on it (10% of area for 1% of the period, against 1.2% by
# default), since the core has room. The
# routed repair is a command of the layout tool's own, so this stage stands
# in tools/.

source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries slow
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
set_wire_parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read: they are read on the
# extracted wires, since a choice made on the bare tree put the reference
# register up to 35 ps off the mean (run r18).
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
# The AXI ready outputs follow their valid inputs through a gate or two. The
# layout tool reads these port-to-port paths 15 to 25 ps worse than the
# sign-off command does (run r18), and a round that cannot raise them is
# undone with all that it gained elsewhere. This session leaves them to the
# repair of eco.tcl, whose margin they meet in sign-off's reading. The line
# scopes this repair and is no constraint of the design: sign-off times
# every port path.
set_false_path -setup -from [all_inputs] -to [all_outputs]
# test_mode is held by case analysis in every other session, so no repair
# saw the slew on its net and on the buffers that placement hung on it: the
# routed net reached 0.40 ns at the slow corner, over the 0.32 ns limit
# that sign-off holds in both modes (run r18). Here it is let switch, so
# that the limit repair sees its slews, and no path from it is timed, as in
# sign-off, which holds it in both modes.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set reports $flow_dir/eco

# ------------------------------------------------------------ repair
set_opt_config -area_per_period 10
repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin 20 -skip_hold \
    -repair_args [list -skip_buffer_removal] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
global_connect
drt::check_drc -output_file $reports/drc.rpt
save_stage eco 5_eco
write_def $flow_dir/eco/5_eco.def

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
write_slack_report $reports/late_slack.rpt
report_checks -path_delay max -group_path_count 10 > $reports/late_setup_paths.rpt
