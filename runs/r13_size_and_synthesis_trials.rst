=========================================================
Run r13: where the cells go, and the synthesis trials
=========================================================

Release 1.0 signs off at four banks; eight banks synthesized to 217,594 cells
in run r01, about twice what a whole sign-off run holds on this machine. Run
r13 measures where the cells and register bits go at both sizes, then tries
the recovery that the synthesis script alone can make, with no change of
function: the register polarity, the smallest gated group, and the cells that
synthesis may use; then one change of the RTL, the shared eviction buffer,
and the clock-tree fix that its layout needed. The RTL is that of release 1.0
up to section 5. The measurement is
``make size-report`` on commit 6923740 (the flow's synthesis at four banks
and one at ``NUM_BANKS = 8`` with the same script); the trials are syntheses
of the same RTL with one setting of ``tools/synth.tcl`` changed at a time,
and layout trials on copies of the flow of that commit, run through routing
and the routed repair with four to six threads each.

1. Where the cells go
=====================

``make size-report`` gives per unit and per register group the register
bits, the clock gates that drive them, the inverters right behind them and
the logic that reads them (a logic cell belongs to the group that drives most
of its inputs, so the selection in front of a buffer counts with the buffer).
Areas are cell areas at synthesis, macros apart.

=================  ==========================  ==========================
Unit               Four banks: cells (bits)    Eight banks: cells (bits)
=================  ==========================  ==========================
banks, all         84,835 (25,256)             174,718 (50,480)
stash port         7,548 (4,015)               8,181 (4,023)
memory port        5,889 (3,082)               10,010 (5,494)
GPU port           5,734 (3,004)               5,805 (3,021)
coalescer          5,119 (1,667)               6,386 (2,163)
port logic         3,765                       6,176
wait port          2,830 (1,370)               2,900 (1,382)
register port      1,753 (467)                 1,778 (467)
resets, divider    597 (5)                     707 (5)
all                118,070 (38,866)            216,661 (67,035)
=================  ==========================  ==========================

At both sizes the netlist holds 4,105 and 6,993 clock gates, 14,291 and
26,802 inverters right behind registers, and 20,529 and 36,712 um2 of cells.
A bank costs 21,209 cells at four banks and 21,840 at eight; the rest of the
block grows by 6,000 cells from four banks to eight, mostly the memory
port's eviction buffers (one line a bank) and the port logic.

The largest register groups at eight banks, each with the logic that reads
it (cells summed over the banks):

====================================  ======  ======  =========  =======
Group                                  Bits   Gates   Inverters   Cells
====================================  ======  ======  =========  =======
bank data stage ``d_op``               1,696       0      1,056   15,038
bank line queue (2 places)             9,136   1,152          0   14,899
bank tag stage ``t_op``                1,696       0      1,696   12,131
bank write-back stage ``w_op``         1,040       0        794   11,671
bank GPU queue (4 places)              6,304     800          0   10,544
bank response register ``rsp_data``    1,024     136      1,024   10,338
bank write buffers                     4,096     512      4,097   10,108
bank ``w_half_old``                    2,048     256      2,039    9,490
bank fill buffer                       4,096     512      4,096    8,718
memory port eviction buffers           4,096     520          0    6,501
bank present bits                      2,048       0      1,598    5,174
bank dirty bits                        2,048       0      1,821    5,154
stash port line slots (6)              3,072     384          0    4,993
====================================  ======  ======  =========  =======

The three pipeline stages count the atomic ALU, the merge and the forwarding
compares that read them; the response register counts the GPU port's
selection of the 16 response entries that reads it. The full tables are in
``build/size/banks4.rpt`` and ``banks8.rpt`` after ``make size-report``.

2. Register polarity
====================

The only flops with a scan twin (``DFFHQN``, swapped for ``SDFH`` in layout)
drive QN alone, so a register whose reader wants its true value pays for an
inverter unless the reader can take the complement. At four banks 13,808 of
the 19,873 ``INVx1`` cells are driven by a register.

* Without ``-same_polarity`` the synthesis gave the same netlist (118,086
  cells, the same cell counts) at both sizes: under the register policy
  ``keep`` no register stored its complement, so the flag is not what places
  the inverters.
* The inverters stay because the readers are non-inverting cells (``AO32``,
  ``AO332``, ``AO222``: 5,076 inverters feed ``AO32`` pins ``A2`` alone). The
  inverting forms of these cells in the kit are the small ``xp`` sizes,
  which the script barred for pin access as the platform does.
* Only 1,624 inverters lie between a register and registers alone, which is
  all that storing the inverted value in the RTL could remove.

Allowing the ``xp`` cells in synthesis lets it put the inversion into the
logic that reads the register:

