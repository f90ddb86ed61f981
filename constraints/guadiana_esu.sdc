# ----------------------------------------------------------------------------
# guadiana_esu.sdc  Clocks, test modes and port budgets
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func or shift).
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "guadiana_esu.sdc: unknown mode '$mode' (func or shift)"
}

proc port_bits {patterns direction} {
    get_ports -filter "direction == $direction" $patterns
}

# ------------------------------------------------------------ core clock
if {$mode eq "func"} {
    create_clock -name clk -period 900 [get_ports clk]
} else {
    create_clock -name clk -period 5000 [get_ports clk]
}

# ------------------------------------------------------------ register clock
# reg_clk is the output of the ICG inside esu_clock_divider, enabled on every
# other core cycle by the toggle register. The gate passes the high phase of
# every other clk cycle, so reg_clk is a 450 ps pulse every 1.8 ns: edges 1,
# 2 and 5 of clk. The pin is taken on the leaf cell because the layout is
# read flat. In shift mode test_mode holds that gate open and its registers
# run on clk, so no clock is created there.
if {$mode eq "func"} {
    set divider_gate [get_pins *clock_divider*/GCLK]
    if {[llength $divider_gate] != 1} {
        error "guadiana_esu.sdc: expected one divider clock gate, found [llength $divider_gate]"
    }
    create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------ test mode
if {$mode eq "func"} {
    # Functional mode: scan shift is off and the divider gate follows its toggle.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes its functional D input.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: test_mode holds the divider gate open and blocks SRAM writes.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is free: the tester takes it low for capture and high for each
    # shift, so its paths to the scan flops' SE pins and to the clock gates'
    # test enables are timed here, with the budget of every input below.
}

# ------------------------------------------------------------ on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays get 10%.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [port_bits mem_* output]

# ------------------------------------------------------------ port budgets
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

if {$mode eq "func"} {
    set reg_edge [at_mean_arrival reg_clk]

    # GPU AXI5 subordinate, west edge
    set_input_delay  {*}$core_edge -max 360 [port_bits gpu_* input]
    set_input_delay  {*}$core_edge -min 0   [port_bits gpu_* input]
    set_output_delay {*}$core_edge -max 360 [port_bits gpu_* output]
    set_output_delay {*}$core_edge -min 0   [port_bits gpu_* output]

    # stash egress and CPU wait port, east edge
    set_input_delay  {*}$core_edge -max 450 [port_bits {stash_* wait_*} input]
    set_input_delay  {*}$core_edge -min 0   [port_bits {stash_* wait_*} input]
    set_output_delay {*}$core_edge -max 450 [port_bits {stash_* wait_*} output]
    set_output_delay {*}$core_edge -min 0   [port_bits {stash_* wait_*} output]

    # memory AXI5 manager, south edge
    set_input_delay  {*}$core_edge -max 495 [port_bits mem_* input]
    set_input_delay  {*}$core_edge -min 0   [port_bits mem_* input]
    set_output_delay {*}$core_edge -max 495 [port_bits mem_* output]
    set_output_delay {*}$core_edge -min 0   [port_bits mem_* output]

    # AXI4-Lite registers and their reset, north edge, on reg_clk
    set_input_delay  {*}$reg_edge -max 810 [port_bits csr_* input]
    set_input_delay  {*}$reg_edge -min 0   [port_bits csr_* input]
    set_output_delay {*}$reg_edge -max 810 [port_bits csr_* output]
    set_output_delay {*}$reg_edge -min 0   [port_bits csr_* output]

    # core reset, register phase and test ports
    set_input_delay  {*}$core_edge -max 450 [get_ports {rst_n test_mode scan_en scan_in*}]
    set_input_delay  {*}$core_edge -min 0   [get_ports {rst_n test_mode scan_en scan_in*}]
    set_output_delay {*}$core_edge -max 450 [get_ports {reg_clk_phase scan_out*}]
    set_output_delay {*}$core_edge -min 0   [get_ports {reg_clk_phase scan_out*}]
} else {
    # every port at 40% of the shift period
    set_input_delay  {*}$core_edge -max 2000 [all_inputs -no_clocks]
    set_input_delay  {*}$core_edge -min 0    [all_inputs -no_clocks]
    set_output_delay {*}$core_edge -max 2000 [all_outputs]
    set_output_delay {*}$core_edge -min 0    [all_outputs]
}
