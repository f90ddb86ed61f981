=================================
Run r19: release run, release 1.2
=================================

Run r19 is the release run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 29430d2 with an empty
build folder. It builds the RTL frozen at commit 0600c5f (the rebuilt bank
of run r17 and the wake-queue change of run r18) through the flow with the
routed repair of run r18, one corner a pass, then the GDS merge, the own
checks, the views and the whole sign-off in modes ``func`` and ``shift``.
The run took 101 minutes.

1. Layout
=========

The outline and every pin are those of release 1.1. The netlist fills
58.58% of the core at the floorplan, against 60.22%. Global routing leaves
8,470 tracks over the capacity less the flow's 25% adjustment on 8,327
gcell edges after the route stage's repair, all with free tracks, against
9,517 in run r15, and detailed routing and the routed repair end with 0
violations. The final DEF has SHA-256 1c574217f5c158f1..., the same as
the one of CI on commit 7705d1d and of the last trial of run r18. The
picture ``layout.png`` is this run's routed layout, scaled to 720 pixels
wide.

2. Sign-off
===========

The sign-off command (signoff 1.6d) ended with::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    36 of 36; setup +22.0 ps func SS (``csr_arvalid`` to
                       ``csr_awready``), +58.8 ps TT, +79.1 ps FF; to a
                       register +23.9 ps SS (bank 3's data macro to its write
                       buffer); hold +25.5 ps SS, +13.9 ps TT, +7.5 ps FF in
                       func and shift (bank 2's ``miss_op`` to its tag macro's
                       write data); shift setup +873.0 ps
electrical     pass    13 of 13; worst slew 309.1 ps of 320, worst load 13.01 fF
                       of 23.04; every port buffered
clocks         pass    13 of 13; port skew 15.8 ps (``clk``) and 13.6 ps
                       (``reg_clk``) at SS in func, 16.1 ps in shift; clock slew
                       27.2 ps at TT
ir             pass    1.09% (7.65 mV) VDD, 1.20% (8.39 mV) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    161.1 mW at TT in ``test=workload``, 86.9 mW of it in
                       the macros (estimate), clock 29.8 mW, leakage 2.8 mW
routing        pass    6 of 6; 2,404,743 um of wire on M2 to M7, 0 router
                       violations
drc            pass    0 violations on 185 of the die's 925 windows; 140,397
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
final layout 173,834 cells with 25,128.7 um2 of cell area. ``runs/signoff.csv``
now holds this run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff`` and passed.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 376.9 ps SS, 259.9 ps FF; through the
                                    divider 356.7 / 241.7 ps; skew 46.6 / 35.3 ps;
                                    SRAM lead 11.0 / 7.1 ps; SLVT 19.68%; hold
                                    buffers 5.96%; utilization 58.58%; the same in
                                    modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,125 or 2,126 flops, 4,636 shift
                                    cycles
``make equiv``              pass    5,031 and 83,776 points, 0 differences
``make model``              pass    messages 11,043,748 states 104 s, pipeline
                                    2,979,743 states 156 s, one way 542,976 states
                                    34 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    the wake-place case drains
``make views``              pass    every view read back; 2,059 signal pins, 0
                                    mismatches between netlist ports and LEF pins;
                                    0 of 2,061 (func) and 2,060 (shift) lines of the
                                    hand-off SDC differ from the project SDC
==========================  ======  ================================================

``make clock-report``, ``make pin-table`` and ``make scan-check`` ran on the
working build of run r18, whose final DEF equals this run's byte for byte,
and give the integration notes their tables. The pin table equals the one
of run r15.

4. Against release 1.1
======================

Setup at the slow corner has 22.0 ps against 18.1 ps. Hold at the fast
corner has 7.5 ps against 7.9 ps, on an SRAM input whose timing rests on a
typical-only view, and insertion 376.9 ps against 371.8 ps, which leaves
3.1 ps of the 380 ps limit against 8.2 ps. Power at the workload fell from
170.7 to 161.1 mW, and the cell area of the final layout from 26,267.7 to
25,128.7 um2.

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The DRC deck ran
on 185 of the die's 925 windows, the sign-off command's draw. The floorplan
check and the size report are not part of ``make signoff``; they passed in
CI on commit 7705d1d. ``make -C model bugs`` was not rerun on this clone.
The macro count of 16 for four banks, the global-route overflow against the
adjusted capacity and the insertion margin stay open (run r18).
