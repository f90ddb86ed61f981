=================================
Run r15: release run, release 1.1
=================================

Run r15 is the release run of release 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 5586402 with an empty
build folder. It builds the RTL frozen at commit ed859c6 (one eviction
buffer for all banks) with the synthesis script that allows the ``xp``
cells, through the flow with the clock gates at the centre of their
registers, the routed repair in both modes and the port nets kept out of
every repair, then the GDS merge, the own checks, the views and the whole
sign-off in modes ``func`` and ``shift``. The run took 108 minutes.

1. Layout
=========

The outline is that of release 1.0 (367.47 x 245.16 um), and the netlist
fills 60.22% of the core at the floorplan, against 63.03%. Global routing
leaves 9,517 tracks over the capacity less the flow's 25% adjustment on
9,242 gcell edges, all with free tracks, against 11,585 in run r12, and
detailed routing and the routed repair end with 0 violations. The final DEF
has SHA-256 66db19d675245de5... The picture ``layout.png`` is this run's
routed layout, scaled to 720 pixels wide.

2. Sign-off
===========

The sign-off command (signoff 1.6d) ended with::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    36 of 36; setup +18.1 ps func SS (``gpu_arvalid`` to
                       ``gpu_wready``), +55.3 ps TT, +73.7 ps FF; input to
                       register +20.5 ps SS; hold +26.8 ps SS, +14.3 ps TT,
                       +7.9 ps FF in func and shift; shift setup +838.1 ps
electrical     pass    13 of 13; worst slew 303.2 ps of 320, worst load 12.08 fF
                       of 23.04; every port buffered
clocks         pass    13 of 13; port skew 15.8 ps (``clk``) and 17.0 ps
                       (``reg_clk``) at SS, clock slew 27.9 ps at TT
ir             pass    0.98% (6.89 mV) VDD, 1.04% (7.27 mV) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    170.7 mW at TT in ``test=workload``, 87.4 mW of it in
                       the macros (estimate), clock 34.8 mW, leakage 2.7 mW
routing        pass    6 of 6; 2,385,587 um of wire on M2 to M7, 0 router
                       violations
drc            pass    0 violations on 185 of the die's 925 windows; 143,495
                       markers in 14 rules that stock blocks break too, not
                       judged
coverage       pass    lines 99.35%, branches 98.83%
mutants        pass    30 of 30, and 19 of 20 control mutants; survivor 102, the
                       bank's response-valid reset stuck at 1, as in release 1.0
                       (run r09)
bench          pass    15 of 15; 1000 atomics and 1000 stashes per 1000
                       cycles, atomic latency 8, stash latency 13
goals          pass    5 of 5; die 90,089 um2 against at most 90,089 um2
others         pass    lock, size, structure, design, placement, equiv, grid,
                       crossings, lvs, parasitics, rtl, corners, macros,
                       gatesim, exceptions, constrained, sdc
=============  ======  ===========================================================

The synthesized netlist has 115,903 cells and 37,373 registers, and the
final layout 26,267.7 um2 of cells. ``runs/signoff.csv`` now holds this
run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff`` and passed.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 371.8 ps SS, 263.9 ps FF; through the
                                    divider 356.4 / 249.1 ps; skew 42.5 / 35.2 ps;
                                    SRAM lead 9.7 / 3.7 ps; SLVT 13.34%; hold
                                    buffers 5.71%; utilization 60.22%; the same in
                                    modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,335 or 2,336 flops, 5,056 shift
                                    cycles
``make equiv``              pass    5,031 and 91,512 points, 0 differences
``make model``              pass    messages 11,705,460 states 116 s, pipeline
                                    3,508,946 states 206 s, one way 666,112 states
                                    42 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    32 of 32 attempts drain
``make views``              pass    every view read back; 2,059 signal pins, 0
                                    mismatches between netlist ports and LEF pins;
                                    0 of 2,061 (func) and 2,060 (shift) lines of the
                                    hand-off SDC differ from the project SDC
==========================  ======  ================================================

``make clock-report`` and ``make pin-table`` ran on the same clone and build
after the run and give the integration notes their tables. The pin table
has the pins of release 1.0 on the same edges and layers, in the same order
and shapes; four groups lie shifted along their edges by 0.7 to 14.5 um
(Guadiana-ESU Integration Notes, section 4).

4. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The DRC deck ran
on 185 of the die's 925 windows, the sign-off command's draw. The floorplan
check (``make floorplan-check``) and the size report are not part of ``make
signoff``; they run in CI. ``make -C model bugs`` was not rerun on this
clone; on the same models in run r13 each of its 8 variants failed. The
global-route overflow against the adjusted capacity stays open (section 1),
and so does the macro count of 16 for four banks (run r13).
