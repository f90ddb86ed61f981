# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, pins, grid and scan swap
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source $repo_dir/flow/scan.tcl

# ------------------------------------------------------------ design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------ outline
# The outline is the one frozen with the RTL of release 1.0: cells and macros
# at 63% utilization in a 3:2 die with a margin of ten rows round the core.
# It is kept as frozen, so a smaller netlist leaves the outline as it is and
# only the utilization falls; the stage reports it. A netlist that fills more
# than the 63% that fixed the outline (with the 0.5% tolerance of the freeze)
# needs a new outline and stops the stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.63
set margin      2.7

set core_width  362.07
set core_height 239.76

# macro rows (section below)
set row_tall       84.0
set least_channel  70.0
set waiter_channel 18.0
set pair_gap        4.0
set east_strip     20.0
set macro_halo      2.0

# FLOORPLAN_OUTLINE=derived sizes a new 3:2 core from this netlist instead,
# for a trial at another bank count (run r16): 63% utilization, or wider
# where a macro row with bank channels of the least width needs it. The
# release keeps the frozen outline.
set derived [expr {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) eq "derived"}]
if {$derived} {
    set core_height [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization / 1.5) / 0.27) * 0.27}]
    set banks {}
    set widths {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![regexp {bank\D*?(\d+)} [$inst getName] -> bank]} continue
        dict set banks $bank 1
        dict set widths [$master getName] [expr {double([$master getWidth]) / $dbu}]
    }
    set banks_in_row [expr {[dict size $banks] / 2}]
    set row_width [expr {$banks_in_row * (2 * [dict get $widths fakeram7_256x256] + $least_channel)
                         + $banks_in_row / 2 * (2 * [dict get $widths fakeram_256x128] + $waiter_channel)
                         + (3 * $banks_in_row / 2 - 1) * $pair_gap + $east_strip}]
    set core_height [expr {max($core_height, ceil($row_width / 1.5 / 0.27) * 0.27)}]
    set core_width  [expr {ceil(1.5 * $core_height / 0.054) * 0.054}]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set filled      [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.2f%% filled" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $filled}]]
if {$filled > $utilization + 0.005} {
    error "floorplan: the netlist fills [format %.2f [expr {100 * $filled}]]% of the frozen core, above the 63% that fixed it"
}
puts [format "utilization: %.2f%% of the %s core at the floorplan (the outline was fixed at 63%%)" \
          [expr {100 * $filled}] [expr {$derived ? "derived" : "frozen"}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------ macros by bank
# Each bank has two data macros, one tag macro and one waiter macro. The bank
# number is the first number after "bank" in the instance name, and the bank
# count is the number of banks found.
set data_macros   {}
set tag_macros    {}
set waiter_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {bank\D*?(\d+)} $name -> bank]} {
        error "floorplan: no bank number in macro $name"
    }
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { dict lappend data_macros $bank $name }
        fakeram7_64x256  { dict lappend tag_macros $bank $name }
        fakeram_256x128  { dict lappend waiter_macros $bank $name }
        default          { error "floorplan: unknown macro $name" }
    }
}

set bank_count [llength [lsort -unique [concat [dict keys $data_macros] [dict keys $tag_macros] \
                                               [dict keys $waiter_macros]]]]
if {$bank_count < 4 || $bank_count % 4} {
    error "floorplan: $bank_count banks; the rows take a multiple of four"
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    foreach {kind macros_per_bank} {data_macros 2 tag_macros 1 waiter_macros 1} {
        set found [expr {[dict exists [set $kind] $bank] ? [llength [dict get [set $kind] $bank]] : 0}]
        if {$found != $macros_per_bank} {
            error "floorplan: bank $bank has $found of $macros_per_bank $kind"
        }
    }
    dict set data_macros $bank [lsort -dictionary [dict get $data_macros $bank]]
}
puts "floorplan: $bank_count banks"

proc macro_width {name} {
    global block dbu
    expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}
}

proc macro_height {name} {
    global block dbu
    expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}
}

