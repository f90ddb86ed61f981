# ----------------------------------------------------------------------------
# corner_slack.tcl  Worst setup and hold of one corner, alone
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded the flow's sessions choose it on mixed arrivals,
# and the AXI ready paths then read up to 24 ps worse than the sign-off
# command reads them (run r08). This session loads one corner, as sign-off
# does, and writes that corner's worst setup and hold in ps.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set repo_dir [file normalize [file dirname [info script]]/..]
set macros   {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}
set corner   $::env(CORNER)

foreach name {FINAL_DEF FINAL_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL corner_slack: $name $::env($name) is missing"
        exit 1
    }
}

# ------------------------------------------------------------ libraries
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    dict for {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------ layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/guadiana_esu.sdc
read_spef $::env(FINAL_SPEF)

# ------------------------------------------------------------ slack
set out [open $::env(SLACK_OUT) a]
foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_cmd $min_max]
    puts $out [format "%-6s %-5s %10.2f" $check $corner [expr {$slack * 1e12}]]
    puts [format "corner_slack: %s %s %.2f ps" $check $corner [expr {$slack * 1e12}]]
}
close $out
