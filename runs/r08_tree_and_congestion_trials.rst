==============================================
Run r08: clock tree and global routing trials
==============================================

Run r06 left three targets open: 383.1 ps of insertion against 380 ps and
65.1 ps of skew against 60 ps at the slow corner, and 14,177 tracks of global
routing over the capacity less the flow's 25% layer adjustment. Run r08 is a
set of eight layout trials on the frozen RTL (commit 5836bad), each taken
through detailed routing and the routed repair unless stated, on copies of
the flow of commit a0aa2e9. Trial H became the flow (commit 05e93c0), and
its layout, rebuilt by make, is the closing one (run r09). Clock figures are late arrivals at
every register and SRAM clock pin at the slow corner in mode func with the
5% derate, read from the final DEF and SPEF the way ``make clock-check``
reads them. Slack figures are from the repaired routing (``eco/slack.rpt``).

1. Diagnosis
============

1.1 Clock tree
--------------

The latest pins of r06 and of the first trials were of two kinds.

* Registers behind clock gates whose registers lie far apart. Synthesis
  gives one gate to each enable, and the placer spreads the registers of
  some enables over much of the die: in trial B 128 of the 4,105 gates had
  registers spanning more than 50 um (1,022 registers), 41 more than 100 um
  and one 421 um. The tree builder drives such a gate's registers through a
  BUFx24 behind the gate and one long net. In trial B the latest pin,
  ``g_bank[1].u_bank.wans_tag[2]``, hangs on ``clockgate$_1206`` at
  (165, 150) um, whose two leaf buffers stand at x = 52 and x = 281 um:

  ::

      1.8  22.5  17.5 1144.8 ^ clockgate$_1206/GCLK (ICGx1_ASAP7_75t_SL)
     56.1  41.3  27.0 1171.8 ^ clkbuf_0__043657_/Y (BUFx24_ASAP7_75t_SL)
      2.9  20.5  60.7 1232.5 ^ clkbuf_leaf_1__043657_/Y (BUFx4_ASAP7_75t_SL)

* Leaf buffers (BUFx4) whose routed delay is about 40 ps where the tree's
  estimate had far less. The tree's estimate fell 25 to 35 ps short of the
  routed latest arrival in every trial (for example 348.7 ps against
  376.8 ps at the registers of trial A).

The SRAM clock pins hang on the register tree behind buffers of their own,
fed from the tree pin that gives about 10 ps of lead over their bank's
median register. With sink clusters of 25 um (trial A) the feeds oscillated
between rounds by 25 to 50 ps, and two waiter macros kept leads of -26.0 and
-23.8 ps at the estimate, so they were the latest pins after routing
(383.9 ps).

1.2 Global routing
------------------

The overflow is nearly all horizontal (11,907 of 13,620 at the repaired
global route of r06) and lies in two places: the south edge where the
memory port's pins stood under the south macro row, and the centre band at
x = 180 to 260 um, between the macro rows. 4,143 signal nets cross the
vertical line x = 200 um at global placement (trial B): the stash line
buses of the west banks, the writebacks and fills between every bank and
the memory port, and the GPU and wait buses. Over the macro rows only M6
runs east-west, so the band's M2, M4 and M6 carry most of them, and the
tracks less the 25% reserve are fewer than that demand at the centre.

2. Trials
=========

