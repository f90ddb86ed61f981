# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

set scan_chains    16
set scan_band      4.0
set reset_ports    {rst_n csr_rst_n}
set scan_out_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------ helpers
proc is_buffer {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# Loads of a net, followed through buffers and inverters.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [$inst getMaster]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[net_loads [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# First stage of each reset pipeline: a flop whose D comes from a reset port.
proc reset_first_stages {block} {
    global reset_ports
    set stages {}
    foreach port $reset_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [net_loads [$bterm getNet]] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend stages [[$iterm getInst] getName]
            }
        }
    }
    return $stages
}

# The same instance on another master, with every connection kept.
proc replace_master {block inst master} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Removes a net that nothing reads, with its drivers and what only they read.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------ swap
# Every DFFHQN becomes the SDFH of the same size and Vt, except the first
# stage of a reset pipeline, which must not shift.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept [reset_first_stages $block]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $old -> size vt]} continue
        if {[$inst getName] in $kept} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        replace_master $block $inst $master
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] reset pipeline inputs kept: $kept"
}

# ------------------------------------------------------------ stitch
# Scan flops are ordered along east-west bands of the die, alternately west
# to east and back, and the order is cut into chains of equal length. SDFH
# has only QN, so each chain inverts at every stage. Clock gates whose test
# enable is tied off get scan_en.
proc scan_stitch {} {
    global scan_chains scan_band scan_out_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set scan_en [port_net $block scan_en]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $band $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count < $scan_chains} {
        error "scan: only $count scan flops"
    }

    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_chains}]
        set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
        set previous [port_net $block "scan_in\[$chain\]"]
        foreach entry [lrange $flops $first $last] {
            set inst [lindex $entry 2]
            [$inst findITerm SE] connect $scan_en
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$output getNet]
        }
        lappend lengths [expr {$last - $first + 1}]

        # The RTL ties the scan output off. A buffer from the chain's last
        # stage takes over, so that a stage that also drives a port keeps
        # that port to itself.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        $bterm disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
        $buffer setLocation {*}[[lindex $flops $last 2] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm Y] connect $out_net
        $bterm connect $out_net
        if {$old ne "NULL"} {
            remove_unread $old
        }
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        set tied 1
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 0
                }
            }
            if {[llength [$net getBTerms]]} {
                set tied 0
            }
        }
        if {$tied} {
            $test_enable disconnect
            $test_enable connect $scan_en
            if {$net ne "NULL"} {
                remove_unread $net
            }
            incr gates
        }
    }
    puts "scan: $count flops in $scan_chains chains of [lsort -integer -unique $lengths], $gates clock gates on scan_en"
}
