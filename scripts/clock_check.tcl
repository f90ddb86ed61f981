# ----------------------------------------------------------------------------
# clock_check.tcl  Clock tree, Vt mix and hold buffer targets
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set repo_dir [file normalize [file dirname [info script]]/..]
set sdc_file $repo_dir/constraints/guadiana_esu.sdc
set macros   {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

set failures 0

proc figure {name value {note ""}} {
    puts [string trimright "FIGURE $name $value $note"]
}

proc judge {name value limit {relation max}} {
    global failures
    if {$relation eq "max" ? $value <= $limit : $value >= $limit} {
        puts "PASS $name $value $limit"
    } else {
        puts "FAIL $name $value $limit"
        incr failures
    }
}

proc unmeasured {name reason} {
    global failures
    puts "FAIL $name unmeasured: $reason"
    incr failures
}

foreach name {FINAL_DEF FINAL_SPEF FLOORPLAN_DEF CORNER SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock_check: $name is not set"
        exit 1
    }
}
foreach name {FINAL_DEF FINAL_SPEF FLOORPLAN_DEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL clock_check: $name $::env($name) is missing"
        exit 1
    }
}
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
if {$corner ni {slow fast}} {
    puts "FAIL clock_check: unknown corner '$corner' (slow or fast)"
    exit 1
}
puts "clock_check: corner $corner, mode $mode, layout $::env(FINAL_DEF)"

# ------------------------------------------------------------ limits
set insertion_limit         380.0
set divided_insertion_limit 450.0
set skew_limit              60.0
set slvt_limit              35.0
set hold_area_limit         7.0
set utilization_frozen      63.0
set utilization_tolerance   0.5

# ------------------------------------------------------------ libraries
# One corner a session, because a generated clock's latency mixes the corners
# when several are loaded.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------ layout
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform/lef/$macro.lef
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# ------------------------------------------------------------ self-test faults
# CLOCK_FAULT=remove_buffer takes out the first leaf buffer of the tree;
# CLOCK_FAULT=early_sram hangs the first SRAM clock pin straight on the clk
# port's net, far ahead of its bank's registers. Each is a broken layout
# that the check must reject.
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) ne ""} {
    set block [ord::get_db_block]
    if {$::env(CLOCK_FAULT) eq "remove_buffer"} {
        set leaves [lsort [lmap inst [$block getInsts] {
            expr {[string match clkbuf_leaf_* [$inst getName]] ? [$inst getName] : [continue]}
        }]]
        if {![llength $leaves]} {
            puts "FAIL clock_check: no leaf clock buffer to remove"
            exit 1
        }
        set victim [lindex $leaves 0]
        odb::dbInst_destroy [$block findInst $victim]
        puts "fault: removed the clock buffer $victim"
    } elseif {$::env(CLOCK_FAULT) eq "early_sram"} {
        set srams [lsort [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
        }]]
        if {![llength $srams]} {
            puts "FAIL clock_check: no SRAM to move"
            exit 1
        }
        set pin [[$block findInst [lindex $srams 0]] findITerm clk]
        $pin disconnect
        $pin connect [[$block findBTerm clk] getNet]
        puts "fault: hung the clock pin of [lindex $srams 0] on the clk port's net"
    } else {
        puts "FAIL clock_check: unknown fault '$::env(CLOCK_FAULT)'"
        exit 1
    }
}

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FINAL_SPEF)

# In shift mode the divider's clock gate is held open by test_mode at 1,
# and the timer passes no clock edge through a gate whose enable is
# constant. The case analysis is lifted on test_mode, which changes no delay
# of the tree, so that every clock pin gets its arrival.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    puts "note: shift mode: case analysis on test_mode is lifted for the clock figures"
}

# ------------------------------------------------------------ clock network
# The tree is walked from the clk port through buffers, inverters and clock
# gates. Every register and SRAM clock pin must be reached, or its insertion
# cannot be measured.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