# A facing pair: the west macro is mirrored so that both pin edges face the
# channel between them. Each macro is centred on y_middle. Returns the x after
# the pair.
proc place_pair {west east channel x y_middle} {
    set west_y [expr {$y_middle - [macro_height $west] / 2}]
    set east_y [expr {$y_middle - [macro_height $east] / 2}]
    place_macro -macro_name $west -location [list $x $west_y] -orientation MY
    set x [expr {$x + [macro_width $west] + $channel}]
    place_macro -macro_name $east -location [list $x $east_y] -orientation R0
    expr {$x + [macro_width $east]}
}

proc pair_width {west east channel} {
    expr {[macro_width $west] + $channel + [macro_width $east]}
}

proc waiter {bank} { global waiter_macros; lindex [dict get $waiter_macros $bank] 0 }
proc tag {bank} { global tag_macros; lindex [dict get $tag_macros $bank] 0 }
proc data {bank half} { global data_macros; lindex [dict get $data_macros $bank] $half }

# ------------------------------------------------------------ macro rows
# Two east-west rows of 84 um along the north and south core edges hold the
# macros: the first half of the banks north, the rest south, in bank order
# from the west. Each bank's data macros face across its bank channel, where
# the bank's logic sits next to their pins, and each two banks of a row share
# a facing waiter pair between them. The tag macro stands in the middle of
# its bank channel at the row's upper edge, level with the data macros'
# address pins, its pins towards the bank's waiter macro. The tag compare
# lies below it, between the tag outputs and the data addresses.
#
# The centre band holds no macro. Above the macros only M6 runs east-west,
# so the band's M2 and M4 carry the buses between the banks and the ports;
# a tag macro there walled them off (global routing overflowed on M6).
#
# The rows start at the west core edge. A strip along the east edge stays
# free for the stash and wait ports next to their pins, and the bank
# channels take the rest of the width.
set row_banks [expr {$bank_count / 2}]

# Pairs of one row from the west as {west east channel bank}; a bank
# channel has the width -1 until it is known.
proc row_pairs {first} {
    global row_banks waiter_channel
    set pairs {}
    for {set bank $first} {$bank < $first + $row_banks} {incr bank 2} {
        set next [expr {$bank + 1}]
        lappend pairs [list [data $bank 0] [data $bank 1] -1 $bank]
        lappend pairs [list [waiter $bank] [waiter $next] $waiter_channel {}]
        lappend pairs [list [data $next 0] [data $next 1] -1 $next]
    }
    return $pairs
}

set fixed 0.0
set pairs [row_pairs 0]
foreach pair $pairs {
    lassign $pair west east channel
    set fixed [expr {$fixed + [pair_width $west $east [expr {max($channel, 0)}]]}]
}
set fixed [expr {$fixed + ([llength $pairs] - 1) * $pair_gap}]
set bank_channel [expr {floor(($core_width - $east_strip - $fixed) / $row_banks)}]
if {$bank_channel < $least_channel} {
    error "floorplan: bank channels of $bank_channel um in a core of $core_width um"
}
puts "floorplan: bank channels $bank_channel um"

