# ----------------------------------------------------------------------------
# views_check.tcl  Read-back of the hand-off views
# ----------------------------------------------------------------------------

set repo_dir  [file normalize [file dirname [info script]]/..]
set design    guadiana_esu
set view      $::env(VIEW)
set views_dir [file normalize $::env(VIEWS_DIR)]
set work_dir  [file normalize $::env(VIEWS_WORK)]
set platform  $::env(FLOW_HOME)/platforms/asap7
set failures  0

proc fail {message} {
    global failures
    puts "views-check: FAIL $message"
    incr failures
}

proc note {message} {
    puts "views-check: $message"
}

# Ends the session with exit 1 after any failure, so make stops.
proc finish {} {
    global failures view
    if {$failures} {
        puts "views-check: $view FAIL, $failures failures"
        exit 1
    }
    puts "views-check: $view PASS"
}

proc die_of_def {def} {
    set channel [open $def]
    set die {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            break
        }
    }
    close $channel
    return $die
}

proc read_kit_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
        read_lef $platform/lef/$macro.lef
    }
}

# ------------------------------------------------------------ port tables
# One line a clock and a port: the arrival, slew and slack that the
# constraints give, in ps. Two sessions of the same design and parasitics
# agree line for line exactly when the constraints do. The timer gives
# arrivals on the pin of a port, not on the port.
set port_fields {
    arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall slack_max slack_min
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc figure {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

# Timing is computed anew before the table is written. The project SDC times
# the design before it sets the port delays, and the slack at unread and
# constant inputs then stays as that first search left it (inf, where a
# full search gives minus the arrival).
proc write_port_table {file} {
    global port_fields
    sta::delays_invalid
    sta::arrivals_invalid
    set out [open $file w]
    set clocks 0
    foreach clock [all_clocks] {
        set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
        puts $out [list clock [get_property $clock name] [figure [get_property $clock period]] \
                       [get_property $clock is_generated] [get_property $clock is_propagated] $sources]
        incr clocks
    }
    set ports 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set pin [sta::get_port_pin $port]
        set values [lmap field $port_fields {figure [get_property $pin $field]}]
        puts $out [list port [get_full_name $port] [get_property $port direction] {*}$values]
        incr ports
    }
    close $out
    note "wrote $clocks clocks and $ports ports to $file"
    return [list $clocks $ports]
}

proc read_table {file} {
    set table {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set table [lrange $line 0 1] [lrange $line 2 end]
    }
    close $channel
    return $table
}

# Lists every line of the two tables that differs by more than the
# tolerance, at most limit of them, and returns how many differ.
proc compare_tables {expected actual tolerance {limit 20}} {
    set differ 0
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $actual]]] {
        if {![dict exists $actual $key] || ![dict exists $expected $key]} {
            set same 0
        } else {
            set same 1
            foreach want [dict get $expected $key] have [dict get $actual $key] {
                if {[finite $want] && [finite $have]} {
                    if {abs($want - $have) > $tolerance} { set same 0 }
                } elseif {$want ne $have} {
                    set same 0
                }
            }
        }
        if {!$same} {
            incr differ
            if {$differ <= $limit} {
                set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : "(none)"}]
                set have [expr {[dict exists $actual $key] ? [dict get $actual $key] : "(none)"}]
                puts "views-check: differs $key"
                puts "    project  $want"
                puts "    hand-off $have"
            }
        }
    }
    return $differ
}

# ------------------------------------------------------------ abstract and netlist
# The block's LEF beside the kit's, and the final netlist linked on them.
if {$view eq "lef"} {
    set lef     $::env(CHECK_LEF)
    set netlist $::env(CHECK_NETLIST)
    set die     [die_of_def $::env(CHECK_DEF)]

    read_kit_lefs
    read_verilog $netlist
    link_design $design

    # The abstract is read after linking, so that the netlist's module and
    # the LEF macro of the same name never meet in one link.
    if {[catch {read_lef $lef} message]} {
        fail "read_lef $lef: $message"
        finish
    }
    set db    [ord::get_db]
    set dbu   [[$db getTech] getDbUnitsPerMicron]
    set block [ord::get_db_block]

    # abstract
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        fail "$lef holds no macro $design"
        finish
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    note [format "macro %s class %s, %.3f x %.3f um" $design [$master getType] \
              [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    if {[$master getType] ne "BLOCK"} {
        fail "macro class is [$master getType], not BLOCK"
    }
    if {[llength $die] != 4} {
        fail "no DIEAREA in $::env(CHECK_DEF)"
    } elseif {$width != [lindex $die 2] - [lindex $die 0] || $height != [lindex $die 3] - [lindex $die 1]} {
        fail "macro size $width x $height differs from the DEF's die $die"
    }

    # obstructions
    set obstruction_layers {}
    foreach box [$master getObstructions] {
        dict incr obstruction_layers [[$box getTechLayer] getName]
    }
    note "obstructions [dict keys $obstruction_layers]"
    if {[lsort [dict keys $obstruction_layers]] ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
        fail "obstructions on [dict keys $obstruction_layers], expected M1 to M7"
    }

    # pins
    set pins     {}
    set edges    {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set on_edge {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                dict incr layers $layer
                if {[$box xMin] <= 0}       { lappend on_edge west }
                if {[$box xMax] >= $width}  { lappend on_edge east }
                if {[$box yMin] <= 0}       { lappend on_edge south }
                if {[$box yMax] >= $height} { lappend on_edge north }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name $layers
            continue
        }
        dict set pins $name [$mterm getIoType]
        if {![dict size $layers]} {
            fail "pin $name has no shape"
        } elseif {![llength $on_edge]} {
            fail "pin $name does not reach the outline"
        } else {
            dict incr edges "[lindex [lsort -unique $on_edge] 0] [lindex [dict keys $layers] 0]"
        }
    }
    note "signal pins [dict size $pins], by edge and layer: $edges"
    if {![dict size $pins]} {
        fail "the macro has no signal pins"
    }
    foreach supply {VDD VSS} {
        if {![dict exists $supplies $supply]} {
            fail "no supply pin $supply"
            continue
        }
        set layers [dict get $supplies $supply]
        note "supply pin $supply shapes by layer: $layers"
        foreach layer {M8 M9} {
            if {![dict exists $layers $layer]} {
                fail "supply pin $supply has no shape on $layer"
            }
        }
    }

    # netlist against the abstract
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    set instances [llength [$block getInsts]]
    set nets      [llength [$block getNets]]
    note "netlist $design: $instances instances, $nets nets, [dict size $ports] ports"
    if {!$instances || ![dict size $ports]} {
        fail "the linked netlist is empty"
    }
    set mismatches 0
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "port $name of the netlist has no pin in the LEF"
            incr mismatches
        } elseif {[dict get $pins $name] ne $direction} {
            fail "port $name is $direction in the netlist and [dict get $pins $name] in the LEF"
            incr mismatches
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            fail "pin $name of the LEF is no port of the netlist"
            incr mismatches
        }
    }
    note "ports of the netlist against pins of the LEF: $mismatches mismatches"
    finish
}

