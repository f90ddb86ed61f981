# ----------------------------------------------------------------------------
# settings.tcl  Kit files and settings shared by the layout stages
# ----------------------------------------------------------------------------

set design    guadiana_esu
set repo_dir  [file normalize [file dirname [info script]]/..]
set flow_dir  [file normalize $::env(FLOW_DIR)]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set sdc_file  $repo_dir/constraints/guadiana_esu.sdc
set macros    {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

set_thread_count 8

# The flow times the functional mode; sign-off adds the shift mode.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}

# ------------------------------------------------------------ libraries
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set corner_tags {slow SS fast FF}

proc read_libraries {corners} {
    global lib_dir lib_dates corner_tags macros
    set corner_option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_option [list -corner $corner]
        }
        set tag [dict get $corner_tags $corner]
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            dict for {group date} $lib_dates {
                read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
            }
        }
        # The SRAMs have a typical view only, which serves every corner.
        foreach macro $macros {
            read_liberty {*}$corner_option $lib_dir/$macro.lib
        }
    }
}

# ------------------------------------------------------------ cells
# Repair adds no small xp cells (their hold buffer HB1xp67 landed on port
# feedthroughs and cost 25 ps of setup, run r13), though synthesis uses them;
# LVT flops only, no flop without a scan twin. SDFH stays free for the scan
# swap and its sizing.
set barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
    ICG*
}
set tap_cell TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------ wires
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um average. M8 and M9 carry only the grid and get the extraction
# rules' resistance, which the platform leaves out.
proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Clock trunks, the nets that reach no register or macro, route on M6 and M7
# (12 ohm/um), which saves about a tenth of the insertion delay.
set signal_layers M2-M7
set clock_layers  M6-M7

# ------------------------------------------------------------ timing
# The layout stages load mode func, which holds scan_en at 0. It is freed
# here so that its buffer tree is built and its paths and the shift paths
# get hold repair. Its setup paths are cut here, because sign-off times
# them only in mode shift, at 5 ns, where the shift sessions of the eco
# stage time them with the constraints as they stand.
proc read_constraints {} {
    global sdc_file
    read_sdc $sdc_file
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ------------------------------------------------------------ repair
# The AXI ready outputs follow their valid inputs through two or three gates.
# Against the port budgets and the derated clock of the reference register,
# hold at the fast corner wants more delay on these paths than setup at the
# slow corner spares on the nets that they share, so the hold repair stops
# short there. The last misses are let take setup slack, and the setup
# repair after it wins back what it can.
proc repair_ready_hold {} {
    repair_timing -hold -hold_margin 0 -allow_setup_violations
    repair_timing -setup -skip_buffer_removal
}

# ------------------------------------------------------------ results
proc save_stage {stage name} {
    global flow_dir
    file mkdir $flow_dir/$stage
    write_db $flow_dir/$stage/$name.odb
}

# Worst setup and hold slack of each corner and the setup TNS, in ps, one
# figure a line.
proc write_slack_report {file} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        foreach {check min_max} {setup max hold min} {
            set slack [sta::worst_slack_scene $scene $min_max]
            puts $out [format "%-6s %-5s %10.2f" $check [$scene name] [expr {$slack * 1e12}]]
        }
    }
    puts $out [format "%-6s %-5s %10.2f" tns all [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    close $out
}

# ------------------------------------------------------------ ports
# Signal ports, but the clock, whose net reaches anything other than one buffer's
# input (an input port) or is driven by other than a buffer (an output port)
# get a buffer of their own; unread inputs stay as they are. Returns how many
# were added.
proc buffer_lone_ports {block cell} {
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name eq "clk" || $net eq "NULL" || [$net isSpecial]
            || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set buffered 0
        if {[llength $iterms] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            set buffered [string match BUF* [$master getName]]
        }
        if {!$buffered} {
            insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name portbuf
            puts "ports: buffer on $name"
            incr added
        }
    }
    puts "ports: $added ports got a buffer of their own"
    return $added
}
