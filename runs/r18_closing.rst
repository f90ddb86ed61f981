======================================
Run r18: timing closure of release 1.2
======================================

Run r18 took the rebuilt bank of run r17 through layout to sign-off timing
in the outline and pins of release 1.1. Run r19 is the release run that
followed it. The layout trials ran the flow from the stage that changed; the timing
figures of each trial come from a timer session with one corner loaded, as
the sign-off command times it (``flow/corner_slack.tcl`` with a full
endpoint report), unless they are marked as the flow's own or sign-off's.

1. Where the rebuilt bank stood
===============================

The sign-off slack check (``signoff run --only slack``, 657 s at ``-j 4``)
on the CI layout of commit 196195a gave::

    fail setup/func/SS: -0.010086 ns (at least 0), g_bank[2].u_bank.w_entry[83]$_DFF_P_/QN to g_bank[2].u_bank.wake_queue.full$_DFF_P_/D; 6 of 74635 endpoints miss
    fail output_setup/func/SS: -0.006237 ns (at least 0), csr_awvalid to csr_arready; 1 of 1204 endpoints miss
    figures: period_ns=0.9 setup_slack_ns=-0.010086 hold_slack_ns=0.002483

The one-corner session read the same two paths at -12.2 and -7.5 ps, and
hold at +3.2 ps, so it reads 1 to 2 ps below sign-off. The flow's own
session, with both corners loaded, read the worst path elsewhere:
``gpu_awvalid`` to ``gpu_arready`` at -15.5 ps, a path that the one-corner
session reads at +7.4 ps. The pending row of release 1.1's flow named that
path, so it did not match the item that sign-off failed.

2. RTL change for timing
========================

The wake path runs from the waiter entry's word bits through a 4:1 choice of
the 64-bit word, the waiter check, the wake decision and the wake queue's
count to its ``full`` flag, 35 gates. Commit 0600c5f makes two changes that
keep the function:

- the wake queue forms its next count, credits, ``empty`` and ``full`` for
  both outcomes of the push from registers, and the push only selects;
- the waited word is chosen by a one-hot select registered with the entry,
  in place of a decode on the entry's word bits in the write-back stage.

The four-bank synthesis went from 109,538 to 109,378 cells. The bank cases
(5 of 5) and the function checks passed on it (bench, coverage 99.42 /
99.0%, mutants 30 of 30 and 18 of 20 with the survivors of run r17).

3. Routed repair at one corner
==============================

With the new RTL and the release 1.1 flow, the worst one-corner setup slack
was +10.3 ps in the write buffers (data macro read, ALU and word select),
+2.0 ps on ``csr_awvalid`` to ``csr_arready``, and hold +8.5 ps. A larger
setup margin in the two-corner routed repair did not reach these paths,
since that session reads the ready feedthroughs 15 to 25 ps worse than
sign-off and its rounds are judged by their worst slack.

Three causes were found in the timer sessions of the flow:

- with both corners loaded, the arrivals at the reference register of the
  port budgets mix the corners, and the hold repair padded input paths that
  sign-off does not miss;
- the layout tool chooses that register when the constraints are read, and
  the routed repair read them before any parasitics, so its port budgets
  counted from a register up to 35 ps off the mean (``wait_valid`` to
  ``u_wait_port.credit[1][1]`` read -37.6 ps there, -29.1 ps in the
  one-corner session);
- test_mode is held by case analysis in every flow session, so no repair
  saw the slew on its net.

The routed repair now has four passes, each a stage script in ``tools/``:

==============  ========  ===========================================================
Pass            Corners   Repair
==============  ========  ===========================================================
``eco.tcl``     both      setup and hold, 3 ps margins, as in release 1.1
``eco_late``    slow      setup to 20 ps; port feedthroughs left out; test_mode free,
                          with no path timed from it, so its slews are repaired
``eco_hold``    fast      hold between registers to 8 ps, HB hold cells allowed
``eco_shift``   fast      the same in mode ``shift``
==============  ========  ===========================================================

The constraints are read on extracted wires in the one-corner passes. The
trials below are in the order they ran, each from the routed database of
the same route stage unless marked.

