# ----------------------------------------------------------------------------
# image.tcl  Picture of a layout from its DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply nets hide the cells, and cells under two pixels are not drawn, so
# the cells show as a density map on 4 um bins beside the macro outlines.
# Routed layouts show their wiring on M5 to M7 on top of it.
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
                  -display_option {{Heat Maps/Placement Density} true}]
if {[info exists ::env(ROUTED)]} {
    foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
        lappend options -display_option [list Layers/$layer false]
    }
} else {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
