======================================================
Run r10: wake-place fix, clock-tree trials and release
======================================================

Run r10 was meant as the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit c8ab18b with an empty
build folder. Its sign-off failed one goal, the die area, so the release was
not made (section 3). It builds the RTL of commit 1b6b6ca, the one change after
freeze, through synthesis, the flow and the GDS merge, runs the own checks
and the views, and then the whole sign-off in modes ``func`` and ``shift``.
The clock-tree trials that chose the flow's sink clusters for this netlist
ran before it, from the same placement.

1. Wake-place fix
=================

Cause. The directed case ``test=wake_place_deadlock`` (``make open-cases``)
stopped for good in 6 of 32 attempts on the frozen RTL, all with the last
wake before the coalescer filled from bank 0. A miss into set 10, whose four
ways all had waiters, waited in the victim choice for a wake place. While it
waited, the line reads of that set failed into the line-read retry register,
which held the line-read queue, so the coalescer's oldest entry had no
line-read credit and the coalescer, which issues only its oldest entry,
issued nothing and took no wake. The two wakes in the bank's wake queue and
the place kept by the missing atomic then held all three places.

Fix. A miss now holds its wake place from tag compare. An update keeps the
place it reserved at admission, and a GPU read or registration takes a free
place together with the miss register, or fails at tag compare without one
and waits in the retry register, which does not hold the line reads. An
update is admitted only while a place remains for a GPU read or registration
in the tag stage. A victim with waiters takes the miss's place for its
spurious wake, so the choice never waits, and the replay then holds none:
the fill cleared the line's waiter bits, and no registration is admitted
before the replay. The change is in ``esu_bank.sv`` alone (commit 1b6b6ca).

==================================  ====================  ==================
Case                                Frozen RTL            Commit 1b6b6ca
==================================  ====================  ==================
``make open-cases``, 32 attempts    6 stopped, fail       0 stopped, pass
``test=backpressure``, 8 attempts   6 stopped, fail       0 stopped, pass
``make meeting-check``, 12 runs     pass                  pass
==================================  ====================  ==================

The backpressure run now repeats the eight attempts with the last wake from
bank 0 after its own steps, so the sign-off bench, its coverage and its
mutants run the case. Two meeting assertions were added, and each was seen
to fire on a copy of the bank with one rule broken (simulator runs of the
meeting checker, seed 1):

=====================================  ==========================================  ==============================
Assertion                              Broken copy                                 Result
=====================================  ==========================================  ==============================
``wake_places_never_overcommitted``    the replay keeps the place of a spurious    fired 24,974 times in
                                       victim                                      ``test=evict``, 688 in
                                                                                   ``test=backpressure``
``wake_only_with_place``               GPU updates reserve no place at admission   fired 12 times in
                                                                                   ``test=backpressure``
=====================================  ==========================================  ==============================

The protocol models were changed to the rule (Guadiana-ESU Specification,
section 7). Both pass, and every listed broken variant fails, with
``BUG_REPLAY_KEEPS_PLACE`` added. The earlier rule, kept as
``BUG_CHOICE_WAITS``, passes the message model and the one-way pipeline with
their earlier state counts, because neither model can fill the coalescer. The
cases in which a place is short are not reached in the models.

2. Clock-tree trials
====================

The flow of commit e6e5aac on the new netlist gave a tree whose latest pin
came at 412.7 ps against 380 ps at the slow corner, with 53.2 ps of skew. The
latest pins sat behind a clock gate and a leaf buffer (bank 2's write
buffer) and nine cells from the ``clk`` port, and the tree's estimate was
20 to 30 ps later than on run r09's netlist, where the tree builder had paired far
cells (its message CTS-0995) and here did not. Five trials started from the
same placement, each changing one option of the tree builder:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 14 16

   * - Trial
     - Tree estimate (ps)
     - Routed clock, slow (ps): latest, earliest, skew; SRAM lead
     - Hold buffers
     - Slack setup slow, hold fast (ps)
   * - 25 um clusters (as r09)
     - 342.6 to 376.7
     - 412.7, 359.5, 53.2; 10.0
     - 5.12%
     - +6.90, +5.73
   * - 25 um, ``-max_skew 30``
     - 330.8 to 360.5
     - stopped at the estimate
     - --
     - --
   * - 25 um, ``-useful_skew 0``
     - 342.6 to 376.7, unchanged
     - stopped
     - --
     - --
   * - 32 um clusters
     - 326.1 to 357.3
     - 377.2, 335.2, 42.0; 15.2
     - 4.80%
     - not read
   * - 40 um, ``-max_skew 30``
     - 326.6 to 352.5
     - 377.5, 339.0, 38.6; 13.6
     - 5.41%
     - not read
   * - 40 um clusters
     - 313.8 to 344.0, far cells paired
     - 369.0, 323.8, 45.2; 17.0
     - 4.73%
     - +21.29, +8.48

