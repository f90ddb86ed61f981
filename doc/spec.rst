==========================
Guadiana-ESU Specification
==========================

.. sectnum::
   :depth: 2

Design
======

Guadiana-ESU holds the SoC's signal lines between the GPU and the coherent
interconnect of the 16-core CPU cluster. The GPU updates 64-bit signals with
AXI5 atomics. A CPU core registers a wait on a signal through the wait port and
is answered with the signal's current value. When a later write to the line
meets a stored condition, the block pushes the whole 64-byte line out of the
stash port with the mask of the cores to wake, and the interconnect issues it
as a CHI stash write. Lines are cached in banks of SRAM, filled from memory and
written back to it over an AXI5 manager port. Registers sit on an AXI4-Lite
port at half the core clock.

The block is built flat as one level, ``guadiana_esu``, on ASAP7 with a 900 ps
core clock. Its sizing parameter ``NUM_BANKS`` is 8, and 4 is also legal
because the bank is selected by address bits. At 8 banks the block has 32 SRAM
macros and an estimate of 85,000 cells. Figures in this document are for 8
banks unless a figure for 4 is given beside them.

The block diagram below shows the units and the internal buses of section 4.

::

   gpu_* <-> esu_gpu_port ==requests==>  +-------------+ <==registrations== esu_wait_port <-> wait_*
                          <==responses== |  esu_bank   | ==answers========>
                                         |  x 8        |
             esu_coalescer <==wakes===== |             | <==fill beats===== esu_mem_port <-> mem_*
                           ==line reads> |             | ==fill requests==>      ^
                                         +-------------+                         |
                                                | line bus (evictions) ----------+
                                                +--> esu_stash_port --> stash_*

   csr_* <-> esu_csr (reg_clk)      clk --> esu_clock_divider --> reg_clk, reg_clk_phase

GPU requests and registrations are steered to a bank by address. Each bank
runs every operation through one four-stage pipeline, answers the two ports on
buses of its own and sends wakes to the coalescer, which merges them per line
and sends line reads back. Lines travel on the shared line bus to the stash
port, and dirty victims on the same bus to the memory port. What is seen at the
ports and registers is specified in Guadiana-ESU Interface.

Function
========

Atomics and plain accesses
--------------------------

The GPU port accepts one request a cycle. A request is a 64-bit atomic (add,
clear, set, swap, compare, and signed and unsigned minimum and maximum) or a
plain read or write of one 16-byte beat within a line. Encodings, errors and
response rules are given in Guadiana-ESU Interface, section 2.

In the bank an atomic reads the 256-bit half-line that holds its signal,
selects the 64-bit word, computes the new value in the atomic ALU
(``esu_atomic_alu``) and writes the merged half back through the half's write
buffer. The response carries the original value. The write takes place even
when the value does not change, because it still counts as a write for wakes.
The result of one atomic reaches the next atomic on the same line in the
following cycle, by a forwarding path from the result register to the ALU
input, so atomics to one signal run at one a cycle. A plain write is a read,
merge and write of its half with the byte enables of its beat. A plain read
returns its 16-byte beat.

Waits and wakes
---------------

A registration carries a signal address, a core number, a condition and a
64-bit threshold. It reads the signal in pipeline order with the atomics on its
line and is answered with the current value and with whether the condition
holds. A registration whose condition holds is not stored. Otherwise the core
is added to the waiter entry of the line. There is one entry per cached line,
holding a core mask, a condition, a word index, a threshold and a flag (any)
that turns the entry into a wake on any write to the line. A registration that
differs from the stored entry in word, condition or threshold sets the flag, so
merging never loses a wake, at the cost of spurious ones.

After every write to a line its entry is checked in the write-back stage. The
entry fires when the flag is set, or when its word lies in the written half and
its condition holds on the new value. A firing entry sends its mask to the
coalescer as a wake for the line and is cleared.

Coalescer and stash
-------------------

The coalescer (``esu_coalescer``) holds 16 pending stashes, each a line
address, a core mask and an issued flag. A wake for a line with an unissued
entry ORs its mask into that entry. Any other wake allocates a free entry.
Entries issue oldest first, each by sending a line read to its bank, and an
entry frees at issue. Issue needs an egress credit, and a new entry with no
older unissued entry issues in the cycle it is allocated.

The line read passes the bank pipeline like any other operation and looks the
tag up by address, so no line is pinned while a stash is pending. The line is
read with every earlier write to it merged from the write buffers, so the
newest value goes out. The stash port (``esu_stash_port``) holds seven egress
slots and gives the coalescer one credit for every free slot.

