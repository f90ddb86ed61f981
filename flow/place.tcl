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

# ------------------------------------------------------------ repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
save_stage place 3_3_repaired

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