set divider_gates 0
set reached  {}
set others   {}
set inverted {}
set tree_pins {}
set queue [list [list [get_nets clk] 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net divided inversions
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        lappend tree_pins $pin
        if {[dict exists $sinks $name]} {
            dict set reached $name [list $pin $divided]
            if {$inversions % 2} {
                lappend inverted $name
            }
            continue
        }
        set next_inversions $inversions
        set next_divided $divided
        if {[regexp {^(BUF|HB)} $master]} {
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr next_inversions
        } elseif {[regexp {^ICG} $master] && $port eq "CLK"} {
            if {[string match *clock_divider* [get_full_name $cell]]} {
                set next_divided 1
                incr divider_gates
            }
        } else {
            lappend others "$name ($master)"
            continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            lappend tree_pins $out
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} {
                lappend queue [list $out_net $next_divided $next_inversions]
            }
        }
    }
}

set sink_count [dict size $sinks]
set unreached [expr {$sink_count - [dict size $reached]}]
figure clock_sinks $sink_count
set divided_count 0
dict for {name entry} $reached {
    incr divided_count [lindex $entry 1]
}
figure clock_sinks_through_divider $divided_count
if {$unreached} {
    set missing {}
    foreach name [dict keys $sinks] {
        if {![dict exists $reached $name]} {
            lappend missing $name
        }
    }
    unmeasured clock_walk "$unreached of $sink_count clock pins are not reached from clk, such as [lrange $missing 0 4]"
}
if {[llength $others]} {
    unmeasured clock_walk "[llength $others] clock net loads are neither tree cells nor register clock pins, such as [lrange $others 0 4]"
}
if {[llength $inverted]} {
    unmeasured clock_walk "[llength $inverted] clock pins see an inverted clock, such as [lrange $inverted 0 4]"
}
if {$divider_gates != 1} {
    unmeasured clock_walk "found $divider_gates divider clock gates on the tree, expected 1"
}

# ------------------------------------------------------------ insertion and skew
# Insertion is the late arrival of the rising edge at each clock pin, counted
# from the edge at the clk port with the SDC's derates. Pins behind the
# divider's gate have their own limit.
proc arrival_of {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set worst {clk {} divided {}}
set earliest ""
set latest ""
set no_arrival {}
dict for {name entry} $reached {
    lassign $entry pin divided
    set arrival [arrival_of $pin]
    if {$arrival eq ""} {
        lappend no_arrival $name
        continue
    }
    set group [expr {$divided ? "divided" : "clk"}]
    if {[dict get $worst $group] eq "" || $arrival > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}
if {[llength $no_arrival]} {
    unmeasured clock_arrival "[llength $no_arrival] clock pins have no clock arrival, such as [lrange $no_arrival 0 4]"
}

puts "note: insertion counts from the clock edge at the clk port, so it includes the port's driving cell"
foreach {group name limit} [list clk insertion_ps $insertion_limit divided insertion_divided_ps $divided_insertion_limit] {
    if {[dict get $worst $group] eq ""} {
        unmeasured $name "no clock pin with an arrival"
        continue
    }
    lassign [dict get $worst $group] value pin
    set value [format %.1f $value]
    figure $name $value "at $pin"
    judge $name $value $limit
}

if {$earliest eq ""} {
    unmeasured skew_ps "no clock pin with an arrival"
} else {
    set skew [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    puts "note: the SRAM views give no internal clock latency, so it is counted as 0 and the skew is an estimate"
    figure skew_ps $skew "from [format %.1f [lindex $earliest 0]] at [lindex $earliest 1] to [format %.1f [lindex $latest 0]] at [lindex $latest 1]"
    judge skew_ps $skew $skew_limit
}

# ------------------------------------------------------------ SRAM clock lead
# The macros hang on the register tree at most 20 ps early. Each SRAM clock
# pin is held against the median arrival over the register clock pins of its
# own bank (instances named g_bank[N].*); the lead is that median less the
# SRAM's arrival, so a late SRAM gives a negative lead.
set sram_lead_limit 20.0
set bank_arrivals {}
set sram_arrivals {}
dict for {name entry} $reached {
    set pin [lindex $entry 0]
    if {![regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} continue
    set arrival [arrival_of $pin]
    if {$arrival eq ""} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macros} {
        dict lappend sram_arrivals $bank [list $name $arrival]
    } else {
        dict lappend bank_arrivals $bank $arrival
    }
}
set sram_count 0
set lead_worst ""
set lead_least ""
dict for {bank srams} $sram_arrivals {
    if {![dict exists $bank_arrivals $bank]} {
        unmeasured sram_lead_ps "bank $bank has SRAM clock pins but no register clock pin"
        continue
    }
    set sorted [lsort -real [dict get $bank_arrivals $bank]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    foreach sram $srams {
        lassign $sram name arrival
        incr sram_count
        set lead [expr {$median - $arrival}]
        if {$lead_worst eq "" || $lead > [lindex $lead_worst 0]} {
            set lead_worst [list $lead $name $median]
        }
        if {$lead_least eq "" || $lead < [lindex $lead_least 0]} {
            set lead_least [list $lead $name $median]
        }
    }
}
if {$sram_count == 0} {
    unmeasured sram_lead_ps "no SRAM clock pin in a bank was reached"
} else {
    set value [format %.1f [lindex $lead_worst 0]]
    figure sram_lead_ps $value [format "at %s against its bank's median %.1f; least %.1f at %s; %d SRAMs" \
        [lindex $lead_worst 1] [lindex $lead_worst 2] [lindex $lead_least 0] [lindex $lead_least 1] $sram_count]
    judge sram_lead_ps $value $sram_lead_limit
}

# ------------------------------------------------------------ clock slew
# Measured only where the constraints limit the slew on clock paths.
set clock_slew_limit ""
set sdc_channel [open $sdc_file]
foreach line [split [read $sdc_channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> clock_slew_limit]} {
            close $sdc_channel
            unmeasured clock_slew_ps "cannot read the limit in: $line"
            set clock_slew_limit ""
            break
        }
    }
}
catch {close $sdc_channel}
if {$clock_slew_limit eq ""} {
    puts "note: the constraints set no set_max_transition -clock_path, so clock slew is not measured"
} else {
    set slew_worst ""
    foreach pin $tree_pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew]} {
                unmeasured clock_slew_ps "no slew at [get_full_name $pin]"
                continue
            }
            if {$slew_worst eq "" || $slew > [lindex $slew_worst 0]} {
                set slew_worst [list $slew [get_full_name $pin]]
            }
        }
    }
    if {$slew_worst ne ""} {
        set value [format %.1f [lindex $slew_worst 0]]
        figure clock_slew_ps $value "at [lindex $slew_worst 1] over [llength $tree_pins] tree pins"
        judge clock_slew_ps $value $clock_slew_limit
    }
}