Memory side
-----------

Each bank has one miss register and so at most one miss outstanding. The
memory port (``esu_mem_port``) carries a fill as one AR with
two 256-bit R beats and a writeback as one AW with two W beats, with the bank
number as ID. A GPU request or registration that misses picks a victim in its
set (section 6.3). A dirty victim is read through the write buffers and written
back. The fill then writes the line and its tag, and the missing operation is
replayed as an ordinary request. A stash line read that misses does not
allocate. Its line is fetched from memory and passed to the stash port
directly.

Address map and memories
========================

Every 48-bit byte address can be cached, and the address splits as shown in the
table below.

================  ==============  ==============
Field             8 banks         4 banks
================  ==============  ==============
line offset       5:0             5:0
word index        5:3             5:3
half              5               5
bank              8:6             7:6
set               14:9            13:8
tag               47:15           47:14
================  ==============  ==============

Each bank holds 64 sets of four ways, 256 lines in all, in the macros listed
below.

=======================  =====================  =========  ========  =====  ============  ==========
Role                     Macro                  Words      Per bank  Total  Size (um)     Index
=======================  =====================  =========  ========  =====  ============  ==========
line data, halves 0, 1   ``fakeram7_256x256``   256 x 256  2         16     33.25 x 84.0  {set, way}
tags, valid, pointer     ``fakeram7_64x256``    64 x 256   1         8      33.25 x 46.8  set
waiter table             ``fakeram_256x128``    256 x 128  1         8      16.72 x 84.0  {set, way}
=======================  =====================  =========  ========  =====  ============  ==========

Half 0 of a line holds bytes 0 to 31 and half 1 bytes 32 to 63. A tag word
holds four 64-bit fields, one per way, with the tag and a valid bit, and the
set's round-robin replacement pointer. It is written by a fill and by
the invalidation sweep after a core reset. The dirty bit and the waiter-present
bit of every line change on ordinary traffic, so they are held in registers in
the bank (256 of each) and cleared by the core reset. A waiter word holds the
entry of one line, with the core mask (16 bits), condition (3 bits), word index
(3 bits), threshold (64 bits) and the any flag, 87 of its 128 bits. The
waiter-present bit is the entry's valid bit, so a wake or a victim clears an
entry by clearing that bit, without a write to the macro.

The macros have one port and no write mask. Every write is therefore a whole
word, and an atomic is a read, merge and write of one half. Their views give
218 ps from clock to output and 50 ps of setup and hold, at the typical corner
only. Read data is valid in the cycle after the access and is never used after
a cycle without one. Each macro type sits behind one wrapper
(``esu_sram_data``, ``esu_sram_tag``, ``esu_sram_waiter``), which is the only
place its name appears and which blocks writes while ``test_mode`` is 1.

Units and internal buses
========================

Units
-----

The RTL has one module per file. The table below gives each unit, its job and
its share of the cell estimate, which adds up to 84,500 cells.

======================  ==========================================================  ===========
Unit                    Job                                                         Cells
======================  ==========================================================  ===========
``esu_gpu_port``        AXI5 subordinate, atomic decode, errors, response queue     5,000
``esu_bank`` (x8)       input queues, arbiter, tag lookup, read-merge-write         7,500 each
                        pipeline, write buffers, waiter table and check, wake
                        queue, line queue, one miss, tag sweep
``esu_atomic_alu``      64-bit add, clear, set, swap, compare, minimum and          in the bank
                        maximum, one per bank
``esu_coalescer``       16 pending stashes, merge, issue of line reads              4,000
``esu_stash_port``      seven egress slots, stash handshake, line-bus arbiter       7,000
``esu_wait_port``       registration ingress, answers in registration order         1,500
``esu_mem_port``        AXI5 manager, fill requests and beats, eviction buffers     3,500
``esu_csr``             AXI4-Lite registers on ``reg_clk``, counters, errors        2,500
wrappers                SRAM wrappers, ``esu_clock_gate``, ``esu_clock_divider``,   1,000
                        ``esu_reset_pipeline``
======================  ==========================================================  ===========

Every signal that crosses the die is registered at its sender, and the receiver
registers what it takes, so nothing crosses the die and back in one cycle. Flow
control between units uses credits. The sender starts after reset with one
credit for each place at the receiver, spends one with each valid, and the
receiver sends a registered one-cycle credit pulse each time it frees a place.

Request buses
-------------

