# ----------------------------------------------------------------------------
# finish.tcl  Fill, extraction and the final views
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries {slow fast}
read_db $flow_dir/eco/5_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set reports $flow_dir/final

# ------------------------------------------------------------ fill
# Fillers of every Vt, since each must match the implant of its neighbours.
filler_placement {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R
                  DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------ views
save_stage final 6_final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v

# ------------------------------------------------------------ reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/$design.spef
report_worst_slack -max
report_worst_slack -min
report_tns
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.rpt
