# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock pins, setup and hold repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_libraries {slow fast}
read_db $flow_dir/place/3_place.odb
read_constraints
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------ clock gates
# Synthesis maps the 4,105 clock gates to LVT. Each gate has a small tree of
# its own behind it, so its registers were the latest of the whole tree
# (391.9 ps of insertion against 380 ps in run r04). In SLVT the gates take
# about 17 ps off the latest arrival at the tree's estimate.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "cts: $gate_count clock gates in SLVT"

# ------------------------------------------------------------ gate clones
# Synthesis gives one clock gate to each enable, and the placer spreads that
# enable's registers after their data: in the layout of release 1.2 (run r19)
# 114 gates had registers more than 60 um apart (half perimeter), and the
# six latest of them held the whole tree's insertion at 376.9 ps. Gate
# clockgate$_1605, for one, drove two wait-queue flags at (106, 27) um and
# five entry bits at (188, 117) um through a 35 fF net, and those five were
# the latest registers of the block. A gate whose registers span more than
# clone_span um is split at the widest gap along the longer side, again
# until each group fits, and each further group gets a copy of the gate
# with the same clock, enable and test enable. Every register keeps the same
# gating function, so the logic is unchanged.
set clone_span 50.0
proc sink_groups {points limit} {
    if {[llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set gap_at 1
    set gap -1.0
    for {set k 1} {$k < [llength $sorted]} {incr k} {
        set step [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
        if {$step > $gap} {
            set gap $step
            set gap_at $k
        }
    }
    return [concat [sink_groups [lrange $sorted 0 [expr {$gap_at - 1}]] $limit] \
                   [sink_groups [lrange $sorted $gap_at end] $limit]]
}

set clone_count 0
set split_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *clock_divider* [$inst getName]]} continue
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set groups [sink_groups $points $clone_span]
    if {[llength $groups] < 2} continue
    incr split_gates
    # The largest group stays on the gate; each other group gets a copy.
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    foreach group [lrange $groups 1 end] {
        set clone [odb::dbInst_create $block [$inst getMaster] "clockgate_clone_$clone_count"]
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
            if {[$pin_net getSigType] in {POWER GROUND}} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
        set clone_net [odb::dbNet_create $block "clknet_clone_$clone_count"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
}
puts "cts: $split_gates clock gates split, $clone_count copies added"

# ------------------------------------------------------------ gate places
# The placer leaves a gate beside some of its registers, and the builder
# hangs the others on one long net from the buffer it puts at the gate (the
# latest register of run r13 hung 64.6 um from its gate, 384.6 ps against
# 380 ps). Each gate moves to the centre of its registers before the tree,
# so that its farthest register is about half the group's span away; that
# gave 376.2 ps. The register clock's divider gate stays where it is.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *clock_divider* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} continue
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($sum_x / $sinks - $width / 2.0)}] [expr {round($sum_y / $sinks - $height / 2.0)}]
    incr moved
}
detailed_placement
puts "cts: $moved clock gates moved to the centre of their registers"

# ------------------------------------------------------------ SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far from their registers. Their clock pins are taken off before the tree
# and hung on the register tree after it, each behind a buffer of its own.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------ tree
# SLVT buffers: the corner port is about 600 um from the farthest banks, and
# an LVT tree there took 450 ps of the 380 ps allowed. Its trunk nets go on
# M6 and M7 (clock_layers). Sink clusters are held to 50 um. The builder's
# own clusters gave 65 ps of routed skew against 60 ps (run r08). Smaller
# clusters made the tree later where the builder did not pair far cells: in
# the frozen outline (run r11) 32 um gave 386.4 ps of insertion against
# 380 ps, 40 um 377.5 ps, and 50 um 369.6 ps with 47.8 ps of skew.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                  BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_max_diameter 50

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------ SRAM lead
# Each SRAM clock pin gets a BUFx24 of its own (the pin is 25 fF, as much as
# 40 flops) in the channel in front of it. The buffer is fed from the tree
# net, at a pin within 80 um of the SRAM's and ahead of any clock gate, that
# lets the SRAM's clock arrive about 8 ps before the median arrival at the
# register clock pins of its bank: the read paths out of the macros are the
# longest of the design, and the specification lets the macros run up to
# 20 ps early. The estimate may lead by 15 ps at most, since routing moved
# leads by up to 5 ps (run r08). The choice is made on the placement estimate and made again twice
# for the SRAMs whose lead is then more than 3 ps off, with the delay from
# the feed that each of them got; each keeps its best round's feed.
set sram_lead_target 8.0
set sram_feed_reach 80.0