The flow takes 40 um clusters (commit c8ab18b): the builder pairs far cells
again, the tree comes about 30 ps earlier than with 25 um clusters, and the
skew stays 15 ps inside its limit. The routed tree ends 25 ps behind its
estimate, as in run r08. The release run rebuilt the same tree (estimate
313.8 to 344.0 ps) and the same routed figures.

3. Release run
==============

``make signoff SIGNOFF_FLAGS=--record`` took 8,959 s (149 minutes) from the
empty build folder. The flow, the own checks and the views passed, and the
sign-off command ended with::

    SIGNOFF FAIL guadiana_esu (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail die_area_um2: 90129 (at most 90089)

Cause. The floorplan stage derived the outline from the netlist's area at
63% utilization. The fix added 27.9 um2 of cells (20,529.2 um2 against
20,501.3 um2 at freeze), so the derived core came out 362.232 um wide, three
sites wider than the frozen 362.07 um, and the die 367.632 x 245.160 um. The
layout is therefore not the frozen outline, and release 1.0 was not made on
it. Run r11 holds the outline as frozen.

The other items passed with the figures below, as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    setup +21.9 ps func SS, +58.4 ps TT, +76.2 ps FF; hold
                       +18.3 ps SS, +13.7 ps TT, +8.2 ps FF in func, +7.8 ps FF
                       in shift; shift setup +862.3 ps
electrical     pass    13 of 13
ir             pass    1.23% (8.58 mV) at most, static, ideal supplies at the
                       17 M9 pin shapes of each rail
power          pass    174.8 mW at TT in ``test=workload``, 87.5 mW of it in the
                       macros (estimate), clock 35.4 mW, leakage 2.8 mW
clocks         pass    13 of 13; skew 44.4 ps, port skew 22.8 ps, clock slew
                       34.5 ps
drc            pass    0 violations on 185 of the die's 925 windows; 144,457
                       markers in 14 rules that stock blocks break too, not
                       judged
coverage       pass    lines 99.35%, branches 98.82%
mutants        pass    30 of 30, and 19 of 20 control mutants; survivor 102, the
                       bank's response-valid reset stuck at 1 (run r09)
goals          fail    die 90,129 um2 against at most 90,089 um2
others         pass    lock, size, structure, design, equiv, placement, grid,
                       crossings, lvs, rtl, bench, parasitics, corners, macros,
                       gatesim, routing, exceptions, constrained, sdc
=============  ======  ===========================================================

``runs/signoff.csv`` keeps the figures of run r09, the last whole run that
passed; this run's were written to the clean clone only.

4. Own checks and views
=======================

The own checks passed in the same run, on the layout of 367.632 x 245.160 um.

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 369.0 ps SS, 262.1 ps FF; through the
                                    divider 354.4 / 247.4 ps; skew 45.2 / 37.6 ps;
                                    SRAM lead 17.0 / 8.7 ps; SLVT 17.1%; hold buffers
                                    4.73%; the same in modes func and shift
``make xcheck``             pass    four-state start and three random starts a reset
``make scan-check``         pass    16 chains of 2,429 flops, 5,242 shift cycles
``make equiv``              pass    5,031 and 95,059 points, 0 differences
``make model``              pass    messages 6,014,916 states 62 s, pipeline
                                    3,508,946 states 249 s, one way 666,112 states
                                    51 s
``make meeting-check``      pass    12 runs, 27 cases each met in some run
``make open-cases``         pass    32 of 32 attempts drain
``make views``              pass    every view read back; 2,059 signal pins, 0
                                    mismatches between netlist ports and LEF pins;
                                    0 of 2,061 lines of the hand-off SDC differ from
                                    the project SDC in either mode
==========================  ======  ================================================

``make -C model bugs`` is not part of ``make signoff``. It was run on the same
model files before the release run, and every listed variant failed.

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The floorplan
check (``make floorplan-check``) is not part of ``make signoff`` and ran in
CI on commit c8ab18b. Global routing left 9,897 tracks over the adjusted
capacity on 9,318 gcell edges, none short of real tracks, and detailed
routing ended with 0 violations.
