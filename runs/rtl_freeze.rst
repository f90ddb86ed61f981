==========
RTL freeze
==========

The RTL is frozen at commit 5836bad, the last commit that changed ``rtl/``.
Later commits touched only the bench (more runs against surviving mutants),
the flow, the checks and the documents. From here on the outline below is
fixed for closure, and any change to the RTL would be an ECO on the frozen
database, as the requirements' Tools paragraph describes.

Synthesized size at freeze
==========================

Figures from the synthesis of the frozen RTL (``make synth``, report
``build/flow/synth/cells.rpt`` and the floorplan log), unchanged since
run r04:

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Cells                           117,985, of which 38,866 registers and 16 SRAM
                                macros
Standard-cell area              20,501.3 um2
SRAM macro area                 34,186.3 um2 by the LEF outlines (8 x
                                fakeram7_256x256, 4 x fakeram7_64x256,
                                4 x fakeram_256x128); 33,588.5 um2 by the
                                Liberty areas
Total                           54,687.6 um2 by the outlines
==============================  ===============================================

Outline
=======

The 3:2 outline that 63% starting utilization gives over that area, as the
floorplan stage computes it (``flow/floorplan.tcl``) and the floorplan check
measures it:

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Core                            362.07 x 239.76 um (86,809.9 um2), at 2.70 um
                                from each die edge
Die                             367.47 x 245.16 um
Aspect ratio                    1.51 (core), 1.50 (die)
Starting utilization            63.00% (54,688 of 86,810 um2, taps and end caps
                                left out)
==============================  ===============================================

The outline is the same in runs r04 and r06; run r06 moved only the register
port's pins within the north edge.

Change after freeze
===================

One change was made to the RTL after freeze, in commit 1b6b6ca, with a
failing bench case as its reason. The directed case
``test=wake_place_deadlock`` stopped for good in 6 of 32 attempts: a bank's
victim choice waited for a wake place while it held back the line reads that
the full coalescer needed to drain. The bank now lets a miss hold its wake
place from tag compare, so the choice never waits (Guadiana-ESU
Specification, section 6.4). The change touches ``esu_bank.sv`` alone and
adds no register, and the cells grew by 27.9 um2 to 20,529.2 um2. Run r10
laid the change out in an outline derived again from the netlist, three
sites wider than frozen, which the die-area goal rejected. Since commit
a5651d3 the floorplan keeps the frozen outline, at 63.03% utilization
(run r11).

Release 1.1
===========

The RTL of release 1.1 is frozen at commit ed859c6, which shares one
eviction buffer among the banks (run r13). It is the only RTL change since
release 1.0. The outline of release 1.0 is kept, and the utilization is
reported instead of held at 63%.

The table below gives the synthesis of the frozen RTL with the script of
release 1.1, which allows the ``xp`` cells (``make size-report`` and the
floorplan log).

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Cells                           115,903 and 16 SRAM macros; 37,373 registers,
                                3,918 clock gates
Standard-cell area              18,088.2 um2
Utilization of the frozen core  60.22% at the floorplan
Eight banks                     210,359 cells and 32 macros; 63,490 registers
==============================  ===============================================

No RTL change has been made after this freeze.

Release 1.2
===========

The RTL of release 1.2 is frozen at commit 0600c5f. It holds the rebuilt
bank of run r17 and one change for timing from run r18: the wake queue
forms its next count, credits and flags for both outcomes of the late push,
and the waited word is chosen by a one-hot select registered a stage
earlier. Both keep the function. The outline of release 1.0 and every pin
of release 1.1 are kept.

The table below gives the synthesis of the frozen RTL (``make size-report``
and the floorplan log).

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Cells                           109,362 and 16 SRAM macros; 34,009 register
                                bits, 3,582 clock gates
Standard-cell area              16,669.6 um2
Utilization of the frozen core  58.58% at the floorplan
Eight banks                     195,060 cells and 32 macros; 56,762 register
                                bits
==============================  ===============================================

No RTL change has been made after this freeze. Release 1.2.1 (commit
9300abb) is built from this RTL and changes the layout flow only: its
synthesized netlist is byte for byte the one of release 1.2, and the clock
tree stage adds 143 copies of clock gates to the layout's netlist (run r20). Release
1.2.2 (commit 3623371) is built from it too and adds a hold pass on the
inputs to the layout flow (run r22).

Release 1.2.3
=============

Two changes were made to the RTL after the freeze of release 1.2, each with
a failing case of the locked bench as its reason (run r24).

* ``esu_bank.sv``: a registration that has lost seven arbiter slots to GPU
  requests goes before the next one. The ``race`` run failed with
  ``registrations to banks 0 and 3 offered at cycle 6831 not answered while
  the GPU sent reads to bank 0 at one a cycle``, and the same for
  decrements, because the arbiter took a registration only when no GPU
  request was ready.
* ``esu_mem_port.sv``: a failed fill is counted and captured once, at its
  last beat. The ``errors`` run failed with ``memory read error on both
  beats of a fill counted once: register 03c expected 00000002, seen
  00000003``, because every failed R beat was one error report.

The function is otherwise unchanged, and the ports, registers and port
budgets stay. The table below gives the synthesis of this RTL.

==============================  ===============================================
Item                            Figure
==============================  ===============================================
Cells                           109,648 and 16 SRAM macros; 34,025 register
                                bits (12 for the four banks' slot counts, 4 for
                                the memory port's first-beat flags)
==============================  ===============================================