# ------------------------------------------------------------ constraints
# The project SDC and the hand-off SDC, each alone in the timer on the
# hand-off netlist and SPEF at the slow corner. The hand-off SDC must hold
# plain commands only, and its table must equal the project's.
if {$view eq "sdc"} {
    source $repo_dir/flow/settings.tcl
    set_thread_count $::env(VIEWS_THREADS)
    set mode  $::env(MODE)
    set side  $::env(SIDE)
    set table $work_dir/ports_$mode.$side.txt

    # Names in braces may hold a dollar sign ($_DFF_P_), so braced words are
    # taken out before the search for variables.
    if {$side ne "project"} {
        set sdc $::env(CHECK_SDC)
        set channel [open $sdc]
        set number 0
        set unplain 0
        while {[gets $channel line] >= 0} {
            incr number
            if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
            regsub -all {\{[^{}]*\}} $line {} bare
            if {[regexp {^\s*(source|proc|if|set|foreach|namespace)\s} $bare]
                || [regexp {\$|::env|at_mean_arrival|port_bits} $bare]} {
                incr unplain
                if {$unplain <= 20} {
                    fail "$sdc:$number is no plain SDC: $line"
                }
            }
        }
        close $channel
        note "$unplain lines of $sdc are no plain SDC"
        if {$unplain} {
            finish
        }
    }

    read_kit_lefs
    read_libraries {slow}
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
    if {$side eq "project"} {
        set ::clock_tree_built 1
        set ::SIGNOFF_MODE $mode
        read_sdc $sdc_file
    } else {
        puts "views-check: reading $sdc"
        if {[catch {read_sdc $sdc} message]} {
            fail "read_sdc $sdc: $message"
        }
        puts "views-check: read $sdc"
    }
    report_worst_slack -max
    report_worst_slack -min
    lassign [write_port_table $table] clocks ports
    if {!$clocks || !$ports} {
        fail "$side constraints give $clocks clocks and $ports ports"
    }

    set timed 0
    dict for {key values} [read_table $table] {
        if {[finite [lindex $values end-1]]} {
            incr timed
        }
    }
    note "$mode $side: $timed ports with a finite setup slack"
    if {!$timed} {
        fail "no port is timed against a clock"
    }

    if {$side ne "project"} {
        set project [read_table $work_dir/ports_$mode.project.txt]
        set differ [compare_tables $project [read_table $table] 0.001]
        note "$mode: $differ of [dict size $project] lines differ from the project SDC"
        if {$differ} {
            fail "$sdc does not give the project SDC's constraints"
        }
    }
    finish
}

# ------------------------------------------------------------ timing model
# The block's Liberty model in a wrapper of the same ports, with the port
# constraints of the hand-off SDC (scripts/views_model.py writes both).
if {$view eq "liberty"} {
    set corner  $::env(CORNER)
    set library ${design}_$corner

    if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
        fail "read_liberty $::env(CHECK_LIB): $message"
        finish
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        fail "$::env(CHECK_LIB) holds no cell $library/$design"
        finish
    }
    set pins [get_lib_pins -quiet $library/$design/*]

    # The technology and the block's own abstract, as at the top.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_LEF)
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${design}_wrapper
    set arcs [llength [[lindex $cell 0] timing_arc_sets]]
    note "$library/$design: [llength $pins] pins and buses, $arcs arc sets"
    if {![llength $pins] || !$arcs} {
        fail "the model has [llength $pins] pins and $arcs arc sets"
    }
    puts "views-check: reading $::env(CHECK_SDC)"
    if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
        fail "read_sdc $::env(CHECK_SDC): $message"
    }
    puts "views-check: read $::env(CHECK_SDC)"
    report_checks -path_delay max -digits 2
    report_checks -path_delay min -digits 2
    report_worst_slack -max
    report_worst_slack -min

    set timed {input 0 output 0}
    foreach port [get_ports *] {
        if {[finite [get_property $port slack_max]]} {
            dict incr timed [get_property $port direction]
        }
    }
    note "ports with a finite setup slack: $timed"
    if {![dict get $timed input] || ![dict get $timed output]} {
        fail "the model times no input or no output against the clock"
    }
    finish
}

if {$view ni {lef sdc liberty}} {
    fail "unknown view '$view' (lef, sdc or liberty)"
    finish
}