Three buses carry work into the banks. Each is one broadcast bus with one valid
per bank, and each bank has an input queue behind it, as listed below.

==============  =================  ==============================================  =======
Bus             Sender             Payload (bits)                                  Credits
==============  =================  ==============================================  =======
GPU requests    ``esu_gpu_port``   operation 4, address 48, data 128, byte         4
                                   enables 16, response slot 4
registrations   ``esu_wait_port``  address 48, core 4, condition 3, threshold 64,  2
                                   answer slot 2, probe 1
line reads      ``esu_coalescer``  line address 42, core mask 16                   2
==============  =================  ==============================================  =======

A registration with condition 6 or 7 is sent as a probe, which reads the value
and is answered but never stored.

Responses and answers
---------------------

Each bank has a response bus of its own to the GPU port (valid, 4-bit slot,
128 bits of data) and an answer bus of its own to the wait port (valid, 2-bit
slot, 64-bit value, met). These buses are point-to-point and have no flow
control, because a bank admits an operation only with a place reserved for its
result (section 6.4) and the ports hold a slot for every outstanding request.
The GPU port writes each response into its 16-entry queue by slot and returns
responses in acceptance order. The wait port does the same with four slots.

Wake path
---------

A wake leaves the write-back stage into the bank's wake queue. The registered
head of the queue (valid, line address, core mask) goes to the coalescer, which
has a two-entry wake FIFO for each bank and returns a credit for each place it
frees. The bank starts with two credits. When all 16 coalescer entries are
taken, the coalescer stops reading its FIFOs, no credits return, and wakes
collect in the bank wake queues (section 6.4).

Line bus
--------

Each bank has a line queue of three entries for stash lines and eviction lines.
The shared line bus carries one line a cycle toward the east edge, with a
valid, the destination (0 stash, 1 eviction), the line address (42 bits), the
stash mask (16), the line (512, byte 0 in bits 7:0) and the bank number (3). A
bank drives zeros unless it is granted, and the top ORs the bank outputs into
one bus that reaches both the stash port and the memory port.

The arbiter in the stash port grants the bus round-robin with the two signals
per bank given below.

==============  ==================  ==================================================
Signal          Direction           Meaning
==============  ==================  ==================================================
``line_count``  bank to arbiter, 2  registered, lines in the queue at this edge plus
                                    one if a line lands in the queue at the next edge
``line_grant``  arbiter to bank, 1  registered, at most one bank, drive the head of the
                                    queue in this cycle and pop it at the next edge
==============  ==================  ==================================================

The count runs one cycle ahead of the queue, so a line that lands at edge t is
on a free bus in the cycle after t. A grant issued at one edge pops the queue only
at the next, so the arbiter never grants bank b when the count of b less the
grant given to b in the previous cycle is zero. A stash line goes into an egress
slot, which is always free because the coalescer spent a credit for it. An
eviction line goes into the memory port's eviction buffer for its bank, which
is free because the bank has one miss at a time.

Fills and evictions
-------------------

A bank asks for a fill with a registered one-cycle request carrying the line
address, and has at most one outstanding. The memory port sends the ARs
round-robin with the bank number as ID. Every R beat is registered and
broadcast to all banks with the bank number, the beat number (0 for bytes 0 to
31) and its 256 bits. The addressed bank collects both beats in its fill
buffer. An eviction line is loaded from the line bus into the 512-bit buffer of
its bank and sent as an AW and two W beats. The B response of bank b returns to
it as a one-cycle ``evict_done`` pulse. The memory port sinks every R and B
beat in the cycle it is offered.

Pipeline schedules
==================

Bank stages
-----------

Each bank admits at most one operation a cycle from its arbiter, in this order
of priority: fill write (or the forward of a no-allocate fill), line read for a
stash or an eviction, replay of the miss, GPU request, registration. Every
operation, line reads included, passes the four stages below, so each macro is
accessed in one fixed stage and two operations never meet on a single-port
macro.

===========  =================================================================
Stage        Work
===========  =================================================================
arbiter      choice by priority, reservations, drain slots, tag macro address
tag compare  hit and way, victim choice on a miss, data and waiter macro
             addresses
data         macro output, word select, forwarding choice (macro word,
             buffered word or result register), ALU, result into the write
             buffer
write-back   write buffer, waiter check, wake into the wake queue, response,
             answer or line into its queue
===========  =================================================================

Latency counts clock edges. A request is accepted at edge 0, and a response
that is valid after edge N has a latency of N. Each row of the schedules below
names the cycle that follows its edge. The bounds they meet are given in
Guadiana-ESU Interface, section 2.6.

