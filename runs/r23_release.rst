=====================================
Run r23: release run, release 1.2.2
=====================================

Run r23 is the release run of release 1.2.2: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 3623371 with an empty
build folder. It builds the RTL frozen for release 1.2 at commit 0600c5f
through the flow of release 1.2.1 with the input hold pass of run r22
(``tools/eco_ports.tcl``, last in the eco stage, in modes ``func`` and
``shift``), then the GDS merge, the own checks, the views and the whole
sign-off in modes ``func`` and ``shift``. The run took 113 minutes.

1. Layout
=========

The outline and every pin are those of release 1.1: the pin table of
``make pin-table`` equals the one of run r21 but for its header line, which
names the DEF. The synthesized netlist is byte for byte that of run r21,
and the netlist fills 58.58% of the core at the floorplan. The stages up to
the route stage are those of run r21, so global routing leaves 7,076
tracks over the capacity less the flow's 25% adjustment, as there. The
input hold pass added 84 hold buffers and resized 67 cells in mode
``func``, and 9 buffers and 3 cells in mode ``shift``; detailed routing and
the routed repair end with 0 violations. The final DEF has SHA-256
d7a28c0bfcf07ebe..., the same as trial M2 of run r22 and CI on commit
3623371. The picture ``layout.png`` is this run's routed layout, scaled to
720 pixels wide with ImageMagick's ``convert -resize 720x``.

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
                       buffer); hold +27.2 ps SS, +14.6 ps TT; at FF +8.1 ps
                       in func (a stash port scan path,
                       ``slot_data_q[2][200]`` to ``slot_data_q[3][200]``)
                       and +8.1 ps in shift (``wait_rsp_ready`` to
                       ``u_wait_port.wait_rsp_met``); input to output hold
                       +11.1 ps FF; shift setup +863.6 ps
electrical     pass    13 of 13; worst slew 269.5 ps of 320, worst load 13.72 fF
                       of 23.04; every port buffered
clocks         pass    13 of 13; port skew 21.3 ps (``clk``) and 15.7 ps
                       (``reg_clk``) at SS in func, 21.2 ps in shift; clock
                       slew 33.0 ps at TT
ir             pass    1.50% (10.5 mV) VDD, 1.34% (9.4 mV) VSS, static, ideal
                       supplies at the 17 M9 pin shapes of each rail
power          pass    162.1 mW at TT in ``test=workload``, 86.9 mW of it in
                       the macros (estimate), clock 30.9 mW, leakage 2.8 mW
routing        pass    6 of 6; 2,403,362 um of wire on M2 to M7, 0 router
                       violations
drc            pass    0 violations on 185 of the die's 925 windows; 139,913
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
final layout 172,900 placed cells with 25,075.3 um2 of cell area.
``runs/signoff.csv`` now holds this run's figures, written by ``--record``.

3. Own checks and views
=======================

The own checks and the views ran in the same ``make signoff`` and passed.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 370.7 ps SS, 254.5 ps FF; through the
                                    divider 360.2 / 247.4 ps; skew 44.3 / 35.2 ps;
                                    SRAM lead 16.1 / 12.1 ps; SLVT 19.01%; hold
                                    buffers 6.25% (19,559 buffers); utilization
                                    58.58%; the same in modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,125 or 2,126 flops, 4,636 shift
                                    cycles
``make equiv``              pass    5,031 and 83,776 points, 0 differences, 37,591
                                    registers paired across the gate copies
``make model``              pass    messages 11,043,748 states 109 s, pipeline
                                    2,979,743 states 163 s, one way 542,976 states
                                    31 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    the wake-place case drains
``make views``              pass    every view read back; 2,059 signal pins; 0 of
                                    2,061 (func) and 2,060 (shift) lines of the
                                    hand-off SDC differ from the project SDC
==========================  ======  ================================================

``make clock-report`` and ``make pin-table`` ran in the release clone after
the run ended. The clock report is byte for byte that of run r21, so the
integration notes' clock tables stand as they were and now name this run.

4. Against releases 1.2.1 and 1.1
=================================

=====================  ============  ============  ============
Figure                 1.1 (r15)     1.2.1 (r21)   1.2.2 (r23)
=====================  ============  ============  ============
Setup at SS            +18.1 ps      +20.8 ps      +20.8 ps
Hold at FF             +7.9 ps       +7.5 ps       +8.1 ps
Insertion at SS        371.8 ps      370.7 ps      370.7 ps
Skew at SS             42.5 ps       44.3 ps       44.3 ps
Overflow (adjusted)    9,517         7,076         7,076
Power at the workload  170.7 mW      162.0 mW      162.1 mW
=====================  ============  ============  ============

Every margin of release 1.1 is now held: setup by 2.7 ps more, hold at the
fast corner by 0.2 ps more (+8.1 against +7.9 ps) and insertion by 1.1 ps
more of the 380 ps limit. The hold cells of the new pass cost 8.8 um2 of
cell area and 0.01 mW, and the hold buffers' share of the cell area rose
from 6.22% to 6.25% (limit 7%).

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The DRC deck ran
on 185 of the die's 925 windows, the sign-off command's draw. The floorplan
check and the size report are not part of ``make signoff``; they passed in
CI on commit 3623371, whose final DEF equals this run's. ``make -C model
bugs`` was not rerun on this clone. The macro count of 16 for four banks,
the bank's size against its target and the global-route overflow against
the adjusted capacity stay open.
