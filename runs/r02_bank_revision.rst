===========================================
Run r02: bank revision for timing and size
===========================================

The bank was revised after run r01 and synthesized again at four banks with
the same script and inputs.

Cause and fix
=============

The write-back stage decided the waiter update and the wake, and decoded set
and way into the 256 present bits in the same cycle (-476 ps placed at eight
banks). The decision is now registered, and the present and dirty bits are
written one cycle later from a one-hot decode. Victim choice excludes ways
with an update in that stage, and the data stage forwards it. The data stage
also lost its forwarding compare, because the tag stage now registers a
one-hot word select and the choice between result register, write-back half,
write buffer and SRAM.

The line queue went from three entries to two, because an admitted line read
holds its place for three cycles with an immediate grant, so two places let a
bank send a line every other cycle, and four interleaved banks need one every
four. The wake queue went from four entries to three. Two entries slowed a
stream of atomics to one bank to two in three cycles.

Results
=======

The table compares the synthesis reports before and after.

======================  ==========  ==========
Figure                  r01         r02
======================  ==========  ==========
Cells                   120,954     114,178
Registers               39,289      36,421
Worst slack (estimate)  -497 ps     -321 ps
Bank endpoints < -100   1,524       89
======================  ==========  ==========

The remaining bank paths run from the tag stage's valid and hit outcome into
the queue counters and the miss state. Outside the bank, ``gpu_arvalid`` into
the GPU port's offer logic is at -272 ps. Placed timing was not run on this
netlist.