Atomic schedule
---------------

An atomic that hits, without contention, has its response valid after edge 7,
as the schedule below shows. That meets the bound of 8 cycles with one to
spare.

=====  ==============  =========================================================
Cycle  Unit            Step
=====  ==============  =========================================================
0      GPU port        AW and W accepted into the ingress registers
1      GPU port        bank decoded, request crosses to the bank input queue
2      bank            arbiter, tag macro address set up
3      bank            tag compare, data and waiter macro addresses set up
4      bank            half-line out, word select, forwarding choice, ALU
5      bank            write buffer, waiter check, response onto its bus
6      response bus    response crosses to the west edge
7      GPU port        B (and R) valid from the output register
=====  ==============  =========================================================

Stash schedule
--------------

A stash for a satisfied wait follows from the same edge 0. The coalescer holds
only the line address, and the line read looks the tag up like any other
operation. The stash is valid after edge 13, which meets the bound of 14 cycles
with one to spare.

=====  ==============  =========================================================
Cycle  Unit            Step
=====  ==============  =========================================================
5      bank            entry fires, wake into the wake queue
6      wake bus        wake crosses to the coalescer
7      coalescer       merge or allocate, a new entry with no older one issues
8      line-read bus   line read crosses to the bank
9      bank            arbiter, tag macro address set up
10     bank            tag compare, both data macros addressed
11     bank            line out, write buffers merged, line into the line queue
12     line bus        granted, line crosses to the east edge
13     stash port      ``stash_valid`` from the egress register
=====  ==============  =========================================================

An egress credit is taken at issue in cycle 7. Its line is valid at the port
from cycle 13 and, with ``stash_ready`` high, leaves at edge 14, and the credit
is usable again from cycle 14. A credit is therefore out for seven cycles, and
seven slots sustain one stash a cycle.

Ordering rules
==============

Line order
----------

Operations on one line execute in arbiter order, and each sees every earlier
one through the macro, a write buffer or the forwarding path. A registration
and an atomic on one line therefore see each other in pipeline order. A
registration admitted after the atomic reads its result, and one admitted
before it is stored and checked by the atomic's write. This is the rule that
keeps a wait that races a decrement from losing its wake. A request to a line
with an outstanding miss waits behind the miss.

Write buffers and the drain rule
--------------------------------

Each data half and the waiter table has a one-entry write buffer. The buffer is
loaded at the end of the data stage and drains into its macro in any cycle in
which no operation addresses that macro. A read of the buffered line takes the
buffer's data.

The drain rule is this. When the arbiter admits an operation that will write a
macro, and the latest pending write to that macro is for another line, the next
arbiter slot admits no operation that accesses that macro. A pending write is
one held in the buffer or in flight between the arbiter and the buffer. The
empty slot leaves the macro unaddressed for one cycle, in which the older write
drains before the new one reaches the buffer. Counting writes in flight
matters. Two atomics to different lines of one half admitted in consecutive
cycles find the buffer still empty, and without the slot the first update
would be overwritten after its response had been given.

Atomics and plain writes count as writes to the half they address. Only
registrations write the waiter table, since a wake clears an entry through its
waiter-present bit. Writes to one line need no slot, because the buffer always
holds the newest value of that line. Atomics to different lines of one half
therefore run at most one every two cycles, and atomics to one line at one a
cycle.

Misses, victims and line reads
------------------------------

A GPU request or registration that misses takes the bank's miss register. Its
victim is the first way, counting round-robin from the set's pointer, that has
no waiter. If every way has a waiter, the victim is the way at the pointer, and
its entry is sent as a wake (a spurious one) and cleared. A way hit by an
operation that has passed tag compare but not yet updated its waiter and dirty
bits is excluded. While the rule would pick an excluded way, the choice waits a
cycle and is made again. Without the exclusion, a registration in flight on the
chosen way would be stored on a line that is being replaced, and its wake would
be lost.

From the choice of the victim until its fill is written, every request that
hits the victim's set and way waits behind the miss. It is replayed after the
miss and then misses itself. A dirty victim is read by an eviction line read
through the write buffers, and its line goes to the memory port on the line
bus. The fill write of a miss is admitted only after its eviction read has
passed the arbiter, and it discards any write-buffer entry for the victim's set
and way. The miss register frees when the fill is written and the eviction's B
has arrived, so a later miss to the evicted line cannot read stale memory. The
replay then re-enters the arbiter as an ordinary request.

