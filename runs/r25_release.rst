=====================================
Run r25: release run, release 1.2.3
=====================================

Run r25 is the release run of release 1.2.3: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit a39379c with an empty
build folder. It builds the RTL of release 1.2.3 (the bank arbiter and
memory port repairs of run r24) through the flow of release 1.2.2 with the
eco stage's clock pass and SRAM input hold round, then the GDS merge, the
own checks, the views and the whole sign-off in modes ``func`` and
``shift``. The run took 185 minutes, beside a CI run for part of it.

1. Layout
=========

The outline and every pin are those of release 1.1: the pin table of
``make pin-table`` equals the one in the integration notes but for its
trailing blank line. The netlist fills 58.55% of the core at the floorplan.
Global routing left 10,612 tracks over the capacity less the flow's 25%
adjustment after the route stage's repair, as in run r24, and detailed
routing and the routed repair end with 0 violations. The clock pass
resized 13 buffers, undid its second round and gave 24 early branches RVT
or LVT cells, leaving arrivals of 322.4 to 364.2 ps in the layout tool's
reading, as on layout C of run r24. The picture ``layout.png`` is this
run's routed layout, scaled to 720 pixels wide with ImageMagick's
``convert -resize 720x``.

2. Sign-off
===========

The sign-off command (signoff 1.6d) ended with::

    SIGNOFF PASS guadiana_esu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where no copy of the locked files lay beside it, so the
command's lock check found nothing to compare and counted as not
applicable. The same command, ``signoff run --only lock``, run afterwards
on the same clone with the locked files in reach, gave ``PASS lock 3 of 3
items passed``. The figures below are as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    36 of 36; setup +20.9 ps func SS (``csr_wvalid`` to
                       ``csr_awready``), +59.4 ps TT, +79.7 ps FF; to a register
                       +23.9 ps SS (``mem_rdata[235]``); hold +25.8 ps SS,
                       +14.3 ps TT; at FF +8.1 ps in both modes (a scan path
                       of bank 1's GPU queue, ``late_entries[1][76]`` to
                       ``late_entries[0][79]``, +8.125 ps); input to output
                       hold +10.9 ps FF; shift setup +177.4 ps (``scan_en``
                       to an SE pin), ``scan_en`` hold +49.2 ps FF
electrical     pass    13 of 13
clocks         pass    13 of 13; port skew 26.6 ps
ir             pass    7.03 mV (1.00%) VDD, 6.96 mV (0.99%) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    161.3 mW at TT in ``test=workload``, 86.8 mW of it in
                       the macros (estimate), clock 30.2 mW, leakage 2.7 mW
routing        pass    6 of 6, 0 router violations
drc            pass    0 violations on 185 of the die's 925 windows; 145,927
                       markers in 15 rules that stock blocks break too, not
                       judged
coverage       pass    3 of 3
mutants        pass    30 of 30, and 17 of 20 control mutants (85%);
                       survivors 96 and 103 as before, and 106 (``w_store``
                       inverted in the waiter buffer's valid, bank 0)
bench          pass    15 of 15; 1000 atomics, 1000 stashes and 1000
                       registrations per 1000 cycles, atomic latency 8, stash
                       latency 13
others         pass    size, structure, design, placement, equiv, crossings,
                       grid, lvs, rtl, parasitics, corners, macros, gatesim,
                       exceptions, constrained, sdc
=============  ======  ===========================================================

``runs/signoff.csv`` now holds this run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff``. The views
failed at the boundary model check, ``views_model: FAIL
build/flow/views/guadiana_esu.func.sdc:26: generated clock not understood``:
the check knew only ``-divide_by``, and ``reg_clk`` is now declared with
``-edges``. Commit 26630fc reads that form, and ``make views`` on the same
clone and build then passed. Every other own check passed in the run.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 363.7 ps SS, 247.0 ps FF; through the
                                    divider 364.1 / 249.7 ps; skew 41.7 / 33.9 ps;
                                    SRAM lead 16.1 / 9.5 ps; SLVT 18.58%; hold
                                    buffers 6.25% (19,178 buffers); utilization
                                    58.55%; the same in modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,126 or 2,127 flops (34,023), 4,638
                                    shift cycles, no mismatch
``make equiv``              pass    5,031 and 83,808 points, 0 differences, 37,607
                                    registers paired across the gate copies
``make model``              pass    messages 11,043,748 states 137 s, pipeline
                                    2,979,743 states 211 s, one way 542,976 states
                                    40 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    the wake-place case drains
``make views``              pass    after commit 26630fc; every view read back; 2,059 signal pins; 0 of
                                    2,061 lines of the func hand-off SDC differ
                                    from the project SDC; the shift hand-off SDC
                                    holds ``test_mode`` at 1 and times ``scan_en``
                                    with its 2,000 ps budget
==========================  ======  ================================================

``make clock-report`` and ``make pin-table`` ran on layout C of run r24,
whose stages are this run's; their tables are in the integration notes.

4. Against release 1.2.2
========================

=====================  ============  ============
Figure                 1.2.2 (r23)   1.2.3 (r25)
=====================  ============  ============
Setup at SS            +20.8 ps      +20.9 ps
Hold at FF             +8.14 ps      +8.13 ps
Insertion at SS        370.7 ps      363.7 ps
Skew at SS             44.3 ps       41.7 ps
Hold buffers           6.25%         6.25%
Overflow (adjusted)    7,076         10,612
Power at the workload  162.1 mW      161.3 mW
IR drop, VDD           1.50%         1.00%
=====================  ============  ============

Setup, insertion and skew hold release 1.2.2's margins or better. Hold at
the fast corner is +8.1 ps in both, 0.015 ps lower here at the third
decimal. The global-route overflow rose with the new netlist's placement;
it is listed in ``signoff/pending``. The IR drop fell from 1.50 to 1.00%
with the power almost unchanged; the cause was not examined. One more
control mutant survived (106, ``w_store`` inverted in bank 0's
waiter-buffer valid): 17 of 20 against 18 of 20.

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The floorplan
check and the size report are not part of ``make signoff``; they passed in
CI on commit d723ece, whose layout inputs are this run's. ``make -C model
bugs`` was not rerun. The macro count of 16 for four banks, the bank's size
against its target and the global-route overflow stay open.