# ------------------------------------------------------------ cells
# Cells are the standard cells of type CORE: fill, decap, taps and SRAMs are
# left out. Hold buffers are the cells that the timing repair inserts for
# hold, which it names hold<number>; setup repair, the tree and the scan
# stitching use other names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

if {$cell_count == 0} {
    unmeasured slvt_share_pct "no standard cells in the layout"
} else {
    set share [format %.2f [expr {100.0 * $slvt_count / $cell_count}]]
    figure slvt_share_pct $share "($slvt_count of $cell_count cells)"
    judge slvt_share_pct $share $slvt_limit
}

# Every routed layout of this design has hold buffers at the SRAM inputs, so
# none at all means the naming rule no longer finds them.
if {$hold_count == 0} {
    unmeasured hold_buffer_area_pct "no cell carries the hold repair's name"
} else {
    set share [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
    figure hold_buffer_area_pct $share \
        [format "(%d buffers, %.1f of %.1f um2)" $hold_count $hold_area $cell_area]
    judge hold_buffer_area_pct $share $hold_area_limit
}

# ------------------------------------------------------------ starting utilization
# Cells as synthesized and macros over the core, without taps and end caps.
# The outline was fixed at 63% with release 1.0 and is kept; a smaller
# netlist is reported at its lower utilization, and only one that fills more
# than the outline was fixed for fails.
set floorplan_db [odb::dbDatabase_create]
foreach lef $lef_files {
    odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_area <= 0} {
    unmeasured utilization_pct "the floorplan has no core area"
} else {
    set utilization [format %.2f [expr {100.0 * $used / $core_area}]]
    figure utilization_pct $utilization [format "(%.0f of %.0f um2 at the floorplan)" $used $core_area]
    judge utilization_pct $utilization [expr {$utilization_frozen + $utilization_tolerance}]
}

# ------------------------------------------------------------ verdict
if {$failures} {
    puts "CLOCK CHECK FAIL $failures"
    exit 1
}
puts "CLOCK CHECK PASS"
exit 0