A stash line read that misses does not allocate. It takes the miss register,
its line is read from memory, and the forward of the two fill beats puts it
into the line queue without a write to the macros. No victim is chosen and no
wake can result, so a line read never depends on room in the coalescer.

Reservations
------------

The arbiter admits an operation only when a place is reserved for every result
it can produce. A GPU request needs a response place, and a registration an
answer place. Every GPU request, replay and registration needs a place in the
wake queue, since it can fire an entry or pick a victim with waiters. A line
read, for a stash or an eviction, needs a place in the line queue. Nothing after
the arbiter ever stalls, and no result is dropped.

When the wake queue has no place left to reserve, the bank admits only fill
writes and line reads. These need no wake place and free without the
coalescer, so the coalescer keeps draining and cannot deadlock against a bank
that holds a wake.

Line-bus arbitration
--------------------

The line bus is granted round-robin among banks with lines waiting, one bank a
cycle. A bank's lines leave in queue order, stash and eviction lines alike, and
a granted line is always taken. Stashes of different lines may leave in any
order. Stashes of one line leave in the order of their wakes, because the
coalescer issues in order and their line reads pass one bank in order.

Protocol models
===============

.. include:: protocol_models.rst

Resets
======

Both resets are synchronous and active low. Each passes through a two-flop
reset pipeline (``esu_reset_pipeline``) in its own domain before it fans out.
These flops are ordinary registers, not synchronizers, because the two clocks
are synchronous. The table below gives what each reset does alone and what the
two do together.

=================  ======================================================  ======================
Reset              Effect                                                  Unaffected
=================  ======================================================  ======================
``rst_n`` alone    clears every core register, after which the tag sweep   ``reg_clk``, its phase,
                   drops every line, dirty ones too. Registrations,        registers, counters
                   coalescer entries, egress lines, misses and
                   outstanding AXI transactions are dropped.
``csr_rst_n``      returns every register and counter to its default and   traffic on the other
alone              drops a pending register response                       ports
both               both of the above, and the divider's toggle register    nothing
                   is cleared, so ``reg_clk`` stops and ``reg_clk_phase``
                   is 0 while both pipelined resets are low
=================  ======================================================  ======================

The core reset is also the reset of the GPU, memory, stash and wait links.
Their partners in the SoC are reset with it, as AXI requires, and cores that
were waiting must register again. The register reset is likewise the reset of
the AXI4-Lite link. The port behaviour during and after each reset is given in
Guadiana-ESU Interface, section 7.

Tag sweep
---------

When the pipelined core reset is released, each bank writes its 64 tag words
as invalid, one a cycle, all banks together. The GPU and wait ports stay not
ready until the sweep ends, and STATUS bit 0 reads 1 from the core reset until
then. The sweep is needed because the tag macro keeps its contents through a
reset and holds random words at power-up and after scan. Since SRAM writes are
blocked while ``test_mode`` is 1, the sweep has effect in mode ``func`` only.

Minimum lengths
---------------

The minimum length of each reset, and the reason for it, are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The pipeline delays the reset by 2 cycles, and the budget adds those
       to the longest handshake the core reset must reach. That is the
       register port, which sees the core reset only at ``reg_clk`` edges
       and needs two of them, one at which it stops accepting and one at
       which STATUS registers the reset. Two ``reg_clk`` edges take 4 ``clk``
       cycles at the worse phase. The sum is 6 cycles, and the minimum of 8
       cycles, four ``reg_clk`` periods, leaves one period of margin. Every
       core register is cleared at the first edge after the pipeline.
   * - ``csr_rst_n``
     - 4 ``reg_clk`` periods (8 ``clk`` cycles) with ``reg_clk`` running
     - 2 periods for its pipeline, and 2 for the longest handshake it must
       clear, an AXI4-Lite access that is accepted at one edge and answered
       at the next. The registers are cleared at the first edge after the
       pipeline, and the counters in the ``clk`` domain, which read the
       pipelined reset, at the next ``clk`` edge.
   * - both
     - each its own minimum, and ``csr_rst_n`` low for at least 2 ``reg_clk``
       periods (4 ``clk`` cycles) after ``rst_n`` rises
     - While both are low, ``reg_clk`` is stopped. After ``rst_n`` rises its
       pipeline takes 2 cycles and the toggle one more, so the first
       ``reg_clk`` edge comes 3 cycles later. With ``csr_rst_n`` still low
       then, the register pipeline stays low for the first two edges, and the
       register domain is reset with its clock running. 4 cycles cover the 3
       with one to spare. ``rst_n`` must therefore rise first.

