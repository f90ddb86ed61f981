# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed layout from its DEF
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

# Supply nets hide the cells, and cells under two pixels are not drawn.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
