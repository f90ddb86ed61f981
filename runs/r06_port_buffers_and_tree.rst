=======================================================
Run r06: port buffers, clock tree rework, routed repair
=======================================================

Run r05 left setup at -14.0 ps on the SRAM read paths, seven pins over the
slew limit, 52 ports with no buffer and, from the clock check of run r04,
391.9 ps of insertion against 380 ps. Run r06 is the flow of commits a520b46
and 969a0c6 on the frozen RTL (commit 5836bad), through fill and the GDS
merge. Figures are from the flow's own reports at the slow corner unless
another source is named.

Diagnosis
=========

Insertion. The latest clock pins of r04 were registers behind clock gates:
a leaf buffer, the gate (an LVT ICGx1, 44 ps) and two buffers of the gate's
own tree. The 4,105 gates come from synthesis in LVT. A tree-only trial on
r04's placement gave the latest arrival as 384.9 ps with the gates in LVT
and 367.7 ps with them in SLVT, and the mean from 363.7 to 343.9 ps. A trial
that left the SRAM clock pins on the tree builder's own balancing with a
useful-skew allowance of 20 ps reached 401.7 ps and was dropped.

SRAM read paths. In r04 the macro clock of bank 1's data macro arrived 9 ps
after its capture register's before derates, and 33 ps after it with them.
The SRAM buffers hung ahead of the nearest leaf buffer gave leads between
-10.5 and +11.8 ps over their bank's median register arrival.

Ports. ``buffer_ports`` with RVT BUFx4 cells put a buffer on every port but
left the AXI ready outputs, which follow their valid inputs through one
complex gate, with 155 ps less about 50 ps of derate on the reference clock.
The first trial (RVT port buffers) placed at -37.8 ps on ``csr_wvalid`` to
``csr_arready``; with SLVT buffers it was -16.7 ps after the tree and
-8.1 ps after the routed repair, on ``csr_arvalid`` to ``csr_wready``,
``gpu_wvalid`` to ``gpu_arready`` and ``gpu_awvalid`` to ``gpu_wready``,
with every register path met (+8.0 ps on the SRAM read). The register
port's pins stood over bank 0's low data macro, so that legal placement put
their buffers and gates 25 um aside, and the wires took about 45 ps.

Fixes
=====

- Port buffers in SLVT (BUFx4 on inputs, BUFx6f on outputs), and a buffer
  by ``insert_buffer`` on ``test_mode``, which ``buffer_ports`` leaves out
  under case analysis.
- The register port's pins at the mouth of the 18 um channel between the
  north row's waiter macros, and the gates between each ready output and its
  valid inputs moved next to their ports before legal placement.
- Clock gates swapped to SLVT before the tree.
- Each SRAM clock buffer fed from the tree buffer input pin, within 80 um,
  whose arrival gives the SRAM about 10 ps of lead over its bank's median
  register arrival, chosen on the placement estimate in three rounds.
- ``repair_design`` with a 10% slew margin at placement, and a new stage,
  ``make eco``, that repairs on extracted parasitics and reroutes
  (``tools/eco.tcl``).

Results
=======

====================  ===================  ==============  ===========================
Stage                 Setup WNS / TNS      Hold SS / FF    Other
====================  ===================  ==============  ===========================
Placement             +1.8 ps / 0          n/a             69% of the core
Tree and repair       +0.4 ps / 0          +10.5 / +0.3    tree 305.6 to 340.2 ps at
                                                           the estimate, skew 34.6 ps
Routed, extracted     -18.1 ps             +3.2 (worst)    0 router markers
Routed repair         +3.6 ps / 0          +16.6 / +2.5    0 markers, 72% of the core
====================  ===================  ==============  ===========================

The routed miss before the repair was on ``csr_wvalid`` to ``csr_arready``;
the repair's first round closed it and its second changed nothing. The
worst setup path after it runs from bank 1's low data macro into
``w_store`` (+3.6 ps). The SRAM leads at the tree's estimate lie between
-2.7 and +12.1 ps.

Global routing ended with no gcell edge short of tracks, and 14,177 tracks
over the capacity less the 25% adjustment that the flow reserves on M2 to
M7; the detailed router's first pass had 25,694 violations and its last 0.
The final DEF has 368,657 components with fill.

Own checks on the final layout
==============================

``make clock-check`` at both corners in both modes, ``make scan-check``,
``make xcheck`` and ``make equiv`` were run on this layout:

=====================  ==================  ==================  =========
Item                   Slow corner         Fast corner         Limit
=====================  ==================  ==================  =========
Insertion              383.1 ps (miss)     267.4 ps            380 ps
Insertion, divider     356.2 ps            240.6 ps            450 ps
Skew                   65.1 ps (miss)      56.7 ps             60 ps
SRAM clock lead        17.4 ps             10.9 ps             20 ps
SLVT share             16.31%              16.31%              35%
Hold buffers           4.88% of cell area  4.88%               7%
Utilization            63.00%              63.00%              63%
=====================  ==================  ==================  =========

The figures are the same in func and shift mode. The latest pin is a
register of ``g_bank[1].u_bank.retry_op`` behind a clock gate, whose last
BUFx4 takes 72 ps on the routed wires; the earliest is in the GPU port, near
the clock's corner. The tree's estimate had 305.6 to 340.2 ps, so the routed
wires and the 5% derate add about 40 ps to the latest pin. Both misses stand
in ``signoff/pending``. The clock check's self-test rejects both of its bad
layouts (a missing leaf buffer, an SRAM clock pin hung on the port's net).
The scan shift passes through all 16 chains of 2,429 flops, the four-state
reset simulation finds no unknown control output, and both equivalence
proofs pass (5,031 and 95,059 points).

Trials not taken
================

Two trees were tried on this placement and taken through routing, outside
the committed flow. With BUFx12 as the smallest tree buffer the estimate
rose to 332.7 to 367.8 ps and the trial was stopped. With sink clusters of
at most 25 um the estimate was 324.0 to 348.7 ps (24.7 ps of skew); routed
and repaired it met setup (+1.2 ps) and hold (+0.8 ps), and the clock check
read 53.4 ps of skew but 383.9 ps of insertion and 20.4 ps of SRAM lead,
because two SRAM clocks arrived 20 to 30 ps away from their estimate. The
register tree of that trial is the better start for the next run, with the
SRAM feeds chosen on routed arrivals.

The routed picture ``layout.png`` in this folder comes from this run.