The ``reg_clk`` periods of ``csr_rst_n`` are counted while the clock runs,
before and after a stop.

Clocks, modes and scan
======================

Clocks
------

The clocks of the block in each mode are listed below.

===========  ==========  ======  ====================================================
Clock        Mode        Period  Source
===========  ==========  ======  ====================================================
``clk``      ``func``    0.9 ns  port ``clk`` at the south-west corner
``reg_clk``  ``func``    1.8 ns  ``clk`` through the clock gate of ``esu_clock_divider``
``clk``      ``shift``   5.0 ns  port ``clk``
===========  ==========  ======  ====================================================

The divider gate is enabled by a toggle register in the ``clk`` domain, so
``reg_clk`` is a 450 ps pulse every 1.8 ns (edges 1, 2 and 5 of ``clk`` in
the terms of a generated clock). Only its rising edges are used. The output
``reg_clk_phase`` is the toggle register. It is high in the ``clk`` cycle that
ends with a rising edge of ``reg_clk``, so that the SoC can align its
AXI4-Lite side, and it is the phase reference of the ``csr_`` ports at the
boundary. The two clocks are synchronous, so there is no asynchronous
crossing. Paths between them are timed in one ``clk`` period, and there is no
multicycle or false path between them.

Modes
-----

The block is signed off in two modes. In mode ``func``, ``test_mode`` and
``scan_en`` are 0 and the clocks run as above. In mode ``shift`` both are 1,
``clk`` has a period of 5.0 ns, and the divider's gate is held open by
``test_mode``, so every register, the ``reg_clk`` domain included, shifts on
``clk``.

Scan
----

The block has full scan in 16 mux-D chains. The flops are split by placement
into 16 compact regions of equal flop count, and each chain is stitched in
placement order through its region. Chain i enters at ``scan_in[i]`` and
leaves at ``scan_out[i]``, both on the west edge, and chain lengths differ by
at most one flop. Every clock gate (``esu_clock_gate``) has its test enable on
``scan_en``. The SRAMs are not scanned, and their wrappers block every write
while ``test_mode`` is 1, so shifting cannot corrupt a macro.

Floorplan
=========

Outline
-------

The outline follows from the starting utilization of 63 %, counting cells and
macros over the core. The macros take 68,373 um2 (44,688 for the data macros,
12,449 for the tag macros, 11,236 for the waiter macros). With about 12,000 um2
of synthesized cells (estimate), the core needs 80,373 / 0.63 = 127,576 um2,
which at 3:2 is 437.4 x 291.6 um. That is 1,080 rows of 0.27 um with 8,100
sites of 0.054 um each, and 127,546 um2 at 63.0 %. The die adds 8.1 um on the
west and east and 5.4 um on the north and south, which keeps the grid and the
ratio, for 453.6 x 302.4 um. The outline is derived again by the same rule from
the measured cell area at RTL freeze and then frozen.

Macro rows and channels
-----------------------

The macros sit in three east-west rows of 84 um, with two channels of 19.8 um
between them, and the outer rows meet the north and south core edges. The use
of each row is given below.

======  ==========================================================  =========  =========
Row     Content                                                     Used (um)  Left (um)
======  ==========================================================  =========  =========
north   data macros of banks 0 to 3 in facing pairs with 28 um      423.4      14.0
        bank channels, one facing waiter pair with a 12 um channel
centre  eight tag macros in four facing pairs and two waiter        404.9      32.5
        pairs, each pair with a 12 um channel
south   data macros of banks 4 to 7 as in the north row, one        423.4      14.0
        waiter pair
======  ==========================================================  =========  =========

In each bank the two data macros face each other across the bank channel, and
the bank logic sits in the channel next to the 1,046 data pins. The channel has
2,352 um2 for about 1,500 um2 of bank logic after scan, clock tree and
repeaters (estimate), a density of about 64 %. Each waiter pair sits next to
the channels of the banks it serves, and each tag pair between the channels of
its two banks. In the outer rows, the 14 um left go to four gaps of 2 um
between groups standing back to back and about 3 um at each core edge. Every
macro is placed R0 or MY, because its pins are horizontal M4 shapes on one
vertical edge.

The tag macros are 46.8 um tall and are centred in the centre row, which
leaves strips of 18.6 um above and below them, 38.4 um with the neighbouring
channel. The west strips hold the GPU port, and the east strips the coalescer,
the stash port and the wait port. The memory port sits in the south-east part
of the centre row, where the line bus passes, and the register block in the
strip above the middle tag pairs. The request, response, wake and fill buses
run in the two horizontal channels. The 512-bit line bus runs east over the
macros on M6, since the macros block only M1 to M4, with repeaters in the bank
channels.

