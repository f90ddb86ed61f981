# ----------------------------------------------------------------------------
# eco_shift.tcl  Hold repair in shift mode on the routed database
# ----------------------------------------------------------------------------
# The routed repair of eco.tcl times the functional mode. In shift mode the
# register port's inputs count from the mean arrival of clk rather than of
# reg_clk, so their hold is a few picoseconds tighter there, and sign-off
# times both modes. This pass loads the shift constraints on the repaired
# database and mends hold at the fast corner, loaded alone, from the
# register port's inputs and between registers and macros with the margin
# of eco_hold.tcl, routing the changed nets again, and only at the ends that
# miss it (-hold_missed_only, for the reason given there). Setup in shift
# mode has 5 ns and is not at risk.

set ::env(SIGNOFF_MODE) shift
source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries fast
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
# The shift constraints leave scan_en free and hold test_mode at 1, which
# keeps the shift mode's clocks, so every clock gate passes the clock here
# and the registers behind them are timed.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Register and macro paths, as in eco_hold.tcl and for its reason, and the
# register port's inputs, for which this pass exists: they are timed on
# reg_clk, whose setup has hundreds of picoseconds in hand, so padding them
# takes no setup that counts. With every input left out, sign-off read
# -0.02 ps of shift-mode hold at FF from csr_awaddr[8] (run r20).
set other_inputs {}
foreach port [all_inputs] {
    if {![string match csr_* [get_full_name $port]]} {
        lappend other_inputs $port
    }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
# The hold cells HB1xp67 to HB4xp67 give more delay for their area than
# buffers, and they are barred elsewhere only because they landed on the
# port feedthroughs (run r13), which this repair leaves out. Allowed here,
# they keep the hold buffers within the specification's 7% of cell area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set reports $flow_dir/eco

# ------------------------------------------------------------ repair
repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin 9 \
    -hold_args [list -hold_missed_only] \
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
