=====================================
Run r21: release run, release 1.2.1
=====================================

Run r21 is the release run of release 1.2.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 9300abb with an empty
build folder. It builds the RTL frozen for release 1.2 at commit 0600c5f
through the flow of run r20 (clock-gate copies, the SRAM buffer choice, far
port buffers moved after the tree, and the hold passes that pad only missed
ends), then the GDS merge, the own checks, the views and the whole sign-off
in modes ``func`` and ``shift``. The run took 109 minutes.

1. Layout
=========

The outline and every pin are those of release 1.1, and the pin table of
``make pin-table`` equals the one of run r19. The synthesized netlist is
byte for byte that of run r19, and the netlist fills 58.58% of the core at
the floorplan. The clock tree stage split 130 clock gates into 143 copies.
Global routing leaves 7,076 tracks over the capacity less the flow's 25%
adjustment on 5,277 gcell edges after the route stage's repair, all with
free tracks, against 8,470 in run r19, and detailed routing and the routed
repair end with 0 violations. The final DEF has SHA-256 c2935675660d9d20...,
the same as trial H of run r20 and CI on commit 4d99bc5. The picture
``layout.png`` is this run's routed layout, scaled to 720 pixels wide with
ImageMagick's ``convert -resize 720x``.

2. Sign-off
===========

The sign-off command (signoff 1.6d) ended with::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    36 of 36; setup +20.8 ps func SS (``csr_wvalid`` to
                       ``csr_arready``), +56.1 ps TT, +75.1 ps FF; to a
                       register +28.9 ps SS (bank 2's data macro to its write
                       buffer); hold +27.2 ps SS, +14.6 ps TT, +7.6 ps FF in
                       func and +7.5 ps FF in shift (``mem_rdata[11]`` to its
                       read data register); input to output hold +11.1 ps FF;
                       shift setup +863.7 ps
electrical     pass    13 of 13; worst slew 269.5 ps of 320, worst load 13.72 fF
                       of 23.04; every port buffered
clocks         pass    13 of 13; port skew 21.3 ps (``clk``) and 15.7 ps
                       (``reg_clk``) at SS in func, 21.2 ps in shift; clock
                       slew 33.0 ps at TT
ir             pass    1.50% (10.5 mV) VDD, 1.34% (9.4 mV) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    162.0 mW at TT in ``test=workload``, 86.9 mW of it in
                       the macros (estimate), clock 30.9 mW, leakage 2.8 mW
routing        pass    6 of 6; 2,403,067 um of wire on M2 to M7, 0 router
                       violations
drc            pass    0 violations on 185 of the die's 925 windows; 139,905
                       markers in 15 rules that stock blocks break too, not
                       judged
coverage       pass    lines 99.43%, branches 99.01%
mutants        pass    30 of 30, and 18 of 20 control mutants; survivors 96 and
                       103, as in run r17
bench          pass    15 of 15; 1000 atomics and 1000 stashes per 1000
                       cycles, atomic latency 8, stash latency 13
goals          pass    5 of 5; die 90,089 um2 against at most 90,089 um2
others         pass    lock, size, structure, design, placement, equiv, grid,
                       crossings, lvs, parasitics, rtl, corners, macros,
                       gatesim, exceptions, constrained, sdc
=============  ======  ===========================================================

The synthesized netlist has 109,362 cells and 34,009 registers, and the
final layout 172,807 placed cells with 25,066.5 um2 of cell area.
``runs/signoff.csv`` now holds this run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff`` and passed.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 370.7 ps SS, 254.5 ps FF; through the
                                    divider 360.2 / 247.4 ps; skew 44.3 / 35.2 ps;
                                    SRAM lead 16.1 / 12.1 ps; SLVT 19.02%; hold
                                    buffers 6.22%; utilization 58.58%; the same in
                                    modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,125 or 2,126 flops, 4,636 shift
                                    cycles
``make equiv``              pass    5,031 and 83,776 points, 0 differences, 37,591
                                    registers paired across the gate copies
``make model``              pass    messages 11,043,748 states 107 s, pipeline
                                    2,979,743 states 164 s, one way 542,976 states
                                    34 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    the wake-place case drains
``make views``              pass    every view read back; 2,059 signal pins, 0
                                    mismatches between netlist ports and LEF pins;
                                    0 of 2,061 (func) and 2,060 (shift) lines of
                                    the hand-off SDC differ from the project SDC
==========================  ======  ================================================

``make clock-report`` and ``make pin-table`` ran on this run's build after it
ended, and give the integration notes their tables. The clock report reads
``build/flow`` unless ``FINAL_NETLIST`` and ``FINAL_SPEF`` name other files,
whatever ``FLOW_DIR`` says, so both were set to this run's; a first call
without them read an older layout and was discarded.

4. Against releases 1.2 and 1.1
===============================

=====================  ============  ============  ============
Figure                 1.1 (r15)     1.2 (r19)     1.2.1 (r21)
=====================  ============  ============  ============
Setup at SS            +18.1 ps      +22.0 ps      +20.8 ps
Hold at FF             +7.9 ps       +7.5 ps       +7.5 ps
Insertion at SS        371.8 ps      376.9 ps      370.7 ps
Skew at SS             42.5 ps       46.6 ps       44.3 ps
Overflow (adjusted)    9,517         8,470         7,076
Power at the workload  170.7 mW      161.1 mW      162.0 mW
=====================  ============  ============  ============

Setup and insertion now hold release 1.1's margins: 2.7 ps more setup and
9.3 ps of the 380 ps insertion limit against 8.2 ps. Hold at the fast corner
stays 0.4 ps under release 1.1's, now on the memory port's read data (run
r20, section 5); the SRAM write data path of run r19 has 9.9 ps or more.
Setup fell by 1.2 ps against release 1.2, on the register port's ready path.
Power rose by 0.9 mW, 1.1 mW of it in the clock tree with its gate copies.

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The DRC deck ran
on 185 of the die's 925 windows, the sign-off command's draw. The floorplan
check and the size report are not part of ``make signoff``; they passed in
CI on commit 4d99bc5, whose final DEF equals this run's. ``make -C model
bugs`` was not rerun on this clone. The macro count of 16 for four banks,
the global-route overflow against the adjusted capacity and the hold margin
stay open.