=====================================  ==================  ==================
Synthesis, four / eight banks          Release 1.0         ``xp`` allowed
=====================================  ==================  ==================
Cells                                  118,070 / 216,661   119,047 / 215,552
Inverters right behind registers       14,291 / 26,802     7,262 / 12,042
All inverters                          20,557 / 39,371     13,324 / 22,419
Cell area, um2                         20,529 / 36,712     18,694 / 33,113
Slack estimate, ps                     -32 / -45           -41 / -81
=====================================  ==================  ==================

The count stays (the readers become ``OAI`` and ``AOI`` cells, one for one),
and the area falls by 8.9% and 9.8%.

3. Clock gates
==============

Synthesis gates every enable shared by eight bits or more. The table gives
the smallest gated group against cells at both sizes:

=========  ============================  ============================
Least      Four banks: cells, gates,     Eight banks: cells, gates,
bits       gated bits                    gated bits
=========  ============================  ============================
4          119,030; 4,843; 32,204        215,795; 8,251; 54,861
8 (1.0)    118,070; 4,104; 32,027        216,661; 6,992; 54,640
16         117,502; 2,003; 30,627        211,311; 3,404; 52,200
32         116,831; 1,037; 30,310        209,003; 1,765; 51,867
64         120,141; 479; 26,874          215,701; 815; 45,903
=========  ============================  ============================

(Cells here are synthesis's own count, which adds the 16 or 32 macros.) At 32
the gate count falls by three quarters and the cells by 1.1% and 3.5%. At 64
so many bits lose their gate that their multiplexers cost more than the
gates saved.

The layout decides. A flow trial with 32 bits at least (four banks) gave, at
the slow corner in mode ``func`` (``make clock-check``):

======================  ===========  ============
Figure                  Limit        32 bits
======================  ===========  ============
Insertion               380 ps       498.1 ps
Through the divider     450 ps       418.6 ps
Skew                    60 ps        131.7 ps
Hold buffers            7% of area   10.28%
WNS after the repair    0            -161.2 ps
Hold at FF              0            -4.2 ps
Global-route overflow   (row open)   52,689 tracks on 48,349 edges
Router markers          0            54
======================  ===========  ============

A gate of 32 bits or more drives registers spread over a wide area, and the
tree builder hangs them on one long net behind the gate (the cause run r08
found for the latest registers at eight bits). The same setting beside the
``xp`` cells gave 434.6 ps of insertion and 73.5 ps of skew. The smallest
gated group stays at eight bits, the size the tree was built for; a larger
one needs a tree that splits the gate's registers by place first.

4. ``xp`` cells in the layout
=============================

A flow trial with the ``xp`` cells allowed in synthesis and barred in the
layout's repair as before (commit 6923740 with that one change) reached the
routed repair, then the sign-off command's slack, electrical, power and IR
checks and ``make clock-check``. The same change in both synthesis and
repair was tried first: the hold repair then put ``HB1xp67`` delay cells on
the AXI ready feedthroughs and left 25.5 ps of setup missed at
``gpu_wready``, so the repair keeps them barred.

The table below compares the trial with the release layout of run r12. Slack
and power are the sign-off command's, clock figures ``make clock-check``'s,
overflow the router's after its repair.

==================================  ================  ================
Figure                              r12 (1.0)         ``xp`` trial
==================================  ================  ================
Utilization at the floorplan        63.03%            60.92%
Global-route overflow (adjusted)    11,585 tracks     7,394 tracks
Router markers after the repair     0                 0
Setup, SS, worst of both modes      +18.8 ps          +7.1 ps
Hold, FF, worst of both modes       +4.9 ps           -0.1 ps (shift)
Insertion SS / FF                   369.6 / 262.5 ps  376.3 / 259.5 ps
Through the divider SS              357.9 ps          365.8 ps
Skew SS / FF                        47.8 / 41.0 ps    45.9 / 39.0 ps
SRAM lead SS                        12.9 ps           17.2 ps
Hold buffers, share of cell area    5.01%             4.69%
Power at the workload               173.6 mW          170.9 mW
==================================  ================  ================

The worst setup path is the register port's ``csr_arvalid`` to
``csr_awready`` feedthrough on ``reg_clk``. Hold missed by 0.1 ps at FF in
mode ``shift`` alone, at ``csr_wdata[17]``: the routed repair timed the
functional mode, where the register port's inputs count from the mean
arrival of ``reg_clk``, and in shift mode they count from that of ``clk``.
A second repair pass under the shift constraints (now ``make eco``) added
132 hold buffers on that trial's database; the sign-off slack check then
passed in both modes at all corners, with +6.5 ps of setup at SS and +2.6 ps
of hold at FF in shift mode (+7.9 ps in func).

The ``xp`` cells take 1.5% off the power and a third off the global-route
overflow, and the clock tree still meets its limits with less margin for
insertion (3.7 ps) and the SRAM lead (2.8 ps). They become the synthesis
setting (commit 3f1b1f1).

5. Buffers
==========

The specification derives each buffer from the ordering rules, the
throughput of one atomic and one stash a cycle and the latencies. Three
kinds of buffer were held against that derivation.

* The memory port's eviction buffers, one line a bank (6,501 cells at eight
  banks). The derivation gave one a bank only because eviction lines arrive
  on the line bus without flow control. The banks already admit a
  line-producing operation only with a reserved place in their line queue,
  so the line-bus arbiter can hold a bank back. Commit ed859c6 keeps one
  buffer for all banks: each bank tells the arbiter which of its queued lines
  are evictions (``line_evict``, in step with ``line_count``), and the
  arbiter passes over a bank whose next line is an eviction while the buffer
  is taken. A 42-bit register a bank keeps the line of its outstanding write
  for the error report, since the buffer is reused before the B response.
  The writeback rate falls from one line in five cycles to one in seven, and
  the bench's random run, the one with most evictions, took 40,687 cycles
  against 38,551 (5.5% more); the other runs changed by under 1%.
