# ----------------------------------------------------------------------------
# floorplan_fault.tcl  Altered copy of a placed DEF for the check's self-test
# ----------------------------------------------------------------------------

# FAULT is rotated_macro (one data macro turned R180), moved_pin (one GPU
# pin moved to the east edge) or shifted_pin (one stash pin moved along its
# edge).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

switch $::env(FAULT) {
    rotated_macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
                set box [$inst getBBox]
                set x [$box xMin]
                set y [$box yMin]
                $inst setPlacementStatus PLACED
                $inst setOrient R180
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                puts "rotated [$inst getName]"
                break
            }
        }
    }
    moved_pin {
        set die [$block getDieArea]
        set pin [lindex [[$block findBTerm gpu_awvalid] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set low [$box yMin]
        set high [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
        puts "moved gpu_awvalid to the east edge"
    }
    shifted_pin {
        set pin [lindex [[$block findBTerm stash_valid] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [expr {[$box yMin] + 144}] [$box xMax] [expr {[$box yMax] + 144}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer {*}$shape
        puts "moved stash_valid 0.144 um north along the east edge"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_def $::env(OUT_DEF)
