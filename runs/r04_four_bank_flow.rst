=============================================
Run r04: four-bank floorplan to routed layout
=============================================

The flow ran at the RTL's default of four banks, with the floorplan reworked
for 16 macros, through routing, fill and the GDS merge (flow scripts of
commit b1a2cd4, RTL of commit e76e004). Figures come from the flow's own
reports at the slow corner, except where the own checks are named.

Floorplan
=========

The outline follows from 63% starting utilization over 20,501 um2 of
synthesized cells and 34,186 um2 of macros: core 362.07 x 239.76 um, die
367.47 x 245.16 um (3:2). Three macro rows of 84 um do not fit 240 um, so the
data macros stand in two rows at the north and south edges, banks 0 and 1
north and 2 and 3 south. A bank's two data macros face across a 74 um channel
that also holds its tag macro, and each row's two waiter macros face each
other between the banks. A first version put the tag macros in pairs in the
centre band. Global routing then overflowed on M6 by 30,460, because above
the macros only M6 runs east-west and the tags closed the band's lower
layers where the rows close them too. With the tags in the bank channels the
band is free for the GPU, stash and wait logic.

Clock tree
==========

An LVT tree from the south-west corner gave 420 to 453 ps of insertion. An
SLVT tree with a BUFx24 root, and one BUFx24 for each SRAM clock pin fed ahead
of the nearest leaf buffer, gives 333 to 366 ps after the tree. Hung straight
on a leaf, the SRAM pins had reached 502 ps.

Results
=======

The table follows the design through the stages.

====================  ===================  ==============  =====================
Stage                 Setup WNS / TNS      Hold SS / FF    Other
====================  ===================  ==============  =====================
Synthesis             -29 ps (estimate)    n/a             117,985 cells
Placement             -8.1 ps / -8.1 ps    n/a             68% after scan and taps
Tree and repair       -4.7 ps / -4.7 ps    +6.6 / +0.3 ps  164,164 cells
Routed, extracted     -15.0 ps / -163 ps   +14.6 / +0.8    0 router violations
Final, after fill     -15.1 ps / -166 ps   +14.6 / -0.2    171,476 cells
====================  ===================  ==============  =====================

The worst setup path runs from a data macro of bank 1 through the word
select and the ALU into ``w_result``: 240 ps of derated macro clock-to-output,
125 ps of word select, about 300 ps of ALU and 107 ps of buffering. The macro's
clock arrives 33 ps after the capture register's once derates count, so the
next run hangs each SRAM clock pin 10 to 15 ps early, within the 20 ps that
the specification allows.

The AXI readiness paths from ``gpu_*valid`` to ``gpu_*ready`` and from
``csr_*valid`` to ``csr_*ready`` are combinational by the acceptance rule.
They have about 95 ps for setup at the slow corner and need about 40 ps for
hold at the fast corner, a window that the 2.5 slow-to-fast delay ratio of
their two or three gates closes within a few picoseconds. They are met after
routing, but a registered ready would remove the conflict.

Own checks and sign-off
=======================

The floorplan check passes all items and rejects its two bad inputs. The
sign-off command's early check on the placed DEF gives SIGNOFF PARTIAL with
lock, taps, exceptions, constrained and sdc passed. The equivalence proofs
pass (RTL to synthesized netlist, 5,031 points in 27 s; synthesized to final
netlist, 95,059 points in 6 s). A whole sign-off run was not made on this
layout.

The picture ``layout.png`` in this folder is the routed picture that
``make image`` draws, scaled to 720 pixels wide.
