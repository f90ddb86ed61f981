# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the block
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(VIEWS_THREADS)

set view      $::env(VIEW)
set views_dir [file normalize $::env(VIEWS_DIR)]
set work_dir  [file normalize $::env(VIEWS_WORK)]
set final_dir $flow_dir/final
set rules     $platform/rcx_patterns.rules
file mkdir $views_dir $work_dir

# The flow times slow and fast only. The typical model reads the TT tables.
dict set corner_tags typical TT

# Each view is written beside its place and renamed once complete, so that
# a session that stops leaves no file that make takes as built.
proc part {file} {
    return $file.part
}
proc publish {args} {
    foreach file $args {
        file rename -force [part $file] $file
        puts "views: wrote $file"
    }
}

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

if {$view ni {layout model sdc}} {
    fail "unknown view '$view' (layout, model or sdc)"
}

# ------------------------------------------------------------ abstract, netlist, parasitics
if {$view eq "layout"} {
    read_libraries {slow}
    read_db $final_dir/6_final.odb
    set block [ord::get_db_block]

    # The supply pins of the database are the M9 straps alone. The M8 straps
    # are added as pin shapes of VDD and VSS, so that the top can join the
    # grid on either layer. The database is not saved.
    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        if {$bterm eq "NULL"} {
            fail "the database has no $supply pin"
        }
        set bpin [odb::dbBPin_create $bterm]
        set added 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"
                    || [$box getWireShapeType] ne "STRIPE"} continue
                odb::dbBox_create $bpin [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr added
            }
        }
        $bpin setPlacementStatus FIRM
        puts "views: $supply gets $added M8 straps as pin shapes"
        if {!$added} {
            fail "no M8 strap of $supply found"
        }
    }

    # Every routing layer in use is closed over the die, then the obstructions
    # are kept on M1 to M7 only. The implant layers need none at the top, and
    # M8 and M9 carry only the grid, which stands in the pins.
    set abstract $work_dir/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set kept_layers {M1 M2 M3 M4 M5 M6 M7}
    set source [open $abstract]
    set target [open [part $views_dir/$design.lef] w]
    set in_obstruction 0
    set keep 1
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $kept_layers}]
        }
        if {$keep && ![string match "# generated-by*" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target

    write_verilog [part $views_dir/$design.v]

    # The platform's rules hold a single model, so one SPEF serves every
    # corner. A second model in the rules stops the run until a SPEF is
    # written for each.
    set channel [open $rules]
    set models [regexp -all -line {^DensityModel\s} [read $channel]]
    close $channel
    if {$models != 1} {
        fail "$rules holds $models models, write one SPEF a model"
    }
    define_process_corner -ext_model_index 0 $design
    extract_parasitics -for_timing -ext_model_file $rules
    write_spef [part $views_dir/$design.spef]
    puts "views: extraction rules hold one model, one SPEF for slow, typical and fast"

    publish $views_dir/$design.lef $views_dir/$design.v $views_dir/$design.spef
}

# ------------------------------------------------------------ timing model
# One corner a session, because with several loaded the fast model took the
# slow clock-to-output. The SDC comes without set_driving_cell, since the
# model would add the clock port's driver into every arc.
if {$view eq "model"} {
    set corner $::env(CORNER)
    read_libraries [list $corner]
    read_db $final_dir/6_final.odb
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_sdc $work_dir/$design.nodrive.sdc
    extract_parasitics -for_timing -ext_model_file $rules
    report_worst_slack -max
    report_worst_slack -min

    set model $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design [part $model]
    publish $model
}

# ------------------------------------------------------------ constraints
# The project SDC is resolved in the timer, on the hand-off netlist and SPEF
# with the built tree, and written back as plain commands. It is not
# resolved in the layout tool, whose reference register in shift mode sits
# behind a clock gate with SE held at 1. The timer passes no edge there and
# would drop every port budget. Only the slow corner is loaded, because the
# timer mixes the corners' latencies of the generated clock in a session
# with several.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_libraries {slow}
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $views_dir/$design.spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $sdc_file
    report_worst_slack -max
    report_worst_slack -min

    set written $work_dir/$design.$mode.written.sdc
    write_sdc -no_timestamp -digits 6 $written

    set def_sum  [lindex [exec sha256sum $final_dir/$design.def] 0]
    set commit   [exec git -C $repo_dir rev-parse --short HEAD]
    set changed  [exec git -C $repo_dir status --porcelain --untracked-files=no]
    set work_tree [expr {$changed eq "" ? "clean" : "with uncommitted changes"}]
    set rule [string repeat - 76]

    set sdc [part $views_dir/$design.$mode.sdc]
    set target [open $sdc w]
    puts $target "# $rule"
    puts $target "# $design.$mode.sdc  Hand-off constraints, $mode mode"
    puts $target "# $rule"
    puts $target "#"
    puts $target "# Generated by flow/views.tcl from constraints/$design.sdc. Do not edit."
    puts $target [format "# %-14s %s" "layout DEF" "$def_sum (SHA-256 of final/$design.def)"]
    puts $target [format "# %-14s %s" "flow commit" "$commit, work tree $work_tree"]
    puts $target [format "# %-14s %s" "mode" $mode]
    puts $target [format "# %-14s %s" "units" "ps, fF"]
    puts $target [format "# %-14s %s" "resolved at" "slow corner, propagated clock tree, final SPEF"]
    puts $target "#"
    puts $target "# Port budgets count from the clock arrival at the reference register pin"
    puts $target "# named in each line, which the project SDC chose nearest the mean arrival."
    puts $target ""
    set source [open $written]
    while {[gets $source line] >= 0} {
        puts $target $line
    }
    close $source
    close $target
    publish $views_dir/$design.$mode.sdc
}