# A trial outline far larger than the frozen one spreads the leaf buffers,
# so its run may give a longer reach (SRAM_FEED_REACH, in um).
if {[info exists ::env(SRAM_FEED_REACH)]} {
    set sram_feed_reach $::env(SRAM_FEED_REACH)
}
set sram_lead_ceiling 15.0
set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

# The database escapes the brackets in instance names; the timer does not.
proc sta_name {name} {
    return [string map {\\ {}} $name]
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Median late arrival at the register clock pins of each bank, and the SRAM
# clock pins by name.
proc bank_arrivals {} {
    set arrivals {}
    set srams {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![regexp {^g_bank\[([0-9]+)\]\.} $name -> bank]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
            dict set srams [file dirname $name] $pin
            continue
        }
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            dict lappend arrivals $bank $arrival
        }
    }
    set medians {}
    dict for {bank values} $arrivals {
        set values [lsort -real $values]
        dict set medians $bank [lindex $values [expr {[llength $values] / 2}]]
    }
    return [list $medians $srams]
}

# Places where an SRAM buffer can join the tree: the input pin of every tree
# buffer reached from the clk port through buffers alone, with its location,
# its net and its late arrival. A buffer joined there gets the clock at about
# that pin's arrival plus a short stub, whatever the net's length elsewhere.
proc tree_feeds {block} {
    set feeds {}
    set queue [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match clkbuf_sram_* [$inst getName]]} continue
            set arrival [late_arrival [get_pins [$inst getName]/A]]
            if {$arrival ne ""} {
                lassign [$iterm getAvgXY] found x y
                lappend feeds [list $net $x $y $arrival]
            }
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net ne "NULL"} {
                lappend queue $out_net
            }
        }
    }
    return $feeds
}

lassign [bank_arrivals] bank_medians sram_pins
set feeds [tree_feeds $block]
puts "cts: [llength $feeds] tree pins can feed an SRAM clock"

# First guess of the delay from the feed pin's arrival to the SRAM pin: the
# buffer and its short wire; the stub adds about 0.1 ps a micron.
set sram_offset {}
dict for {name root} $sram_clocks {
    dict set sram_offset $name 38.0
}

proc choose_feed {name x y bank offset} {
    global feeds bank_medians sram_lead_target sram_feed_reach dbu
    set want [expr {[dict get $bank_medians $bank] - $sram_lead_target - $offset}]
    set best ""
    set best_error 1e30
    foreach feed $feeds {
        lassign $feed net feed_x feed_y arrival
        set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
        if {$distance > $sram_feed_reach} continue
        set error [expr {abs($arrival + 0.1 * $distance - $want)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $arrival $distance]
        }
    }
    return $best
}

set sram_index 0
set sram_buffers {}
dict for {name root} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_index"]
    set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set step [expr {[$inst getOrient] eq "MY" ? 3 : -3}]
    $buffer setLocation [expr {$x + $step * $dbu}] [expr {$y - $dbu}]
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $name $buffer
    incr sram_index
}

set sram_lead {}
set sram_best {}
set sram_tries {}
for {set round 0} {$round < 3} {incr round} {
    dict for {name buffer} $sram_buffers {
        if {[dict exists $sram_lead $name]
            && abs([dict get $sram_lead $name] - $sram_lead_target) <= 3.0} continue
        if {![regexp {^g_bank\[([0-9]+)\]\.} [sta_name $name] -> bank]} {
            error "cts: SRAM $name is in no bank"
        }
        set input [$buffer findITerm A]
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
        set choice [choose_feed $name $x $y $bank [dict get $sram_offset $name]]
        if {$choice eq ""} {
            error "cts: no tree net within $sram_feed_reach um of $name"
        }
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $choice 0]
        dict set sram_feed $name $choice
    }
    estimate_parasitics -placement
    lassign [bank_arrivals] bank_medians sram_pins
    set leads {}
    dict for {name buffer} $sram_buffers {
        regexp {^g_bank\[([0-9]+)\]\.} [sta_name $name] -> bank
        set arrival [late_arrival [dict get $sram_pins [sta_name $name]]]
        lassign [dict get $sram_feed $name] feed_net feed_arrival distance
        dict set sram_offset $name [expr {$arrival - $feed_arrival - 0.1 * $distance}]
        set lead [expr {[dict get $bank_medians $bank] - $arrival}]
        dict set sram_lead $name $lead
        set error [expr {abs($lead - $sram_lead_target) + ($lead > $sram_lead_ceiling ? 100.0 : 0.0)}]
        dict lappend sram_tries $name [list $lead [lindex [dict get $sram_feed $name] 0]]
        if {![dict exists $sram_best $name] || $error < [lindex [dict get $sram_best $name] 0]} {
            dict set sram_best $name [list $error [lindex [dict get $sram_feed $name] 0]]
        }
        lappend leads [format %.1f [dict get $sram_lead $name]]
    }
    puts "cts: round $round, SRAM leads over their bank's median (ps): $leads"
}
# Each SRAM keeps the feed of the round that came nearest its target.
dict for {name buffer} $sram_buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex [dict get $sram_best $name] 1]
}
estimate_parasitics -placement
lassign [bank_arrivals] bank_medians sram_pins
set leads {}
dict for {name buffer} $sram_buffers {
    regexp {^g_bank\[([0-9]+)\]\.} [sta_name $name] -> bank
    set arrival [late_arrival [dict get $sram_pins [sta_name $name]]]
    lappend leads [format %.1f [expr {[dict get $bank_medians $bank] - $arrival}]]
}
puts "cts: kept SRAM leads over their bank's median (ps): $leads"