# The north row sits 0.1 um below the core's top edge and the rows 0.1 um
# east of its west edge, so that place_macro's snap to the tracks keeps them
# inside.
set row_x   [expr {$margin + 0.1}]
set north_y [expr {$margin + $core_height - $row_tall / 2 - 0.1}]
set south_y [expr {$margin + $row_tall / 2}]
foreach {first y_middle} [list 0 $north_y $row_banks $south_y] {
    set x $row_x
    set waiter_east 1
    foreach pair [row_pairs $first] {
        lassign $pair west east channel bank
        if {$bank eq ""} {
            if {$first == 0} {
                set csr_west [expr {$x + [macro_width $west]}]
            }
            set x [expr {[place_pair $west $east $channel $x $y_middle] + $pair_gap}]
            set waiter_east [expr {!$waiter_east}]
            continue
        }
        set channel_x [expr {$x + [macro_width $west]}]
        set x [expr {[place_pair $west $east $bank_channel $x $y_middle] + $pair_gap}]

        set tag [tag $bank]
        set tag_x [expr {$channel_x + ($bank_channel - [macro_width $tag]) / 2}]
        set tag_y [expr {$y_middle + $row_tall / 2 - [macro_height $tag]}]
        place_macro -macro_name $tag -location [list $tag_x $tag_y] \
            -orientation [expr {$waiter_east ? "MY" : "R0"}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------ rows and taps
# A 2 um keep-out round every macro; rows there are cut.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------ power grid
source $repo_dir/flow/pdn.tcl

# ------------------------------------------------------------ pins
# In the frozen outline every signal pin stands exactly where release 1.1
# put it, read from flow/pin_positions.tsv, so that no release moves a pin by
# the pin placer's choice. Each interface sits on its own edge, in bit order:
# the GPU and test pins on the west edge in the band between the macro rows,
# the stash and wait pins on the east edge (wait to the north), the memory
# pins on the south edge and the register pins at the mouth of the channel
# between the north row's waiter macros. North and south pins cross the macro
# rows on M5 and M7. A derived outline places the pins by these rules instead.
proc port_names {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

proc place_pins_from_table {file} {
    global block dbu
    set placed {}
    set table [open $file]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            error "floorplan: unreadable pin row: $line"
        }
        lassign $fields name layer x_low y_low x_high y_high
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: pin table names $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -placed_status \
            -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
            -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]

        # A shape of an odd number of database units has no centre on the
        # grid, so the shape is set to the table's corners afterwards.
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set tech_layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $tech_layer {*}[lmap value [list $x_low $y_low $x_high $y_high] {
            expr {round($value * $dbu)}
        }]
        dict set placed $name 1
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "floorplan: port [$bterm getName] has no row in the pin table"
        }
    }
    puts "floorplan: [dict size $placed] pins from the pin table"
}

if {!$derived} {
    place_pins_from_table $repo_dir/flow/pin_positions.tsv
} else {
    set band_low   [expr {$margin + $row_tall + 1.0}]
    set band_high  [expr {$margin + $core_height - $row_tall - 1.0}]
    set test_high  [expr {$band_low + 10.0}]
    set east_low   [expr {$margin + 4.0}]
    set east_high  [expr {$die_height - $margin - 4.0}]
    set stash_high [expr {$east_low + 0.68 * ($east_high - $east_low)}]
    set middle     [expr {$die_width / 2}]

    set_io_pin_constraint -group -order -region left:$band_low-$test_high \
        -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
    set_io_pin_constraint -group -order -region left:[expr {$test_high + 1.0}]-$band_high \
        -pin_names [port_names gpu_*]
    set_io_pin_constraint -group -order -region right:$east_low-$stash_high \
        -pin_names [port_names stash_*]
    set_io_pin_constraint -group -order -region right:[expr {$stash_high + 1.0}]-$east_high \
        -pin_names [port_names wait_*]
    set_io_pin_constraint -group -order -region bottom:[expr {$middle}]-[expr {$die_width - 8.0}] \
        -pin_names [port_names mem_*]
    # The register port's pins stand at the mouth of the channel between the
    # north row's waiter macros, so that its port buffers and the gates of its
    # ready outputs can sit next to them. Over a data macro they had to stand
    # 25 um aside, and the ready paths missed setup.
    set_io_pin_constraint -group -order \
        -region top:[expr {$csr_west + $macro_halo + 0.5}]-[expr {$csr_west + $waiter_channel - $macro_halo - 0.5}] \
        -pin_names [port_names csr_*]
    set_io_pin_constraint -group -order -region bottom:[expr {$margin}]-[expr {$margin + 6.0}] \
        -pin_names [port_names {clk rst_n reg_clk_phase}]
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0
}

save_stage floorplan 2_1_floorplan
write_def $flow_dir/floorplan/2_1_floorplan.def

# ------------------------------------------------------------ scan flops
scan_swap
global_connect

save_stage floorplan 2_floorplan
report_design_area
