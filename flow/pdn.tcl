# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the cell rails to the SoC grid
# ----------------------------------------------------------------------------

# ------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------ block grid
# Rails on M1 and M2, M5 and M6 over the cells, an M7 mesh, and M8/M9 where
# the SoC grid lands on the block's pins.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 4.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the cut spacing of the rule deck.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------ macro grid
# The SRAM supply pins are horizontal M4 bars; M5 straps over each macro
# reach them and join the block's M6. The grid's halo stays inside the rows'
# 2 um keep-out, so that the rails next to a macro keep their straps.
define_pdn_grid -name sram -macro -cells $macros -orient {R0 MY} \
    -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