# Where the tree offers only a feed that is too late and one that is too
# early, the early one is taken with a weaker buffer, which is slower into
# the 25 fF pin, as long as the lead then lies within 5 ps below the target
# and the ceiling. An SRAM that leads by more than the ceiling keeps its feed
# and gets a weaker buffer in the same way. With small sink clusters the
# feeds lie 25 to 50 ps apart, so the buffers go down to BUFx3.
proc sram_lead_of {name} {
    global bank_medians sram_pins
    lassign [bank_arrivals] bank_medians sram_pins
    regexp {^g_bank\[([0-9]+)\]\.} [sta_name $name] -> bank
    set arrival [late_arrival [dict get $sram_pins [sta_name $name]]]
    return [expr {[dict get $bank_medians $bank] - $arrival}]
}
set trimmed 0
dict for {name buffer} $sram_buffers {
    set lead [sram_lead_of $name]
    set input [$buffer findITerm A]
    if {$lead > $sram_lead_ceiling} {
        set early [list $lead [$input getNet]]
    } elseif {$lead < $sram_lead_target - 5.0} {
        set early ""
        foreach try [dict get $sram_tries $name] {
            if {[lindex $try 0] > $sram_lead_target + 5.0
                && ($early eq "" || [lindex $try 0] < [lindex $early 0])} {
                set early $try
            }
        }
        if {$early eq ""} continue
    } else {
        continue
    }
    set input [$buffer findITerm A]
    set late_net [$input getNet]
    # Every size is tried, and the one whose lead comes nearest the target
    # is kept. Taking the first size within the bounds, from the strongest
    # down, kept leads near the ceiling: an estimate of 13.2 ps became
    # 20.4 ps after routing, over the 20 ps that the specification allows
    # (run r20).
    set chosen ""
    foreach cell {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL} {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $early 1]
        estimate_parasitics -placement
        set new_lead [sram_lead_of $name]
        if {$new_lead >= $sram_lead_target - 5.0 && $new_lead <= $sram_lead_ceiling
            && ($chosen eq "" || abs($new_lead - $sram_lead_target) < abs([lindex $chosen 1] - $sram_lead_target))} {
            set chosen [list $cell $new_lead]
        }
    }
    if {$chosen ne ""} {
        lassign $chosen cell new_lead
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $early 1]
        estimate_parasitics -placement
        puts [format "cts: %s takes an earlier feed through %s, lead %.1f ps instead of %.1f" \
                  $name $cell [sram_lead_of $name] $lead]
        incr trimmed
    } else {
        $buffer swapMaster $sram_buffer
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $late_net
        estimate_parasitics -placement
    }
}
puts "cts: $trimmed SRAM clocks taken from an earlier feed through a weaker buffer"
puts "cts: $sram_index SRAM clock pins on buffers of their own"

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage cts 4_1_tree

# ------------------------------------------------------------ repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
repair_ready_hold
global_connect
detailed_placement
check_placement -verbose
save_stage cts 4_cts
write_def $flow_dir/cts/4_cts.def

# ------------------------------------------------------------ reports
estimate_parasitics -placement
set reports $flow_dir/cts
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_slack_report $reports/slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} \
    > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