The table gives each trial's change against the flow of r06 and what came
out. Overflow is the global route's total at the stage named, with the 25%
adjustment. A dash is a figure that the trial did not reach.

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 16 16 14

   * - Trial
     - Change
     - Overflow
     - Tree estimate (ps)
     - Routed clock (ps): latest, earliest, skew
     - Setup, hold FF (ps)
   * - r06
     - none
     - 14,177 at route
     - 305.6 to 340.2
     - 383.1, 318.0, 65.1
     - +3.57, +2.5
   * - A
     - sink clusters of at most 25 um, placement of r06
     - 16,430 at route
     - 324.0 to 348.7
     - 383.9 (an SRAM), 330.5, 53.4; registers 331.7 to 376.8
     - +1.2, +0.8
   * - B
     - A, memory pins at the mouth of the south-east bank channel, and the
       placement given the router's 25% reserve
     - 14,121 at placement, 17,418 at route
     - 321.2 to 353.0
     - 382.6, 331.6, 51.0
     - -15.9, +0.06
   * - C
     - B, M6 straps at 10.8 um instead of 5.4 um
     - 13,469 at placement
     - --
     - --
     - --
   * - D
     - B, placement density 0.48 instead of 0.55
     - 14,920 at placement
     - --
     - --
     - --
   * - E
     - B, a copy of each clock gate for every group of its registers within
       25 um (285 gates, 322 copies)
     - 16,395 at route
     - 334.4 to 364.4
     - 398.4, 341.1, 57.3
     - -6.95, -0.37
   * - F
     - B, leaf wires estimated on M3 instead of M5
     - --
     - 321.2 to 353.0, unchanged
     - stopped
     - --
   * - G
     - F, gate copies only for gates spread over 100 um (36 gates, 37
       copies)
     - 16,099 at route
     - 325.1 to 358.1
     - 395.2, 336.8, 58.4
     - +0.11, +0.70
   * - H
     - A, SRAM feeds aimed at 8 ps of lead with a ceiling of 15 ps, and
       weaker buffers down to BUFx3 for the SRAMs that a feed leaves too
       early or too late
     - 15,373 at route
     - 324.0 to 348.7
     - 378.3, 334.3, 44.0; SRAM leads 4 to 14
     - -6.33, +1.53

3. Findings
===========

* Sink clusters of 25 um meet the skew limit on their own (51 to 53 ps) but
  raise the mean arrival by about 17 ps. The port budgets count from the
  mean arrival and the derates widen the gap between the reference
  register's late and early arrival with it, so the AXI ready paths (valid
  input to ready output through two gates) lose setup: in B the gap was
  55.3 ps against 47.1 ps in r06, and ``gpu_wvalid`` to ``gpu_arready``
  missed by 15.9 ps.
* Trial H meets insertion (378.3 ps) and skew (44.0 ps) with every SRAM lead
  between 4 and 14 ps. The flow's own timing after the routed repair
  misses setup on one path, ``gpu_arvalid`` to ``gpu_wready`` (-6.33 ps),
  where the hold repair at the fast corner put an RVT BUFx2 (30 ps) in
  front of the output buffer. The sign-off command's slack check on the
  same layout (``signoff run --only slack``) read +17.4 ps of setup and
  +3.3 ps of hold::

      PASS  slack        36 of 36 items passed, 1707 s
      figures: period_ns=0.9 setup_slack_ns=0.017421 hold_slack_ns=0.003267

  The flow times both corners in one session, and the port budgets'
  reference register, the one nearest the mean arrival, is then chosen on
  other arrivals than with one corner loaded, as the sign-off command
  times; with both corners loaded another register was chosen, and the
  budget of ``gpu_awvalid`` moved by about 20 ps, when the hand-off views
  were built. That is the likely cause of the 24 ps between the two
  readings. It was not traced path by path.
* Copying the spread clock gates (E, G) took the gated registers off the
  latest end but made the whole tree later (the tree builder balances to
  the latest copy), by 10 to 20 ps, so insertion got worse.
* The estimate of leaf wires (F) does not change the tree at all: the tree
  builder prices its nets by the layers that they will be routed on.
* The memory pins at the bank channel's mouth (B) took away the hot spot on
  the south edge, but the centre band took the demand and the total stayed
  the same at placement and rose at routing. Thinner M6 straps (C) gave M6
  8.5% more tracks, which the router filled (M6 demand rose from 825,528 to
  876,993), and lower placement density (D) spread the cells of the band
  into the channels with more overflow. The overflow follows the demand
  across the centre of the die, which the three changes do not reduce.

4. Not checked
==============

The trials were not taken through GDS or the whole sign-off, and the own
checks other than the clock figures were not run on them; trial H had the
sign-off command's slack check alone. The SRAM feeds are still chosen on
the placement estimate, not on routed arrivals. The trials ran side by side
with other work, so their run times are not comparable.