Pins
----

The 2,059 signal pins are placed as listed below. Pins on the west and east
edges use M4 and M6, and pins on the north and south edges use M5 and M7 and
cross the macro rows.

=========  ====================================================  =====
Edge       Ports                                                 Pins
=========  ====================================================  =====
west       ``gpu_*``, ``test_mode``, ``scan_en``, ``scan_in``,   485
           ``scan_out``, and ``clk``, ``rst_n``,
           ``reg_clk_phase`` at its south end
east       ``stash_*``, ``wait_*``                               773
south      ``mem_*``                                             694
north      ``csr_*``, ``csr_rst_n``                              107
=========  ====================================================  =====

Power grid
----------

The block's grid uses M1 and M2 rails along the rows, vertical straps on M5
over rows and macros, horizontal straps on M6, and straps on M8 and M9 at the
pitch of the SoC grid, which connects on M9. The M5 straps reach the macro
supply pins on M4. Signals route on M1 to M7, and M7 carries no straps, so that
it stays free for the clock trunk and the north and south pins.

The static drop is held to 3 % per rail, 18.9 mV of 0.63 V, from the M9
connection to every cell and macro pin. The block is one level, so the whole
limit is its own. At full activity the macros draw 72 mW (16 x 3 mW and
16 x 1.5 mW), 114 mA per rail. Cell power is taken from the activity of the
workload run (section 12.1).

Timing and clock budgets
========================

Clock tree
----------

The core clock enters at the south-west corner, and the farthest sinks are
about 730 um away at the north-east. The tree runs a trunk on M7 up to the
centre row and along it to the die centre, and then branches north and south
into the bank channels. The budgets are 380 ps of insertion from the port to
every flop and SRAM clock pin, 450 ps through the divider, and 60 ps of skew
over the flops and SRAM clock pins of both clocks. The macros hang on the
register tree, not on a tree of their own. Their views give no internal clock
latency, so it is counted as 0 (estimate).

Because the skew budget spans both clocks, the ``reg_clk`` sinks must arrive
inside the same 60 ps window as the ``clk`` sinks. The divider's gate is
therefore fed from an early level of the tree, and the 450 ps cap is not the
binding limit. Registers on port paths sit within 30 ps of the mean clock
arrival, which the 60 ps window gives when it is centred on the mean.

Hold at SRAM inputs
-------------------

The 7,472 SRAM inputs (266 on each data macro, 264 on each tag macro, 138 on
each waiter macro) each need 58 ps of hold at FF, 50 ps plus the 8 ps hold
uncertainty (estimate, typical view). A flop gives about 30 to 36 ps from clock
to output there. Skew alone cannot close that gap without breaking hold on the
paths into the driving registers. The budget is therefore one hold buffer of
four sites (0.058 um2) at each SRAM input, 436 um2 or 3.6 % of the cell area
estimate, with the macros clocked at most 20 ps early and the registers that
drive them kept out of SLVT. That leaves 3.4 % for scan-shift and other hold
repair under the 7 % cap.

Internal paths
--------------

The worst internal paths and their budgets at SS, with 5 % OCV and 25 ps of
setup uncertainty, are given below.

=====================================  =============================================
Path                                   Budget
=====================================  =============================================
SRAM read, word select, forwarding     240 ps macro (218 ps and the 10 % derate
choice, 64-bit ALU, result register    of a typical-only view, estimate), 80 ps
                                       select and 450 ps forwarding and ALU,
                                       770 ps in all. After 25 ps uncertainty,
                                       27 ps derate on the logic and the register
                                       setup, about 60 ps remain for wire.
forwarding loop, result register to    one cycle, about 450 ps of logic
ALU to result register
line bus, west-most bank to the east   one cycle, about 400 um of buffered M6
egress register
response bus, east-most bank to the    one cycle, about 400 um of buffered wire in
west edge                              the horizontal channels
``clk`` to ``reg_clk`` and back        one ``clk`` period
=====================================  =============================================

Ports
-----

Port delays count from the mean clock arrival at the registers. Every port is
registered with no logic between the register and the pin, so the internal
share covers the register's clock-to-output or setup, the wire to the pin, the
register's offset from the mean arrival and the 5 % derate. The shares are
recomputed below, in ps, as period less external delay less 25 ps of setup
uncertainty. The external delay in mode ``shift`` is 40 % of the period.

