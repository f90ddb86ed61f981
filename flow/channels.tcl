# ----------------------------------------------------------------------------
# channels.tcl  Cell density in the channels between macros
# ----------------------------------------------------------------------------

# Regions: the gaps between neighbouring macros of each row, the strips above
# and below macros shorter than their row, and the horizontal channels
# between the rows. Each cell counts in the region that holds its centre.
proc report_channels {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_lx [expr {[$core xMin] / double($dbu)}]
    set core_ux [expr {[$core xMax] / double($dbu)}]
    set core_ly [expr {[$core yMin] / double($dbu)}]
    set core_uy [expr {[$core yMax] / double($dbu)}]

    # macro boxes, grouped into rows by their centre line
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set lx [expr {[$box xMin] / double($dbu)}]
        set ux [expr {[$box xMax] / double($dbu)}]
        set ly [expr {[$box yMin] / double($dbu)}]
        set uy [expr {[$box yMax] / double($dbu)}]
        set centre [expr {round(($ly + $uy) / 2.0)}]
        dict lappend rows $centre [list $lx $ux $ly $uy [$inst getName]]
    }

    set regions {}
    set row_spans {}
    foreach centre [lsort -integer [dict keys $rows]] {
        set boxes [lsort -real -index 0 [dict get $rows $centre]]
        set row_ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
        set row_uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend row_spans [list $row_ly $row_uy]
        set x $core_lx
        foreach box $boxes {
            lassign $box lx ux ly uy name
            if {$lx - $x > 1.0} {
                lappend regions [list "row $centre gap" $x $lx $row_ly $row_uy]
            }
            if {$ly - $row_ly > 1.0} {
                lappend regions [list "row $centre strip below $name" $lx $ux $row_ly $ly]
            }
            if {$row_uy - $uy > 1.0} {
                lappend regions [list "row $centre strip above $name" $lx $ux $uy $row_uy]
            }
            set x $ux
        }
        if {$core_ux - $x > 1.0} {
            lappend regions [list "row $centre gap" $x $core_ux $row_ly $row_uy]
        }
    }
    set y $core_ly
    foreach span [lsort -real -index 0 $row_spans] {
        lassign $span ly uy
        if {$ly - $y > 1.0} {
            lappend regions [list "horizontal channel" $core_lx $core_ux $y $ly]
        }
        set y $uy
    }
    if {$core_uy - $y > 1.0} {
        lappend regions [list "horizontal channel" $core_lx $core_ux $y $core_uy]
    }

    # cell area per region
    set areas [lrepeat [llength $regions] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set index 0
        foreach region $regions {
            lassign $region label lx ux ly uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                lset areas $index [expr {[lindex $areas $index] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
                break
            }
            incr index
        }
    }

    set out [open $file w]
    puts $out [format "%-60s %8s %8s %8s %8s %10s %10s %6s" region x_low x_high y_low y_high area_um2 cells_um2 pct]
    foreach region $regions cells $areas {
        lassign $region label lx ux ly uy
        set area [expr {($ux - $lx) * ($uy - $ly)}]
        puts $out [format "%-60s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %6.1f" \
                       $label $lx $ux $ly $uy $area $cells [expr {100.0 * $cells / $area}]]
    }
    close $out
}