=========================================================  =========  ==========  ========  ===========
Trial                                                      Setup      ``csr``     Hold      Hold cells
=========================================================  =========  ==========  ========  ===========
release 1.1 repair                                         +10.3      +2.0        +8.5      not run
two-corner repair, 20 / 10 ps margins                      -17.5      -0.8        +10.2     not run
slow, then fast (10 ps) passes                             -29.1      -8.6        +10.6     not run
slow pass after the fast pass                              -29.1      -9.2        +10.6     not run
two-corner, slow, fast (10 ps), ports out of the fast      +10.3      +21.2       +10.5     not run
as above, ``-all_gains``, feedthroughs out of the slow     +19.5      +21.2       +10.5     7.68%
HB cells, 9 ps                                             not run    not run     not run   7.29%
8.7 ps                                                     not run    not run     not run   7.27%
test_mode buffer fixed at placement (rerun from place)     +20.8      +28.3       +9.5      7.34%
7 ps                                                       +19.5      +21.2       +8.5      5.96%
test_mode free in the slow pass, 8 ps (release)            +20.4      +21.2       +8.5      5.96%
=========================================================  =========  ==========  ========  ===========

Setup, ``csr`` (the worst ready output of the register port) and hold are
one-corner slacks in ps; the hold cells are ``make clock-check``'s share of
cell area, whose limit is 7%. The fixed test_mode buffer moved the placement
repair enough that the clock tree came out at 390.1 ps of insertion and
60.3 ps of skew, over both limits, so it was taken back. A fast-corner
margin of 8.5 ps or more made the hold repair add about 6,100 buffers for
one endpoint (``Found 1 endpoints with hold violations``, ``Inserted 6092
hold buffers``), whichever of 8.5, 8.6, 8.7, 9 or 10 ps was given.

Sign-off's slack and electrical checks on the release layout before the
release run (``--only slack,electrical,clocks``, 620 s) passed every item
but the pending row above, which the release commit removes:
electrical 13 of 13, slack 36 of 37.

Three other trials were taken out. Making the test_mode buffers BUFx6f at
the route stage moved its repair so far that setup fell to -44.6 ps and
slews of 0.49 ns appeared elsewhere. Cutting the hold margins of the tree and
route stages to 0 left setup at +0.6 ps and the hold cells at 7.35%. The
layout tool's own clock-tree repair on the routed tree undid its only round
(skew 72.2 ps against 61.1 ps).

4. Eight banks
==============

``make size-report`` on the frozen RTL of release 1.2 gives 195,060 cells
and 56,762 register bits at ``NUM_BANKS = 8`` (28,832.6 um2 of cells), and
109,362 cells at four banks. Run r16 measured that a whole sign-off run on
this machine holds a flat level of about 150,000 synthesized cells at
``-j 1``, 165,000 at ``-j 2`` and 145,000 at ``-j 4`` within 47 GiB and
about five hours, about 130,000 with a margin of 10%. The eight-bank
netlist is 1.5 times that budget and 1.2 times the largest estimate, so a
flat eight-bank level of release 1.2 cannot be signed off on this machine.
The eight-bank netlist grew by 3,352 cells against the last step of run
r17 (191,708), while the four-bank one shrank by 176. A size report of that
step made again in this run gave 191,708 once more, and its groups show
where the difference lies: the waiter entry and the new word select take
4,975 cells against the 5,444 of the waiter entry before, while the data
stage's record (+740), the line queue (+510) and the memory port (+784)
grew, in groups that the change does not touch.

5. What is open
===============

- Clock insertion is 376.9 ps at the slow corner against the 380 ps limit,
  a margin of 3.1 ps where release 1.1 had 8.2 ps. The latest registers are
  five of bank 2's wait-queue entries behind one clock gate, whose leaf
  buffer drives them through 61.9 ps of wire. Upsizing the late leaves at
  the tree stage found none over the mean by 20 ps at the placement
  estimate, and was not kept.
- The least hold slack in the one-corner session is +8.5 ps; release 1.1
  had +7.9 ps at sign-off, which reads 0.7 ps below that session.
- The floorplan was not revisited for the smaller netlist. The global
  route after the route stage's repair leaves 8,470 tracks over the
  adjusted capacity, 7,650 of them horizontal. Summed over squares of 40 um
  from ``congestion_repaired.rpt``, they lie in the centre band between the
  two rows of banks, from x = 80 to 280 um and y = 80 to 200 um (6,770
  tracks), below it from y = 40 to 80 um (1,011), and at the memory port's
  pins on the south edge (x = 200 to 280 um, 523). No edge is short of real
  tracks, and detailed routing ends with 0 violations.
