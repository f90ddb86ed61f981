=================================================
Run r24: the repairs of release 1.2.3 and layouts
=================================================

Run r24 brings in the extended locked bench, repairs the two RTL faults that
it shows, mends two checks of the meeting checker, times ``scan_en`` in mode
``shift`` and declares ``reg_clk`` with its real pulse, and lays the new RTL
out. Its layouts showed a clock tree that its routes had made late, and the
eco stage gained a first pass that bounds the routed tree, and a second hold
round on the SRAM inputs.

1. Bench
========

The bench, its memory and the reference model were copied from the locked
set. ``signoff run --only lock,design,bench`` gave the results below.

* On the RTL of release 1.2.2 (commit 061ddee), 13 of 15 items passed.
  The ``race`` run failed with ``registrations to banks 0 and 3 offered at
  cycle 6831 not answered while the GPU sent reads to bank 0 at one a
  cycle``, and the same at cycle 8437 for decrements. The ``errors`` run
  failed with ``memory read error on both beats of a fill counted once:
  register 03c expected 00000002, seen 00000003``.
* On the repaired RTL (commit 0dd8d42), 15 of 15 items passed.

With the repairs, both registrations of the ``race`` case are answered 17
cycles after the offer, under the stream of reads and under the stream of
decrements. The throughput figures are unchanged: 1000 atomics, 1000
stashes and 1000 registrations per 1000 cycles, atomic latency 8 and stash
latency 13 cycles.

The repairs are the bank arbiter's count of the slots that the registration
at the head of its queue has lost to GPU requests (three bits a bank; at
seven the registration goes first), and a flag per bank for a failed first
fill beat, so that a fill is counted and captured once at its last beat.
Synthesis gives 109,632 cells and 16 macros (``make size-report``), 270
more than release 1.2, with 34,025 register bits.

2. Meeting checker
==================

With the copied bench, the meeting check failed two runs: ``race`` with
``stash_before_answer_means_unmet: core 3 stashed on line 000000a00a1, then
answered met`` and ``reset_both`` with ``line_read_in_line_order`` about 8
cycles into its second scan shift. The checker now ties a stash to the
registrations answered unmet and not yet taken, for any number per core,
and rests every group of checks from an edge with ``test_mode`` 1 until a
core reset in mode ``func`` has been applied and its tag sweep has ended.
``make meeting-check`` then passed 12 runs with each of its 27 cases met,
and ``make meeting-check-selftest`` still caught its planted fault.

Mutants of the wait port, run by hand on scratch copies, were caught by the
mended check: one that answers every registration met and one that answers
every answer of core 3 met both fired ``stash_before_answer_means_unmet`` in
``race``, and in ``reset_csr`` 17 times and once.

Weaknesses of the checker, found by reasoning and not by a failing case:

* The rest after a shift also covers the resets that follow it, so the
  register-reset and counter checks are not made across them.
* The rest starts on ``test_mode`` alone; ``scan_en`` high with ``test_mode``
  low does not start it, and any edge with the core reset low in mode
  ``func`` counts as the reset.
* A stash takes the oldest stored registration of its core on its line,
  which can leave a stale record, and groups of outstanding registrations
  are merged, which checks less than a match of each stash to one
  registration. That registrations of one core on one line are stored in
  acceptance order was reasoned from the specification, not tested.
* Merged groups, several stored records of one core on one line and
  registrations accepted after the stash's line read are reached by none of
  the twelve runs.
* There is no assertion for a stash without any registration.
* The checker runs in the simulator only, not in the sign-off command's
  Verilator build.

3. Constraints
==============

Mode ``shift`` now holds ``test_mode`` at 1 and leaves ``scan_en`` free with
the 2,000 ps input budget of the mode, and ``reg_clk`` is declared with
``-edges {1 2 5}``. The layout stages, which load mode ``func``, keep their
setup cut on ``scan_en``; the shift passes of the eco stage read it free,
and the shift round of ``eco_ports.tcl`` repairs its hold. On layout A
below, sign-off read the ``scan_en`` paths as given here.

===================  ============  ===============================================
Check, mode shift    Slack         End
===================  ============  ===============================================
Setup, SS            +177.3 ps     ``scan_en`` to the SE pin of
                                   ``u_wait_port.wait_rsp_value[50]``
Hold, FF             +49.2 ps      ``scan_en`` to the SE pin of
                                   ``u_gpu_port.entry_done[10]``
===================  ============  ===============================================

The net reaches its farthest SE pin through a chain of about 40 buffers
and inverters that the placement repair builds, 2.8 ns at SS in the
layout tool's reading, because the layout stages cut its setup. Sign-off
meets it with the margin above, and the tree was not rebuilt.

