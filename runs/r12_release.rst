=================================
Run r12: release run, release 1.0
=================================

Run r12 is the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 5cf6272 with an empty
build folder. It builds the RTL of commit 1b6b6ca through synthesis, the flow
of commit a5651d3 (the frozen outline and 50 um sink clusters) and the GDS
merge, runs the own checks and the views, and then the whole sign-off in
modes ``func`` and ``shift``. The commits after a5651d3 change records and
documents only. The run took 8,347 s (139 minutes); the flow to the final
database took 6 minutes of it, and the sign-off command 5,790 s.

1. Layout
=========

The final DEF equals that of run r11 byte for byte (SHA-256 79f6de11...32753
for both), so the layout, the clock tree and the routing of r11 stand as the
release layout. Global routing leaves 11,585 tracks over the capacity less
the flow's 25% adjustment on 10,596 gcell edges, all with free tracks, and
detailed routing ends with 0 violations. The picture ``layout.png`` is this
run's routed layout, scaled to 720 pixels wide.

2. Sign-off
===========

The sign-off command (signoff 1.6d) ended with::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    36 of 36; setup +18.8 ps func SS (``csr_wvalid`` to
                       ``csr_awready``), +56.8 ps TT, +76.5 ps FF; register to
                       register +24.2 ps SS; hold +23.5 ps SS, +10.7 ps TT,
                       +4.9 ps FF in func and shift; shift setup +873.0 ps
electrical     pass    13 of 13; worst slew 253.5 ps of 320, worst load 11.61 fF
                       of 23.04; every port buffered
clocks         pass    13 of 13; port skew 16.1 ps (``clk``) and 11.0 ps
                       (``reg_clk``) at SS, clock slew 31.2 ps at TT
ir             pass    1.23% (8.59 mV) VDD, 1.21% (8.49 mV) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    173.6 mW at TT in ``test=workload``, 87.5 mW of it in
                       the macros (estimate), clock 34.8 mW, leakage 2.7 mW
routing        pass    6 of 6; 2,589,575 um of wire on M2 to M7, 0 router
                       violations
drc            pass    0 violations on 185 of the die's 925 windows; 142,832
                       markers in 14 rules that stock blocks break too, not
                       judged
coverage       pass    lines 99.35%, branches 98.82%
mutants        pass    30 of 30, and 19 of 20 control mutants; survivor 102, the
                       bank's response-valid reset stuck at 1 (run r09)
bench          pass    15 of 15; 1000 atomics and 1000 stashes per 1000
                       cycles, atomic latency 8, stash latency 13
goals          pass    5 of 5; die 90,089 um2 against at most 90,089 um2
others         pass    lock, size, structure, design, placement, equiv, grid,
                       crossings, lvs, parasitics, rtl, corners, macros,
                       gatesim, exceptions, constrained, sdc
=============  ======  ===========================================================

``runs/signoff.csv`` now holds this run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff`` and passed.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 369.6 ps SS, 262.5 ps FF; through the
                                    divider 357.9 / 248.5 ps; skew 47.8 / 41.0 ps;
                                    SRAM lead 12.9 / 1.1 ps; SLVT 14.93%; hold
                                    buffers 5.01%; the same in modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains, 5,242 shift cycles
``make equiv``              pass    5,031 and 95,059 points, 0 differences
``make model``              pass    messages 6,014,916 states 57 s, pipeline
                                    3,508,946 states 240 s, one way 666,112 states
                                    46 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    32 of 32 attempts drain
``make views``              pass    every view read back; 2,059 signal pins, 0
                                    mismatches between netlist ports and LEF pins;
                                    0 of 2,061 (func) and 2,060 (shift) lines of the
                                    hand-off SDC differ from the project SDC
==========================  ======  ================================================

Three targets ran on the same clone and build after the run.
``make clock-report`` and ``make pin-table``, which give the integration
notes their tables, gave files equal byte for byte to those of run r11.
``make -C model bugs`` took 270 s, and each of its 8 listed variants failed
with a counterexample, ``BUG_REPLAY_KEEPS_PLACE`` among them.

4. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The DRC deck ran
on 185 of the die's 925 windows, the sign-off command's draw. The floorplan
check (``make floorplan-check``) is not part of ``make signoff``; it runs
in CI. The global-route overflow
against the adjusted capacity stays open (section 1). The macro count
stays at 16 for four banks (run r01).
