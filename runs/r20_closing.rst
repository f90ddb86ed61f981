=========================================================
Run r20: clock-gate copies, hold repair and the floorplan
=========================================================

Run r20 takes up what release 1.2 (run r19) left open: an insertion margin
of 3.1 ps where release 1.1 had 8.2 ps, hold at the fast corner 0.4 ps under
release 1.1's, and a floorplan not revisited for the smaller netlist. It
changes the flow only; the RTL is the one frozen for release 1.2 at commit
0600c5f. Each trial ran the flow from the stage that its change touches
(``make all`` with a folder of its own), in the frozen outline with the
pins of the pin table, and was judged by:

* ``scripts/clock_check.sh slow func`` (insertion, skew, SRAM lead, SLVT and
  hold-buffer share), on the flow's own extraction, as ``make clock-check``;
* a one-corner OpenSTA session on a stock OpenROAD extraction of the final
  DEF, which read the release layout's hold at the tag macro as 7.52 ps
  where sign-off read 7.5 ps (setup at SS and hold at FF, worst ends);
* the global-route overflow after the route stage's repair, summed from
  ``congestion_repaired.rpt`` (8,470 tracks in run r19);
* on trials A and G, ``signoff run --only`` of the groups that the change
  could touch.

1. Causes
=========

- Insertion. Synthesis gives one clock gate to each enable, and the placer
  spreads that enable's registers after their data. In the release layout
  114 gates had registers more than 60 um apart (half perimeter), and the
  six latest gates of the block were among them. ``clockgate$_1605``
  drove two wait-queue flags of bank 2 at (106, 27) um and five entry bits
  at (188, 117) um; its tree put a BUFx24 at the gate and a 35 fF net
  across to the far leaf, whose registers were the latest of the block at
  376.9 ps.
- Hold. laypnr's hold repair pads the ends that meet its margin narrowly
  as well as those that miss it: in trial A one end 0.1 ps under the 8 ps
  margin made it add 6,078 buffers and lift the least slack to 10.0 ps,
  taking the hold buffers to 7.51% of the cell area. The release stayed
  under the margin only by chance (8.48 ps in the flow). The sign-off
  command's extraction (stock OpenROAD) reads about 4% less wire
  capacitance than laypnr's; on the release layout its hold came 1.0 ps
  (the SRAM write data) and 0.6 ps (scan inputs) below the flow's.
- Slew. Timing-driven placement had put a buffer of its own on the
  ``scan_in[8]`` net, 257 um from the pin, which ``buffer_ports`` then took
  for the port's buffer; the net between them may not be repaired. Its
  input slew was 309 ps of 320 ps in release 1.2 and 371 ps in trial A.
- Shift-mode hold. The shift constraints hold ``scan_en`` at 1, and the
  timer passes no clock edge through a clock gate whose test enable is
  held at 1, so the flow's shift pass saw no register behind a gate, and
  it left every input out. Sign-off times both.

2. Trials
=========

Each trial keeps the changes of the one it names. Setup is the worst end
at SS, split into register ends and port ends; hold is the worst end at FF
between registers and macros; both from the one-corner session on the
stock extraction. The row of run r19 gives its sign-off figures, with the
hold of every end.

=====  =============================================  ===========  ======  ======  ==========  ==============  ======  ========
Trial  Change                                         Insertion    Skew    SRAM    Hold cells  Setup reg /     Hold    Overflow
                                                      SS (ps)      (ps)    lead    (% area)    port (ps)       (ps)    (tracks)
=====  =============================================  ===========  ======  ======  ==========  ==============  ======  ========
r19    release 1.2                                    376.9        46.6    11.0    5.96        +23.9 / +22.0   7.5     8,470
A      a copy of a clock gate for each group of its   366.9        46.5    20.4    7.51        +33.2 / +25.4   10.69   7,231
       registers that lies over 50 um from the rest
B      A, and the centre band at most 40% full in     375.2        39.7    15.0    5.88        +33.3 / +15.3   6.42    1,855
       global placement
C      A, SRAM buffer size nearest the lead target,   368.0        42.9    15.0    6.27        +30.3 / +22.6   8.60    6,818
       hold repair of missed ends only, 9 ps
D      C, port buffers over 10 um from their pins     390.5        60.6    15.2    5.72        +30.5 / +23.0   8.09    6,689
       moved to them before the tree (39 cells)
E      D and the band of B                            396.5        70.0    16.4    6.15        +12.9 / +20.2   6.93    2,476
F      C, port buffers over 10 um moved after the     368.6        43.7    16.0    6.15        +28.8 / +11.4   9.19    8,035
       tree (175 cells)
G      C, port buffers over 100 um moved after the    370.7        44.3    16.1    6.22        +33.0 / +23.2   8.01    7,076
       tree (2 cells)
H      G, shift pass times gated registers and the    370.7        44.3    16.1    6.22        +33.0 / +23.2   8.01    7,076
       register port's inputs
K      H, and the hold pass again on ``mem_rdata``    370.7        44.3    16.1    6.22        see below       see     7,076
       alone at 19 ps                                                                                          below
=====  =============================================  ===========  ======  ======  ==========  ==============  ======  ========