=========================================  ===========  ======  ========  ========
Interface                                  Clock        Period  External  Internal
=========================================  ===========  ======  ========  ========
GPU (``gpu_*``)                            ``clk``      900     360       515
stash and wait (``stash_*``, ``wait_*``)   ``clk``      900     450       425
memory (``mem_*``)                         ``clk``      900     495       380
clock, reset, phase and test in ``func``   ``clk``      900     450       425
registers (``csr_*``, ``csr_rst_n``)       ``reg_clk``  1800    810       965
every port in ``shift``                    ``clk``      5000    2000      2975
=========================================  ===========  ======  ========  ========

The memory port has the smallest share. Its registers sit in the centre row,
about 104 um from the south pins across the south macro row, so the memory
port is placed against the south channel.

Threshold voltage mix
---------------------

Standard cells mix RVT, LVT and SLVT, with SLVT at most 35 % of cells. The
registers that drive SRAM inputs are RVT or LVT, as section 11.2 requires.

Verification plan
=================

Bench runs
----------

The self-checking testbench instantiates the block once as ``dut`` and checks
every response, answer, stash and memory transfer against a SystemVerilog
reference model written from this specification and Guadiana-ESU Interface.
Bench models of the GPU, the cores, the interconnect and the memory drive the
ports with random delays and are reset with the core reset. The twelve runs
below are selected with ``+test=NAME`` and take under 40 seconds together.

======================  ========================================================
Run                     Stimulus and checks
======================  ========================================================
``test=workload``       one atomic a cycle with addresses interleaved over the
                        banks, each on a line with a wait stored beforehand,
                        ``stash_ready`` high. Prints ``FIGURE atomics_per_kcycle`` and
                        ``FIGURE stashes_per_kcycle``, each at least 1000, and
                        writes the activity for power.
``test=latency``        single hit atomics and satisfied waits on an idle
                        block. Prints ``FIGURE atomic_latency_cycles`` (at most
                        8) and ``FIGURE stash_latency_cycles`` (at most 14).
``test=atomics``        every atomic, plain access size and wait condition with
                        random operands
``test=forward``        back-to-back atomics to one signal, and to different
                        lines of one bank and half, checking every update
``test=race``           registrations against decrements on one line at every
                        offset and in one cycle, and registrations in flight on
                        a way chosen as victim
``test=evict``          misses, dirty evictions, hits on a victim during its
                        eviction, stashes pending on evicted lines, random
                        memory latency
``test=backpressure``   ``stash_ready`` and ``wait_rsp_ready`` toggling, and
                        held low until the egress, the coalescer and the wake
                        queues are full, then released
``test=errors``         every illegal encoding, size, length and alignment with
                        its beat count, memory error responses, error capture
``test=registers``      every register and access rule, counters against the
                        bench's own event counts during traffic
``test=reset_core``     ``rst_n`` alone at its minimum length from a random
                        start and in mid traffic on every link, with an access
                        in the first ready cycle
``test=reset_csr``      ``csr_rst_n`` alone at its minimum length in mid
                        traffic and in each cycle of a register access
``test=reset_both``     both resets at their minimum lengths, asserted in both
                        orders, from a random start and in each cycle of a
                        register access, checking ``reg_clk_phase`` and the
                        register defaults
======================  ========================================================

Other checks
------------

The checks outside the bench are listed below. Results, and the runs that made
them, are recorded in runs/. This document gives bounds and budgets, not
results.

=========================  =====================================================
Check                      Content
=========================  =====================================================
``make model``             the two protocol models of section 7, run outside CI
``make scan-check``        scan shift simulation of the stitched netlist in mode
                           ``shift``, a pattern through every chain checked at
                           ``scan_out``
``make xcheck``            four-state simulation from an all-unknown register
                           state through both resets at their minimum lengths
                           and the tag sweep, in which no valid, ready, last or
                           response output and no ``reg_clk_phase`` may be
                           unknown after the reset
``make clock-check``       insertion and skew per clock, hold-buffer area and
                           SLVT share of the placed and routed design
``make floorplan-check``   utilization, keep-outs, pin edges, macro orientation,
                           scan chains and routing layers of the placed design
                           against section 10, in CI
equivalence                the synthesized and routed netlists against the RTL,
                           with ``test_mode`` and ``scan_en`` at 0
``make signoff``           the sign-off command on ``signoff/guadiana_esu.toml``,
                           modes ``func`` and ``shift``, from a clean checkout
                           to GDS
=========================  =====================================================