4. Layout A: the flow of release 1.2.2
======================================

The first layout ran the flow of release 1.2.2 unchanged on the new
netlist. Global routing left 10,612 tracks over the adjusted capacity after
the route stage's repair (7,076 in release 1.2.2), with no edge short of
real tracks, and detailed routing ended with 0 violations.

===============================  =============  =============
Figure                           1.2.2 (r23)    Layout A
===============================  =============  =============
Setup at SS (sign-off)           +20.8 ps       +24.1 ps
Hold at FF (sign-off)            +8.1 ps        +7.4 ps
Insertion at SS (clock check)    370.7 ps       374.5 ps
Skew at SS (clock check)         44.3 ps        56.4 ps
===============================  =============  =============

The latest 40 registers hung on four leaf buffers behind one BUFx12 leaf
driver, ``clkbuf_leaf_127_clk``, whose stage took 45.4 ps on the placement
estimate on which the tree was built and 56.8 ps on its detailed routes.
Across the tree the routed arrivals lay from 12.8 ps below to 11.4 ps above
the estimate. The earliest registers were the register port's ungated
ones and a spread of gated groups at 318 to 320 ps. The hold miss against
the release's margin was one SRAM input, ``wd_in[194]`` of bank 1's tag
macro, +7.4 ps at sign-off where the hold pass of the eco stage had left
+9.0 ps.

5. The clock tree on the routes
===============================

The trials below were judged by the latest and earliest late arrival at the
register and SRAM clock pins at SS on the extracted routes of layout A.

==============================================  =================  ========================
Trial                                           Arrivals (ps)      Kept
==============================================  =================  ========================
layout A as routed                              318.1 to 374.4
the layout tool's tree repair on the routes,    318.1 to 374.4     no: nothing changed
skew limit 40 ps
tree built with a skew limit of 40 ps           358.9 to 412.1     no
upsizing the driver of the latest registers,    318.1 to 365.9     shown the cause
timing only
resizing in the route stage, two rounds         319.3 to 373.5     no: the second round's
                                                                   new routes added 10 ps
``eco_clock.tcl``, trials and early branches    322.4 to 364.2     yes
==============================================  =================  ========================

``tools/eco_clock.tcl``, the new first pass of the eco stage, resizes the
three lowest buffers on the way to the latest register, one at a time, with
the clock cells held while the resized ones are legalized, and routes their
nets again. Each round is a trial of the layout tool's and is kept only if
the excess over 366 ps of insertion and 42 ps of spread fell on the new
routes. Then it lifts the earliest branches by giving their clock gate or
buffers the RVT or LVT cell of the same footprint, which needs no routing.
On layout A it resized 13 buffers (24 nets routed again), undid its second
round (374.1 ps on that round's routes), and gave 24 early branches slower
cells.

6. Layout B: with the clock pass
================================

Layout B is layout A's route stage with the new eco stage. Sign-off
(``--only slack,electrical,clocks``) gave setup +23.9 ps at SS and hold
+7.4 ps at FF, at the same SRAM input, with every other end at +8.1 ps or
more. The clock pass changes no path to that pin, and the fast hold pass
had read it at +9.0 ps again. ``eco_hold.tcl`` therefore gives the SRAM
inputs a second round with a margin of 11 ps, 2 ps over its own, scoped by
a false path to every other register end that is lifted after the round.

7. Layout C: with both passes
=============================

Layout C is layout A's route stage with the eco stage of commit 49922ef.
The SRAM round added one hold buffer. Sign-off (``--only
slack,electrical,clocks``) read the figures below; the release run r25
builds the same layout from a clean clone.

===============================  =============  =============  =============
Figure                           1.2.2 (r23)    Layout A       Layout C
===============================  =============  =============  =============
Setup at SS                      +20.8 ps       +24.1 ps       +23.9 ps
Hold at FF                       +8.1 ps        +7.4 ps        +8.1 ps
Latest arrival at SS             370.7 ps       374.4 ps       364.2 ps
Spread at SS                     44.3 ps        56.3 ps        41.8 ps
===============================  =============  =============  =============

The arrivals of layouts A and C are the layout tool's reading on the
extracted routes; release 1.2.2's are its clock check's. The least hold
at FF of layout C is +8.125 ps, a scan path of bank 1's GPU queue
(``late_entries[1][76]`` to ``late_entries[0][79]``), in both modes, and
the SRAM input that layout A missed no longer is the least.

8. Not checked
==============

The trials of section 5 other than the kept one were judged on the layout
tool's extraction only, not signed off. Layouts A to C were not run through
the own checks beyond those that ``make signoff`` ran on layout A, nor
through the whole sign-off; the release run does both. The ``scan_en``
tree was not rebuilt, and no stage bounds its delay.