* The stash port's six line slots and output register, which hold a line
  that the bank's line queue held before (6,081 cells). Seven places follow
  from the seven cycles for which an egress credit is out, and the bench
  reads seven egress slots in use from ``STATUS`` with ``stash_ready`` low,
  so they stay. The bank's two-place line queue decouples its fixed pipeline
  from the shared bus and stays too.
* Request fields carried through stages that never read them. Synthesis
  already removes every register bit that nothing reads (332 bits of the
  write-back stage ``w_op`` at four banks, 360 in all); the fields that
  remain are read in their stage or a later one.

With the eviction buffer shared, the bench (12 runs), coverage (99.35% of
lines, 98.83% of branches), the mutants (30 of 30, 19 of 20), the meeting
checks, the reset check and both protocol models passed; the message model
now lets another bank's eviction hold the buffer once while this bank's
waits (11,705,460 states), and each broken variant still fails with a
counterexample of the same length.

6. Clock gates in the layout
============================

The first layout of the shared eviction buffer missed the insertion limit:
384.6 ps at SS against 380 ps, at ``g_bank[3].u_bank.wake_queue.entries[2][8]``.
Its clock path ran through ``clockgate$_2613`` at (139.8, 88.8) um, whose
eight registers span 93.6 um, and the buffer that the tree builder put at the
gate drove a leaf buffer 60 um away::

    clockgate$_2613/GCLK      ICGx1_ASAP7_75t_SL   313.7 ps
    clkbuf_0__043571_/Y       BUFx24_ASAP7_75t_SL  344.6 ps  at (140.2, 89.9) um
    clkbuf_leaf_0__043571_/Y  BUFx4_ASAP7_75t_SL   384.3 ps  at (80.0, 91.0) um

83 gates had a register more than 50 um away. The clock-tree stage now moves
each gate to the centre of its registers before the tree (commit 3abf688),
which halves the distance to the farthest one. That layout gave 376.2 ps of
insertion, 365.1 ps through the divider, 49.0 ps of skew and 11.7 ps of SRAM
lead at SS, with 8,561 tracks of global-route overflow.

7. Result at both sizes
=======================

Each step's synthesis at both sizes, from ``make size-report`` (cells without
the macros, cell area at synthesis):

=========================  ==================  ==================  ==================
Step                       Cells, 4 / 8        Registers, 4 / 8    Area um2, 4 / 8
=========================  ==================  ==================  ==================
Release 1.0                118,070 / 216,661   38,866 / 67,035     20,529 / 36,712
``xp`` cells               119,047 / 215,552   38,866 / 67,035     18,694 / 33,113
One eviction buffer        115,903 / 210,359   37,373 / 63,490     18,088 / 31,769
=========================  ==================  ==================  ==================

The eviction buffer alone, without the ``xp`` cells, gave 116,204 and
208,205 cells. Eight banks stay at 210,359 cells, far above the 110,000 that
a whole sign-off run holds on this machine. What holds them is the bank:
176,176 of those cells, 22,022 a bank, where a block of 110,000 at eight
banks leaves about 9,500 a bank beside the 34,183 cells of the shared units.
Of a bank's cells in the eight-bank netlist of release 1.0 (section 1), its
three pipeline stages with the logic that reads them
(the atomic ALU, the merge and the forwarding compares) take about 4,900,
the two-place line queue 1,860, the four-place GPU queue 1,320, the write
and fill buffers 2,350, ``w_half_old`` 1,190, the present and dirty bits
1,290 and the response register with the GPU port's selection behind it
1,290. None of these is a buffer beyond what the derivation needs, so the
eight-bank target needs a bank built another way (present and dirty bits in
the state macro, fewer copies of the request through the stages), not a
smaller buffer.
