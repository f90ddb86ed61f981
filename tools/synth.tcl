# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script for the flat block
# ----------------------------------------------------------------------------

# Words: output folder, then the RTL files (package first).
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

set_thread_count 8

# ------------------------------------------------------------ libraries
# LVT is read first: it sets the units and gives the flops and clock gates.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------ cells
# The small xp cells are allowed: the scan flops drive QN alone, and the
# inverting xp cells (OAI22xp33, AOI22xp33 and the like) take the complement
# where a register is read, which halved the inverters behind registers and
# took 8.9% off the cell area, with the layout routed clean (run r13). The
# layout's own repair still bars them. The x1p cells stay barred as in the
# platform. Flops are LVT DFFHQN only, because the layout swaps them for SDFH
# scan flops; DFFHQx4 has no scan twin. RVT and SLVT flops stay out, so that
# no register that drives an SRAM input is SLVT.
set_dont_use {
    *x1p*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL
}

# SLVT cells count as larger by their leakage, to keep them near a third of
# the cells.
set_layout_estimate -figures {leak_price 0.25}

# ------------------------------------------------------------ design
# SYNTH_PARAMETERS, where set, overrides parameters of the top, as in
# NUM_BANKS=8 for the size report at eight banks; the flow leaves it unset.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $assignment
    }
}
read_rtl -top guadiana_esu {*}$parameters $rtl_files

# Registers keep their names and polarity for the sign-off RTL check and the
# equivalence proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# ------------------------------------------------------------ constraints
read_sdc -read_dir /opt/signoff constraints/guadiana_esu.sdc

# ------------------------------------------------------------ build
synthesize

# ------------------------------------------------------------ results
report_results              > $out_dir/results.rpt
report_cell_usage -flat     > $out_dir/cells.rpt
report_estimate             > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/guadiana_esu.v
