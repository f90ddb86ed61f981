# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold repair at the fast corner on the routed database
# ----------------------------------------------------------------------------
# eco.tcl repairs with both corners loaded and a hold margin of 3 ps. This
# pass loads the fast corner alone, as the sign-off command times it, and
# mends hold between registers and macros in the functional mode with a
# margin of 9 ps, routing the changed nets again. The sign-off command's
# extraction reads about 4% less wire capacitance than the layout tool's,
# and its hold slack came 0.6 ps (scan inputs) to 1.0 ps (SRAM inputs) below
# this session's (runs r19 and r20), so 9 ps here is about 8 ps there.
# Without -hold_missed_only the repair also pads the many ends that meet the
# margin narrowly: with one end 0.1 ps under a margin of 8 ps it added 6,078
# buffers and lifted the least slack to 10 ps, which took the hold buffers
# to 7.5% of the cell area against the specification's 7% (run r20; 6,100
# for one end at 8.5 ps in run r18). With it, only the ends that miss the
# margin get cells. Setup at the fast corner has over 50 ps in hand and is
# not at risk.
# The routed repair is a command of the layout tool's own, so this stage
# stands in tools/.

source [file normalize [file dirname [info script]]/../flow/settings.tcl]

read_libraries fast
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
# This session repairs hold between registers and macros only. The layout
# tool reads the port paths 8 to 35 ps worse than the sign-off command does
# (run r18), and padding them for hold at the fast corner took their setup
# at the slow corner (-29 ps on wait_valid); their hold is repaired with
# both corners loaded in eco.tcl. These two lines scope this repair and are
# no constraint of the design: sign-off times every port path.
set_false_path -hold -from [all_inputs]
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
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 9 \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]

# SRAM inputs: sign-off read the tag macro's wd_in[194] 1.7 ps below this
# session, at +7.4 ps where this pass left +9.0 ps (run r24), so the macro
# inputs get a second round with 2 ps more margin. The false path scopes the
# round to them and is no constraint of the design.
set register_ends {}
foreach pin [all_registers -data_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_ends $pin
    }
}
set_false_path -hold -to $register_ends
repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin 11 \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
unset_path_exceptions -hold -to $register_ends
global_connect
drt::check_drc -output_file $reports/drc.rpt
save_stage eco 5_eco
write_def $flow_dir/eco/5_eco.def

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min
write_slack_report $reports/hold_slack.rpt
report_checks -path_delay min -group_path_count 10 > $reports/fast_hold_paths.rpt
