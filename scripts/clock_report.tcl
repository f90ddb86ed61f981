# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion and skew per macro and flop group
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set repo_dir [file normalize [file dirname [info script]]/..]
set sdc_file $repo_dir/constraints/guadiana_esu.sdc
set macros   {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

foreach name {FINAL_NETLIST FINAL_SPEF CORNER SIGNOFF_MODE REPORT_CSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {FINAL_NETLIST FINAL_SPEF} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        fail "$name $::env($name) is missing or empty"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    fail "unknown corner '$corner' (slow or fast)"
}
puts "clock_report: corner $corner, mode $::env(SIGNOFF_MODE), netlist $::env(FINAL_NETLIST)"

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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
if {[catch {read_verilog $::env(FINAL_NETLIST); link_design guadiana_esu} message]} {
    fail "the netlist does not link: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "the constraints do not read: $message"
}

# ------------------------------------------------------------ clock source
# Without a clk port the SDC's create_clock makes a virtual clock with a
# warning only, which would leave every sink without an arrival.
set clock_port [get_ports -quiet clk]
if {[llength $clock_port] != 1} {
    fail "the netlist has no port clk"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "the constraints create no clock clk"
}
set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
if {$sources ne {clk}} {
    fail "clock clk has the sources '$sources', not the port clk"
}

# ------------------------------------------------------------ parasitics
if {[catch {read_spef $::env(FINAL_SPEF)} message]} {
    fail "the SPEF does not read: $message"
}

# A SPEF of another layout reads with warnings only and leaves nets without
# parasitics, so every driver with a load must be annotated. Unused SRAM
# read bits and adder carry outputs drive no net and are left out.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines end] -> partial]
    || [llength $lines] != $unannotated + $partial + 2} {
    fail "cannot read the parasitic annotation report: [lrange $lines 0 2]"
}
set loaded {}
foreach line [lrange $lines 1 end-1] {
    set name [string map {\\ {}} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "cannot find the unannotated driver '$name'"
    }
    set net [get_nets -quiet -of_objects $pin]
    # An output pin with no net comes back as the name NULL.
    if {$net eq "NULL"} continue
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net]])} {
        lappend loaded $name
    }
}
puts "clock_report: $unannotated unannotated and $partial partially annotated drivers,\
    [llength $loaded] of them with loads"
if {[llength $loaded]} {
    fail "the SPEF leaves [llength $loaded] drivers with loads unannotated, such as [lrange $loaded 0 4]"
}

# ------------------------------------------------------------ sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "clock pin $name has no clock arrival"
    }
    set cell [get_cells -of_objects $pin]
    set memory [get_property [get_lib_cells -of_objects $cell] is_memory]
    dict set sinks [get_full_name $cell] [list $name $arrival $memory]
}
if {![dict size $sinks]} {
    fail "no register or SRAM clock pin was found"
}

# ------------------------------------------------------------ groups
# Groups by instance prefix: each bank (g_bank[N]), the ports, the
# coalescer, and the divider with both reset pipelines as other. Every clock
# pin must fall into exactly one group.
set banks {}
foreach cell [get_cells -quiet {g_bank[*].*}] {
    if {[regexp {^g_bank\[([0-9]+)\]\.} [get_full_name $cell] -> bank]} {
        dict set banks $bank 1
    }
}
if {![dict size $banks]} {
    fail "no instance is named g_bank\[N\]"
}

set groups {}
foreach bank [lsort -integer [dict keys $banks]] {
    lappend groups bank$bank "bank $bank" [list "g_bank\[$bank\].*"]
}
lappend groups \
    gpu       "GPU port"      {u_gpu_port.*}   \
    stash     "stash port"    {u_stash_port.*} \
    wait      "wait port"     {u_wait_port.*}  \
    memory    "memory port"   {u_mem_port.*}   \
    csr       "register port" {u_csr.*}        \
    coalescer "coalescer"     {u_coalescer.*}  \
    other     "other"         {u_clock_divider.* u_core_reset.* u_csr_reset.*}

set member {}
foreach {key label patterns} $groups {
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            if {![dict exists $sinks $name]} continue
            if {[dict exists $member $name] && [dict get $member $name] ne $key} {
                fail "clock pin of $name falls in groups [dict get $member $name] and $key"
            }
            dict set member $name $key
        }
    }
}

set ungrouped {}
dict for {name entry} $sinks {
    if {![dict exists $member $name]} {
        lappend ungrouped [lindex $entry 0]
    }
}
if {[llength $ungrouped]} {
    fail "[llength $ungrouped] clock pins fall in no group, such as [lrange $ungrouped 0 4]"
}

# ------------------------------------------------------------ figures
# Arrivals are the late rising edge from the clk port with the SDC's
# derates, as the clock check takes them, so the earliest of a group is its
# smallest late arrival and the skew is the spread of late arrivals.
proc spread {arrivals} {
    set sorted [lsort -real $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    return [list [llength $sorted] $earliest $latest [expr {$latest - $earliest}] \
        [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

set flops {}
set srams {}
set everything {}
dict for {name entry} $sinks {
    lassign $entry pin arrival memory
    lappend everything $arrival
    set key [dict get $member $name]
    if {$memory} {
        lappend srams [list $name $key $arrival]
    } else {
        dict lappend flops $key $arrival
    }
}
if {![llength $srams]} {
    fail "no SRAM clock pin was found"
}

set rows {}
foreach {key label patterns} $groups {
    if {![dict exists $flops $key]} {
        fail "group $key ($patterns) has no register clock pin"
    }
    lassign [spread [dict get $flops $key]] count earliest latest skew median
    dict set medians $key $median
    lappend rows [list group $label $count $earliest $latest $skew ""]
}
lassign [spread $everything] count earliest latest skew
lappend rows [list all "all clock pins" $count $earliest $latest $skew ""]

# Lead is the bank's median register arrival less the SRAM's arrival, so an
# SRAM clocked early has a positive lead.
foreach sram [lsort -index 0 $srams] {
    lassign $sram name key arrival
    if {![string match bank* $key]} {
        fail "SRAM $name lies in no bank"
    }
    lappend rows [list sram $name 1 $arrival $arrival 0 [expr {[dict get $medians $key] - $arrival}]]
}

# ------------------------------------------------------------ output
set channel [open $::env(REPORT_CSV) w]
puts $channel "kind,name,sinks,earliest_ps,latest_ps,skew_ps,lead_ps"
foreach row $rows {
    lassign $row kind name count earliest latest skew lead
    set line [format "%s,%s,%d,%.1f,%.1f,%.1f," $kind $name $count $earliest $latest $skew]
    if {$lead ne ""} {
        append line [format %.1f $lead]
    }
    puts $channel $line
    puts "ROW $line"
}
close $channel
puts "CLOCK REPORT DONE [llength $rows] rows"
exit 0
