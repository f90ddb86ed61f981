=========================================
Run r01: first synthesis at eight banks
=========================================

The first synthesis read the whole RTL at ``NUM_BANKS = 8``, with all 32 SRAM
macros, against the 900 ps clock at the slow corner (commit 1bad6cb, before
the bank's present-bit stage was added). It answers whether the planned size
of about 85,000 cells holds and whether the block fits a whole sign-off run on
this machine, which takes a flat ASAP7 level up to about 110,000 cells.

Results
=======

The synthesis report gave these figures.

==========================  ==============  =============
Figure                      8 banks         4 banks
==========================  ==============  =============
Cells                       217,594         120,954
Registers                   68,817          39,289
Clock gates                 7,948           4,520
Area, cells and macros      104,324 um2     54,362 um2
Worst slack (estimate)      -463 ps         -497 ps
==========================  ==============  =============

Registers dominate. At eight banks the largest groups were the bank line
queues (13,752), the bank request queues (6,368), the memory port's eviction
buffers (5,494), the stash port's seven line slots (4,023) and the GPU port's
response queue (3,068). Every group stores what the ordering rules and the
throughput need, so none was cut. Almost every register has an inverter
behind it, because the only flops that have a scan twin drive QN alone.

A placement of the eight-bank netlist (flow run of the same commit) reached
341,548 instances, 100,000 of them repair buffers and inverters, with a worst
slack of -476 ps.

Decision
========

The block is built with ``NUM_BANKS = 4``, the lower end of the range that the
architects accept, because eight banks give twice the cells that a whole
sign-off run can hold on this machine. Four banks keep the throughput of one
atomic and one stash a cycle, halve the cache to 1,024 lines and use 16 SRAM
macros in place of 32. The planned size is corrected to the measured count,
and no function was removed to reach it. The macro count of the requirements
stays listed as unmet.

Follow-up
=========

The worst paths at both sizes ran from the bank's write-back stage into its
waiter-present bits and from the data stage into the result register. The
next revision of the bank registers the present and dirty update one stage
later, picks the forwarding source in the tag stage, and shortens the line and
wake queues (run r02).
