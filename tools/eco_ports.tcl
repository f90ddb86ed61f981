# ----------------------------------------------------------------------------
# eco_ports.tcl  Hold repair of port inputs with both corners loaded
# ----------------------------------------------------------------------------
# The last routed pass. It runs once a mode (SIGNOFF_MODE func, then shift)
# on the database that the passes before it repaired, and mends hold at the
# fast corner from the inputs: in mode func from every input on clk, and in
# mode shift from the register port's inputs, which count from reg_clk in
# mode func and from clk in mode shift, and from scan_en, which is timed in
# mode shift alone. The other inputs count from clk in both modes.
#
# Why a pass of its own. Each input's hold budget counts from the clock pin
# of the register whose arrival lies nearest the mean (the sign-off
# helper's at_mean_arrival), and each session picks that register anew from
# its own extraction and the corners that it has loaded. eco_hold.tcl and
# eco_shift.tcl load the fast corner alone and read these ends 1.5 to 2.2 ps
# looser than the sign-off command (run r22), which left them at +7.5 ps
# against the +7.9 ps of release 1.1 (run r21). Repairing them at the fast
# corner alone with a larger margin broke slew (381 ps against 320) and
# setup (+12.5 ps) at the slow corner, which that session cannot see (run
# r20, trial K).
# Here both corners are loaded, so each hold cell is checked against setup,
# slew and capacitance at the slow corner as it goes in. On the layout of
# release 1.2.1 this session read mem_rdata[11] in mode func at +9.8 ps and
# csr_wdata[9] in mode shift at +8.7 ps, where sign-off read +7.6 ps for
# both (run r22): 2.2 and 1.2 ps looser. A margin of 12 ps therefore stands
# for about 10 ps at sign-off; -hold_missed_only gives cells only to the
# ends under it. Every input is in scope, not only the lowest, because the
# reference register changes with any edit of the layout: registers with the
# same mean arrival differ in their early arrival, from which hold counts,
# and a repair of mem_* alone moved wait_data[103] from +8.3 to +7.7 ps at
# sign-off with the mean unchanged to 1 fs (run r22).
#
# Only inputs are repaired here; the false paths below scope the repair and
# are no constraint of the design: sign-off times every path.

source [file normalize [file dirname [info script]]/../flow/settings.tcl]

set mode $::env(SIGNOFF_MODE)
set margins {func 12 shift 12}

read_libraries {slow fast}
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

set repaired {}
set others {}
# scan_en is repaired in both modes: its hold is timed in mode shift only,
# and in mode func it is free in this session (read_constraints), where its
# setup is cut and repair costs no setup that sign-off times.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set register_port [string match csr_* $name]
    if {$name eq "scan_en" || ($mode eq "func") != $register_port} {
        lappend repaired $port
    } else {
        lappend others $port
    }
}
if {![llength $repaired]} {
    error "eco_ports.tcl: no input to repair in mode $mode"
}
puts "eco_ports: mode $mode, [llength $repaired] inputs, hold margin [dict get $margins $mode] ps"
set_false_path -hold -from $others
set_false_path -hold -from [all_registers]
set_false_path -hold -to [all_outputs]
# With both corners loaded the timer reads the port-to-port paths about
# 50 ps worse than sign-off does (gpu_wready at -10.2 ps here, +43.7 ps at
# sign-off on the layout of release 1.2.1, run r22), and the round would
# spend cells on them. eco.tcl repairs them; here, as in eco_late.tcl, they
# are left out of the setup repair.
set_false_path -setup -from [all_inputs] -to [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set reports $flow_dir/eco

report_worst_slack -min
# ------------------------------------------------------------ repair
repair_routed_timing -rounds 1 -setup_margin 0 -hold_margin [dict get $margins $mode] \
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
write_slack_report $reports/ports_${mode}_slack.rpt
report_checks -path_delay min -group_path_count 10 > $reports/ports_${mode}_hold_paths.rpt