Trial A split 130 gates into 143 copies and took 10 ps off the insertion.
The sign-off groups equiv, rtl, structure, crossings and slack passed on
it; electrical failed on the ``scan_in[8]`` slew, and the clock check on
the SRAM lead (20.4 ps of 20) and the hold cells (7.51% of 7%). eqcheck's
one-to-one pairing first ended inconclusive on the copies;
``cloned_gates: allow`` lets a register be clocked by a copy of its gate
(``tools/equiv.sh``), and the proof passed with 37,591 registers paired.

The SRAM lead of 20.4 ps came from the weaker-buffer trim, which took the
first buffer size within its bounds and so kept a lead of 13.2 ps at the
estimate, near the 15 ps ceiling. Trial C keeps the size nearest the 8 ps
target and the hold repair pads only the ends that miss (209 cells against
6,078).

Trials D and E show how much the tree depends on the placement: moving 39
port buffers before the tree gave a tree with a BUFx4 on a trunk branch of
bank 2 (54 ps of slew), 390.5 ps of insertion and 60.6 ps of skew. Moving
the buffers after the tree keeps the tree of trial C. Moving all 175 that
lay over 10 um from their pins (F) cost the register port's ready paths
11 ps of setup, since the placement repair had drawn those buffers towards
their logic; moving only the two over 100 um (G), which hold the slew
risk, kept them.

Trial G passed the sign-off groups equiv and electrical; slack failed on
one end, shift-mode hold at FF from ``csr_awaddr[8]`` to
``u_csr.write_word[6]`` at -0.02 ps: in shift mode the register port's
registers run on ``clk`` through the divider's gate and their own, 38 ps
after the register that the port budgets count from. Trial H lifts the
case analysis on ``scan_en`` in the shift pass, so that gated registers are
timed, and repairs the register port's inputs there: the pass found 49
ends under 9 ps and resized 50 cells. The sign-off groups slack and
electrical then passed on it: setup +28.9 ps at SS (bank 2's write buffer),
hold +7.6 ps at FF in mode ``func`` and +7.5 ps in mode ``shift``, both on
``mem_rdata[11]`` to its read data register, with the next register path at
+9.9 ps.

The sign-off command times that input path 9.8 ps tighter than the flow's
fast pass (+7.6 against +17.4 ps): each chooses its own register of the
clock's mean arrival for the port budgets, and the capture clock came
5.9 ps apart. A pass that took ``mem_rdata`` into the 9 ps round added
nothing. Trial K repaired those paths once more, alone, to 19 ps: 196 ends,
19 buffers and resized cells. Sign-off then read hold +7.9 ps at FF in
mode ``func`` (``mem_bvalid``) and +7.7 ps in mode ``shift``
(``csr_wdata[1]``), but setup fell to +12.5 ps on ``mem_rdata[115]`` and the
slew at its register reached 381 ps against 320 ps, since the fast session
cannot see the slow corner. Trial K is not kept.

3. The floorplan
================

The centre band between the two macro rows held 44.4% of its area in
cells after placement, against 31 to 37% in the bank channels, and
carried most of the overflow (run r18). Trial B caps the band at 40% in
global placement with a partial blockage that is removed afterwards: the
band then held 27.5% and the bank channels 42 to 45%, and the overflow
fell from 7,231 to 1,855 tracks. The clock tree then had farther sinks in
the channels, 375.2 ps of insertion (8.3 ps over trial A), and the
register port's ready paths lost 10 ps of setup; with the changes of D
(trial E) the insertion was 396.5 ps. The band cap is not kept: it trades
the overflow, which detailed routing absorbs with no violation, for the
insertion margin, which is a limit of the specification. The macro rows,
bank channels and pin table are unchanged.

4. Kept
=======

The release candidate is trial H: gate copies and the SRAM buffer choice in
``flow/cts.tcl``, the far port buffers moved at the start of
``flow/route.tcl``, the hold passes of ``tools/eco_hold.tcl`` and
``tools/eco_shift.tcl``, and the pairing of ``tools/equiv.sh``. Against
release 1.2 it gains 6.2 ps of insertion margin (9.3 ps of the 380 ps
limit, against release 1.1's 8.2 ps) and 6.9 ps of setup (+28.9 ps against
release 1.1's +18.1 ps), and keeps hold at FF at +7.6 ps, 0.3 ps under
release 1.1's +7.9 ps, on the memory port's read data.

5. Not done
===========

- Hold at FF stays under release 1.1's margin in release 1.2.1 (+7.5 ps
  against +7.9 ps). The flow's fast sessions read the input paths up to
  10 ps looser than sign-off, and a repair that cannot see the slow corner
  broke setup and slew there (trial K). After the release run, trial L
  repaired ``mem_rdata`` alone at 19 ps in a session with both corners
  loaded, after the four routed passes of release 1.2.1 (a script outside
  the flow, not committed): 196 ends, 6 buffers and resized cells. The
  sign-off groups slack and electrical passed on it with setup unchanged
  at +20.8 ps and hold at FF +8.1 ps in mode ``func`` (a scan input), but
  +7.6 ps in mode ``shift`` from ``csr_wdata[9]`` to ``u_csr.write_data[9]``,
  a register-port input that the shift pass reads looser in the same way.
  The same two-corner round on the register port's inputs in mode
  ``shift`` is the next step; neither is in the flow yet.
- The insertion depends on the placement through the tree builder: 39
  moved buffers changed it by 22 ps (trial D). No stage bounds the tree's
  latest arrival after it is built.
- The band cap of trial B is the one floorplan change tried. Macro rows,
  bank channels and the pin table were not changed.
