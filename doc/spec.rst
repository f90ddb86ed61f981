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
core clock. Its sizing parameter ``NUM_BANKS`` is 4, which gives 1,024 lines in
16 SRAM macros. Eight banks stay legal in the RTL, because the bank is selected
by address bits. The first synthesis (run r01) gave 217,594 cells and 68,817
registers at eight banks, against 120,954 cells at four. The rebuilt bank of
release 1.2 gives 195,060 cells at eight banks and 109,362 at four (run
r18). A whole
sign-off run on this machine was measured to hold a flat level of about
145,000 to 165,000 synthesized cells, depending on the cores given it
(run r16). The eight banks and 32 macros of the requirements are therefore
not met and stay listed as unmet. Figures in this document are for
four banks unless a figure for eight is given beside them.

The block diagram below shows the units and the internal buses of section 4.

::

   gpu_* <-> esu_gpu_port ==requests==>  +-------------+ <==registrations== esu_wait_port <-> wait_*
                          <==responses== |  esu_bank   | ==answers========>
                                         |  x 4        |
             esu_coalescer <==wakes===== |             | <==fill beats===== esu_mem_port <-> mem_*
                           ==line reads> |             | ==fill requests==>      ^
                                         +-------------+                         |
                                                | line bus (evictions) ----------+
                                                +--> esu_stash_port --> stash_*

   csr_* <-> esu_csr (reg_clk)      clk --> esu_clock_divider --> reg_clk, reg_clk_phase

GPU requests and registrations are steered to a bank by address. Each bank
runs every operation through one pipeline, answers the two ports on buses of
its own and sends wakes to the coalescer, which merges them per line and sends
line reads back. Lines travel on the shared line bus to the stash port, and
dirty victims on the same bus to the memory port. What is seen at the ports
and registers is specified in Guadiana-ESU Interface.

Function
========

Atomics and plain accesses
--------------------------

The GPU port accepts one request a cycle. A request is a 64-bit atomic (add,
clear, set, swap, compare, and signed and unsigned minimum and maximum) or a
plain read or write of one 16-byte beat within a line. Encodings, errors and
response rules are given in Guadiana-ESU Interface, section 2. Responses leave
the port in acceptance order through one 16-entry queue, and the response
valids are driven from registers.

In the bank an atomic reads the 256-bit half-line that holds its signal,
selects the 64-bit word, computes the new value in the atomic ALU
(``esu_atomic_alu``) and writes the merged half back. The response carries the
original value. The write takes place even when the value does not change,
because it still counts as a write for wakes. The result of one atomic reaches
the next atomic on the same word in the following cycle, by forwarding from
the result register to the ALU input, so atomics to one signal run at one a
cycle. A plain write is a read, merge and write of its half with the byte
enables of its beat. A plain read returns its 16-byte beat.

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

The wait port takes one registration a cycle sustained and holds up to 16
outstanding. A stash consumes a stored wait, so one stash a cycle needs one
registration a cycle. Answers return from the banks in any order into a
16-slot buffer, indexed by the registration's slot, and leave in registration
order. The answer to a registration and a stash that the registration later
causes can reach the core in either order (section 7.4), so the core must
accept a stash while its answer is outstanding.

After every write to a line its entry is checked in the write-back stage. The
entry fires when the flag is set, or when its word lies in the written half and
its condition holds on the new value. A firing entry sends its mask to the
coalescer as a wake for the line and is cleared.

Coalescer and stash
-------------------

The coalescer (``esu_coalescer``) holds 16 pending stashes, each a line
address, a core mask and an issued flag. Entries issue oldest first, each by
sending a line read to its bank, and an entry frees at issue. Issue needs an
egress credit and a credit for the bank's line-read queue.

A wake with nothing older waiting issues in the cycle it is taken from its
bank, without being written to the table. Any other wake is held for one cycle in a held register,
and then merges into the unissued entry of its line, ORing its mask in, or
allocates a free entry. The entry that issues in a cycle takes no more wakes,
so a wake on its line in that cycle allocates a new entry and gets a stash of
its own. A wake is taken from a bank only when the table has room for it and
for the held wake.

The line read passes the bank pipeline like any other operation and looks the
tag up by address, so no line is pinned while a stash is pending. The line is
read with every earlier write to it merged from the pipeline and the write
buffers, so the newest value goes out. The stash port (``esu_stash_port``)
holds seven egress slots and gives the coalescer one credit for every free
slot.

Memory side
-----------

Each bank has one miss register and so at most one miss outstanding. The
memory port (``esu_mem_port``) carries a fill as one AR with two 256-bit R
beats and a writeback as one AW with two W beats, with the bank number as ID.
A GPU request or registration that misses picks a victim in its set
(section 6.3). A dirty victim is read through the write buffers and written
back. The fill data then passes into the data macros through the write
buffers, the fill writes the tag, and the missing operation is replayed as an
ordinary request. A stash line read that misses does not
allocate. Its line is fetched from memory and passed to the stash port
directly.

Registers
---------

The register block (``esu_csr``) serves one AXI4-Lite access at a time on
``reg_clk``. An access is carried out on the ``reg_clk`` edge after the one
that takes it, so its B or R comes one ``reg_clk`` period after acceptance.
Each event pulse is registered once in the core domain before it counts, so
a counter changes one core cycle after its pulse. The edges at which each
counter changes, counted from its transfer, and the register map are given in
Guadiana-ESU Interface, section 6.2.

Address map and memories
========================

Every 48-bit byte address can be cached, and the address splits as shown in the
table below.

================  ==============  ==============
Field             4 banks         8 banks
================  ==============  ==============
line offset       5:0             5:0
word index        5:3             5:3
half              5               5
bank              7:6             8:6
set               13:8            14:9
tag               47:14           47:15
================  ==============  ==============

Each bank holds 64 sets of four ways, 256 lines in all, in the macros listed
below. The totals are for four banks.

=======================  =====================  =========  ========  =====  ============  ==========
Role                     Macro                  Words      Per bank  Total  Size (um)     Index
=======================  =====================  =========  ========  =====  ============  ==========
line data, halves 0, 1   ``fakeram7_256x256``   256 x 256  2         8      33.25 x 84.0  {set, way}
tags, valid, pointer     ``fakeram7_64x256``    64 x 256   1         4      33.25 x 46.8  set
waiter table             ``fakeram_256x128``    256 x 128  1         4      16.72 x 84.0  {set, way}
=======================  =====================  =========  ========  =====  ============  ==========

Half 0 of a line holds bytes 0 to 31 and half 1 bytes 32 to 63. A tag word
holds four 64-bit fields, one per way, with the tag and a valid bit, and the
set's round-robin replacement pointer. It is written by a fill and by the
invalidation sweep after a core reset. The dirty bit and the waiter-present bit
of every line change on ordinary traffic, so they are held in registers in the
bank (256 of each) and cleared by the core reset and by the fill of their way.
A waiter word holds the entry of one line, with the core mask (16 bits),
condition (3 bits), word index (3 bits), threshold (64 bits) and the any flag,
87 of its 128 bits. The waiter write buffer holds those 87 bits, and the other
41 are written as zeros. The waiter-present bit is the entry's valid bit, so a
wake or a victim clears an entry by clearing that bit, without a write to the
macro.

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

The RTL has one module per file. The table below gives each unit and its job.

======================  ==================================================================
Unit                    Job
======================  ==================================================================
``esu_gpu_port``        AXI5 subordinate, atomic decode, errors, 16-entry response queue
``esu_bank`` (x4)       input queues, arbiter, retry registers, tag lookup,
                        read-merge-write pipeline, write buffers, waiter table and check,
                        wake queue, line queue, one miss, tag sweep
``esu_atomic_alu``      64-bit add, clear, set, swap, compare, minimum and maximum, one
                        per bank
``esu_coalescer``       16 pending stashes, held wake, merge, issue of line reads
``esu_stash_port``      seven egress slots, stash handshake, line-bus arbiter
``esu_wait_port``       registration ingress, 16 answer slots in registration order
``esu_mem_port``        AXI5 manager, fill requests and beats, one shared eviction buffer
``esu_csr``             AXI4-Lite registers on ``reg_clk``, counters, error capture
wrappers                SRAM wrappers, ``esu_clock_gate``, ``esu_clock_divider``,
                        ``esu_reset_pipeline``
======================  ==================================================================

Run r01 found the registers dominant, led by the bank line queues, the bank
request queues, the eviction buffers, the egress slots and the GPU response
queue, with almost every register followed by an inverter because the only
flops with a scan twin drive QN alone. Run r13 measured where the cells go at
four and eight banks. Synthesis now reads the complement output with the
kit's small inverting cells, which halved the inverters behind registers, and
one eviction buffer serves all banks (section 4.5). The banks hold 85% of
the cells at eight banks, so the bank's own pipeline and buffers, not the
shared units, decide the size of an eight-bank block.

Every signal that crosses the die is registered at its sender, and the receiver
registers what it takes, so nothing crosses the die and back in one cycle. Flow
control between units uses credits. The sender starts after reset with one
credit for each place at the receiver, spends one with each valid, and the
receiver sends a registered one-cycle credit pulse each time it frees a place.

Request buses
-------------

Three buses carry work into the banks. Each is one broadcast bus with one valid
per bank, and each bank has an input queue behind it, as listed below. A bank
returns the credit when its arbiter takes the operation, so four GPU credits
sustain one request a cycle to one bank.

==============  =================  ==============================================  =======
Bus             Sender             Payload (bits)                                  Credits
==============  =================  ==============================================  =======
GPU requests    ``esu_gpu_port``   operation 4, address 48, data 128, byte         4
                                   enables 16, response slot 4
registrations   ``esu_wait_port``  address 48, core 4, condition 3, threshold 64,  2
                                   answer slot 4, probe 1
line reads      ``esu_coalescer``  line address 42, core mask 16                   2
==============  =================  ==============================================  =======

A registration with condition 6 or 7 is sent as a probe, which reads the value
and is answered but never stored.

A queue place holds its request until the data stage of the operation popped
from it, one cycle after the pop, so the operand is read there and not carried
through the tag stage (section 5.4). The place cannot be written again sooner.
The credit of the pop is a registered pulse and the port's valid is a
register, so the next request into that place is written at the second edge
after the pop at the earliest, the edge that ends the data stage.

Responses and answers
---------------------

Each bank has a response bus of its own to the GPU port (valid, 4-bit slot,
128 bits of data) and an answer bus of its own to the wait port (valid, 4-bit
slot, 64-bit value, met). These buses are point-to-point and have no flow
control, because each port holds a slot for every outstanding request and a
bank never stalls after its arbiter (section 6.4). The GPU port writes each
response into its 16-entry queue by slot and returns responses in acceptance
order. The wait port does the same with its 16 answer slots.

Wake path
---------

A wake leaves the write-back stage into the bank's wake queue of five places.
The registered head of the queue (valid, line address, core mask) goes to the
coalescer, which has a two-entry wake FIFO for each bank and returns a credit
for each place it frees. The bank starts with two credits. When all 16
coalescer entries are taken, the coalescer stops reading its FIFOs, no credits
return, and wakes collect in the bank wake queues (section 6.4).

Line bus
--------

Each bank has a line queue of two places for stash lines and eviction lines.
Two places let a bank send a line every other cycle, since an admitted line
read holds its place for three cycles with an immediate grant, and four
interleaved banks need one every four cycles. The shared line bus carries one
line a cycle toward the east edge, with a valid, the destination (0 stash,
1 eviction), the line address (42 bits), the stash mask (16), the line (512,
byte 0 in bits 7:0) and the bank number (3). A bank drives zeros unless it is
granted, and the top ORs the bank outputs into one bus that reaches both the
stash port and the memory port.

The arbiter in the stash port grants the bus round-robin with the signals
given below. The first three exist once per bank.

==============  =========================  ============================================
Signal          Direction                  Meaning
==============  =========================  ============================================
``line_count``  bank to arbiter, 2         registered, lines in the queue at this edge
                                           plus one if a line lands in the queue at
                                           the next edge
``line_evict``  bank to arbiter, 2         registered with ``line_count``, bit i set
                                           when line i of the count (0 the head) is an
                                           eviction line, bits beyond the count clear
``line_grant``  arbiter to bank, 1         registered, at most one bank, drive the head
                                           of the queue in this cycle and pop it at
                                           the next edge
``evict_free``  memory port to arbiter, 1  registered, the eviction buffer holds no
                                           eviction
==============  =========================  ============================================

The count runs one cycle ahead of the queue, so a line that lands at edge t is
on a free bus in the cycle after t. A grant issued at one edge pops the queue
only at the next, so the arbiter never grants bank b when the count of b less
the grant given to b in the previous cycle is zero. A stash line goes into an
egress slot, which is always free because the coalescer spent a credit for it.

An eviction line goes into the memory port's single eviction buffer, which
all banks share, so the arbiter must know where each line will go before it
grants. In cycle t the count of a bank covers its queue and the line pushed at
the end of t. If the bank holds a grant in cycle t, it drives line 0 in t and
pops it at edge t+1, so a grant issued in t makes it drive line 1 in t+1.
Otherwise that grant makes it drive line 0. The line that a grant would
move is therefore line g of the count, with g the bank's grant in cycle t,
and its destination is bit g of ``line_evict``. The bank keeps these bits in
step with the count. A grant drops bit 0 and moves bit 1 down, and a line
that lands at the next edge writes the bit just behind the lines kept.

The arbiter grants a bank whose line g is an eviction only while
``evict_free`` is set and no eviction was granted in the cycle before. An
eviction granted in cycle t is on the bus in t+1 and fills the buffer at
edge t+2, and ``evict_free`` falls at the same edge. For cycle t+1 the arbiter
therefore holds the buffer with a registered flag of its own. Two evictions
are never granted into one buffer. A bank whose eviction waits keeps its
grant back, and the stash lines behind that eviction wait with it. This is
safe for the bank, which admits a line-producing operation only with a
reserved place in its line queue. The buffer is freed by the AW and W
channels alone, so the wait always ends.

Fills and evictions
-------------------

A bank asks for a fill with a registered one-cycle request carrying the line
address, and has at most one outstanding. The memory port sends the ARs
round-robin with the bank number as ID. Every R beat is registered and
broadcast to all banks with the bank number, the beat number (taken from
``mem_rlast``, 0 for bytes 0 to 31) and its 256 bits. The addressed bank loads
each beat into the write buffer of its half (section 6.3), so it holds no fill
buffer of its own. An eviction line is loaded from the line bus into the
eviction buffer (line address 42 bits, line 512, bank number 3) and sent as an
AW with the bank number as ID and two W beats. The buffer is free again once
the AW and both beats have been taken, before the B response. One buffer serves
any number of banks, because the arbiter holds back evictions while it is taken
(section 4.5). The line of each bank's outstanding write is kept in a 42-bit
register per bank for the error report of its B response. The B response of
bank b returns to it as a one-cycle ``evict_done`` pulse. The memory port sinks
every R and B beat in the cycle it is offered.

With the memory ready, an eviction on the bus in cycle a starts its
writeback at a+1, and AW and beat 0 are taken at a+2 and beat 1 at a+4. The
buffer frees at edge a+6, and the next eviction is on the bus at a+7. The
memory port therefore writes back at most one line every seven cycles, where
a buffer per bank allowed one every five. Each bank evicts at most once per
miss, and its replay waits for the B response of that writeback, so the
limit is reached only when several banks miss on dirty victims at once.

Pipeline schedules
==================

Bank stages
-----------

Each bank admits at most one operation a cycle from its arbiter, in this order
of priority: fill write (or the forward of a no-allocate fill), eviction read,
stash line read, replay of the miss, retry, GPU request, registration. Every
operation, line reads included, passes the same stages, so each macro is
accessed in one fixed stage and two operations never meet on a single-port
macro.

A registration is never held off for good. The arbiter counts the slots that
the registration at the head of the bank's queue loses to GPU requests, in
cycles in which it could go, and at seven it takes the next such slot ahead
of the GPU queue. The count clears when a registration is admitted. Between
GPU requests a registration therefore waits at most eight slots in which it
can go. The sources above the GPU queue need no such bound: a fill, eviction
or replay belongs to the bank's one miss, a retry to the one retry register,
and a stash line read to a wake that an admitted write or a miss fired, so
none of them can be sustained without new requests being admitted. A
stream of one GPU request a cycle to one bank loses one slot in eight to a
waiting registration.

Latency counts clock edges. The table below follows an operation whose request
valid is set at edge k, and names the register loaded at each edge and the
work done in the cycle before it.

=====  ==================  ========================================================
Edge   Register loaded     Work in the cycle before
=====  ==================  ========================================================
k+1    input queue         request crosses from its port to the bank
k+2    tag stage           arbiter choice by priority, reservations, drain slots,
                           tag macro address, credit returned to the port
k+3    data stage          tag compare, hit and way, miss or retry, data and waiter
                           macro addresses, word select, forwarding source and
                           waiter-entry source decided
k+4    write-back stage    macro output, forwarded word, ALU, registration check,
                           merged half, new half into the write buffer, waiter
                           entry, line into the line queue
k+5    output registers    waiter check, response, answer, wake into the wake
                           queue, write buffer into the macro when the macro is
                           free, dirty and waiter-present decision
k+6    line state          dirty and waiter-present bits of the line applied
=====  ==================  ========================================================

The tag stage decides, a stage early, the word select and the forwarding
sources of each half, so the data stage runs from the macro through one half
select and one word select into the ALU. The half is taken from the write
buffer as it will be after the edge, which holds the new half of the
operation one stage ahead when that operation writes, or else from the macro,
and the old word is the selected word of that half. The
result register of an atomic one stage ahead on the same word feeds the ALU
directly, which keeps the forwarding loop short. The waiter entry is taken
likewise from the write-back stage, the waiter write buffer or the waiter
macro. The data stage forwards a dirty or waiter-present update that is
decided but not yet applied.

Atomic schedule
---------------

An atomic that hits, without contention, has its response valid after edge 8,
as the schedule below shows. Each row names the cycle that follows its edge.
The bound is given in Guadiana-ESU Interface, section 2.6.

=====  ==============  =========================================================
Cycle  Unit            Step
=====  ==============  =========================================================
0      GPU port        AW and W in the ingress register, checks and bank decode
1      GPU port        request valid from the dispatch register, crosses to the
                       bank
2      bank            arbiter, tag macro address set up
3      bank            tag compare, data and waiter macro addresses set up
4      bank            half-line out, word select, ALU
5      bank            waiter check, response onto its bus
6      response bus    response crosses to the west edge
7      GPU port        response written into its queue entry
8      GPU port        B (and R) valid from the output registers
=====  ==============  =========================================================

A registration follows the same bank steps. Its answer is written into its
slot at edge 6, and ``wait_rsp_valid`` is high after edge 6 when the slot is at
the head of the buffer.

Stash schedule
--------------

A stash for a satisfied wait follows from the same edge 0. The coalescer holds
only the line address, and the line read looks the tag up like any other
operation. The stash is valid after edge 13.

=====  ==============  =========================================================
Cycle  Unit            Step
=====  ==============  =========================================================
5      bank            entry fires, wake into the wake queue
6      wake bus        wake crosses to the coalescer
7      coalescer       a wake with nothing older issues its line read
8      line-read bus   line read crosses to the bank
9      bank            arbiter, tag macro address set up
10     bank            tag compare, both data macros addressed
11     bank            line out, merged from the pipeline and the write
                       buffers, line into the line queue
12     line bus        granted, line crosses to the east edge
13     stash port      ``stash_valid`` from the egress register
=====  ==============  =========================================================

A wake that cannot issue in cycle 7 merges or allocates in cycle 8 and issues
when it is the oldest. An egress credit is taken at issue in cycle 7. Its line
is valid at the port from cycle 13 and, with ``stash_ready`` high, leaves at
edge 14. The credit returns and can be spent again in cycle 14. A credit is
therefore out for seven cycles, and seven slots sustain one stash a cycle.

Operation records
-----------------

An operation carries through the stages only what a later stage reads. Its
operand (the data and byte enables of a GPU request, the threshold of a
registration, the stash mask of a line read) stays in its input-queue place
until the data stage, the only stage that reads it (section 4.2). An operation
that fails or misses at tag compare has its operand copied in its data-stage
cycle into the retry register, the line-read retry register or the miss
register, and is later admitted from there with that register as its source.
The registers that hold a request are listed below, with their width in bits
at eight banks as synthesized (``make size-report``).

=============================  =========================================================  ====
Register                       Content                                                    Bits
=============================  =========================================================  ====
GPU queue place (4)            operation, address, response slot, operand (data 128,      197
                               byte enables 16)
registration queue place (2)   address, core, condition, answer slot, probe, threshold    121
line-read queue place (2)      line, stash mask                                           58
tag and data stages            kind, operation, line, word, operand source and place,     73
                               slot, core, condition, probe, wake place, way, dirty
write-back stage               kind, operation, line, word, way, slot, core, condition,   130
                               probe, threshold 64
retry register                 tag-stage record and operand (144)                         217
miss register                  tag-stage record and operand (144)                         214
line-read retry register       line, stash mask                                           58
=============================  =========================================================  ====

Beside the waiter entry, the write-back stage holds a one-hot select of the
waited word among the eight words of the two write buffers (8 bits), decoded
in the data stage, because the wake is decided late in the write-back cycle.

Ordering rules
==============

Line order
----------

Operations on one line execute in arbiter order, and each sees every earlier
one through the macro, a write buffer or forwarding. A registration and an
atomic on one line therefore see each other in pipeline order. A registration
admitted after the atomic reads its result, and one admitted before it is
stored and checked by the atomic's write. This is the rule that keeps a wait
that races a decrement from losing its wake. A request to a line with an
outstanding miss waits behind the miss.

Write buffers and the drain rule
--------------------------------

Each data half and the waiter table has a one-entry write buffer. The update
of an atomic or a plain write, and the entry of a stored registration, are
pending from the end of the data stage. The new half of an atomic or a plain
write is loaded into the write buffer of its half at the end of the data
stage, the timing of the protocol models, and the entry of a registration
into the waiter buffer at the end of the write-back stage, or into the waiter
macro then when that is free. The entry goes straight into the macro only when
the waiter buffer is empty or holds the same set and way, and such a write
empties the buffer and takes the place of its drain, so the macro never sees
two writes in one cycle and an older entry never lands over a newer one. A buffer drains into its macro in any cycle in
which no operation addresses that macro, which is usually the write-back
cycle. A read of the buffered set and way takes the buffer's data.

The data write buffer also stands in for the write-back stage of the new
half. The write-back stage keeps only the 128-bit beat of the half as read,
for the response and the answer, and the waiter check reads the new value of
the entry's word from the buffer. One register of 256 bits a half thus serves
as both.

The drain rule is this. When the arbiter admits an operation that will write a
macro, and the latest pending write to that macro is for another line, the next
arbiter slot admits no operation that accesses that macro. A pending write is
one held in the buffer or in the tag or data stage. The empty slot
leaves the macro unaddressed for one cycle, in which the older write drains
before the new one reaches the buffer. Counting writes in flight matters. Two
atomics to different lines of one half admitted in consecutive cycles find the
buffer still empty, and without the slot the first update would be overwritten
after its response had been given.

Atomics and plain writes count as writes to the half they address. Only
registrations that are not probes count as writes to the waiter table, since a
wake clears an entry through its waiter-present bit. Writes to one line need no
slot, because the buffer always holds the newest value of that line. Atomics
to different lines of one half therefore run at most one every two cycles, and
atomics to one line at one a cycle.

Misses, victims and line reads
------------------------------

A GPU request, registration or stash line read that misses at tag compare while
the miss register is free takes it. A GPU read or registration takes it only
together with a free wake place (section 6.4), and without one it fails. While
no wake place is free, no GPU request or registration is admitted in the cycle
in which a GPU read or registration is in the tag stage. The retry register has one place,
and a second request admitted behind the first could otherwise fail in the
next cycle and overwrite it, or pass it when it hits. GPU requests and
registrations are not admitted while the miss register is taken. One admitted
in the cycle in which the miss is found fails at tag compare when it misses,
and any lookup fails when it meets the miss set while the victim is chosen or
the victim's way until its fill is written. Otherwise it passes, so an
operation that hits outside the miss set goes ahead under the miss. A failed
GPU request or registration waits in the bank's retry register. It has already
returned its credit, holds back both input queues and is admitted ahead of them
once the miss register is free, with the operand that it copied in the cycle
after its failure, so a registration in it goes ahead of GPU
requests waiting in their queue. A failed line read waits in a retry register
of its own, which holds back the line-read queue until the miss register is
free. Fill writes, forwards, eviction reads and the replay pass while the
register is taken. Stash line reads are also admitted then, one at a time, and
one that hits a line other than the victim passes. A line read has priority
over the replay, so it can read the missing line after its fill and before the
replay. These rules are settled by the protocol models (section 7.3), except
for a hit outside the miss set, which the single set of the pipeline model
cannot show.

The victim is chosen from the set's waiter-present bits, from the second cycle
of the miss, and its dirty bit decides whether it is written back. Ways hit
by an operation that changes the line's state (an update or a registration)
in the data, write-back or line-state stage, and the way of an eviction read
in the line-state stage, are excluded. The exclusion is registered from the
stages one earlier, so a way that an operation failing at tag compare would
hit is also excluded for one cycle. The victim is the first way without a
waiter and not excluded, counting round-robin from the set's pointer, whether
it is invalid, clean or dirty. Fills advance the pointer past the filled way
from the tag sweep on, so an invalid way, while one is left, is always the way
at the pointer and is taken first. If every way has a waiter and the way at
the pointer is not excluded, that way is the victim, and its entry is sent as
a wake (a spurious one) and cleared. The spurious wake takes the wake place
that the miss holds, so the choice never waits for the wake queue. In every
other case, a way without waiters that is excluded
included, the choice waits a cycle and is made again. Without the exclusion, a
registration in flight on the chosen way would be stored on a line that is
being replaced, and its wake would be lost. The choice is settled by the
pipeline model with two ways and, for the spurious wake, with one
(section 7.2).

A victim that is dirty or has waiters is read by an eviction read, which reads
both halves through the write buffers when the line is dirty and the waiter
table when it has waiters. A dirty line goes to the memory port on the line
bus, and the miss notes the pending write response when the eviction read is
admitted.

The fill data goes through the write buffers, so the fill request waits until
the buffers can take it. It is sent at the edge after a cycle in which the
victim has been chosen and needs no eviction read or has had it admitted, no
write to a data half is pending (section 6.2), and no GPU request, registration
or eviction read is in the tag, data or write-back stage. None is admitted
again before the replay. Each fill beat is then loaded into the write buffer of
its half, which is empty, at the end of the cycle in which it arrives, as a
write of the victim's set and way, and drains into the macro in the next cycle
in which the macro is free. The beat is a pending write like any other, so a
write to another line of its half admitted later gets a drain slot. The fill
write is admitted once both beats have arrived. It writes the tag word, moves
the set's pointer past the filled way and clears the way's dirty and
waiter-present bits. A lookup that hits the victim's way fails until then, so
no operation sees the victim's way while it holds part of the new line. A read
of the filled line after the fill write takes the beats from the write buffers
where they have not drained. The replay is admitted once the fill is written
and the eviction's B has arrived, and the miss register frees at the edge
that ends the replay's admission cycle, so a later miss to the evicted line
cannot read stale memory. A lookup in tag compare in that cycle finds the
register taken. The replay reads its operand from the miss register in its
data stage, two cycles after admission, and a new miss loads its operand at
the end of its own data stage, at least three cycles after the replay's
admission, so the operand cannot be overwritten first. The replay then passes
as an ordinary request. Both models settle this order of eviction read,
fill request and fill write, and the pipeline model the wait for empty buffers.

The write buffers serve the fill without a place of their own. At the fill
request they are empty and no write is in flight, and until the replay
nothing writes a data half, so each beat finds the buffer of its own half
empty. The fill request is sent later than when the miss is found, by the
victim choice (from the second cycle of the miss), the eviction read and the
drain of the buffers, a few cycles in all, which lengthens a miss but no
stated latency.

A stash line read that misses does not allocate. It takes the miss register
and returns its line place one cycle after tag compare. Its fill request
follows the same rule, and its beats are loaded into the write buffers
without becoming pending writes, so they neither drain nor are read by
another operation. When both beats have arrived and the line queue has a
place, the forward passes the arbiter, reserving a new place, and takes both
buffers into the line queue in its data stage, without access to the macros.
The miss register frees when the forward is in the data stage. No victim is
chosen and no wake can result. Both models settle this rule.

Reservations
------------

The arbiter admits an operation only when a place is reserved for every result
it can produce, so nothing after the arbiter ever stalls and no result is
dropped. The GPU and wait ports hold a slot for every outstanding request, so
responses and answers need no place in the bank. The bank reserves wake and
line places as given below.

- An update (an atomic or a plain write) reserves a place in the wake queue at
  admission. An update whose line has no waiter entry returns it in the data
  stage, one whose entry does not fire returns it at the end of its
  write-back cycle, and one whose entry fires hands it to its wake, which
  holds it until the coalescer takes the wake from the queue. An operation
  that fails at tag compare returns its place one cycle later.
- GPU reads and registrations fire no entry and reserve no wake place at
  admission. One that misses takes a free place at tag compare with the miss
  register, and one that finds no place free fails. An update is admitted
  only while a place remains for a GPU read or registration in the tag stage.
- A miss thus holds one place from tag compare. A victim with waiters takes it
  for the spurious wake, and the replay then holds none. The replayed line was
  filled without waiters and no registration is admitted before the replay,
  so it cannot wake. Otherwise the replay returns the place in its data stage.
- A line read, a forward and the eviction read of a dirty victim reserve a
  place in the line queue at admission. A line read that fails or misses
  returns its place one cycle after tag compare, and its forward reserves one
  again.

The wake queue has five places, the least that lets atomics to a signal with a
stored wait run at one a cycle. Such an update holds its place from admission
to the end of its write-back cycle. When the next update is admitted, the
updates in the tag, data and write-back stages hold three places, and a wake
that fired holds a fourth until the coalescer takes it, so the new update
needs a fifth. A GPU read or registration in the tag stage takes the place of
one of the three updates and keeps one for itself, which again makes five.
With three places the fourth of a run of such atomics waited a cycle (bank
case ``atomic_rate_with_waiter``).

When the wake queue has no place left to reserve, the bank admits no update.
Fill writes, forwards, eviction reads, line reads, the replay, GPU reads and
registrations still pass, and none of these waits for the coalescer. Nor does
the victim choice, so a miss always completes and the line reads that wait
behind it always resume. The coalescer depends on those line reads to drain,
and an earlier rule, under which the choice waited for a place, let a full
coalescer and a bank stop each other for good. Only a GPU read or
registration that misses waits for a place, in the retry register, which
holds back the GPU and wait queues but not the line reads.

Line-bus arbitration
--------------------

The line bus is granted round-robin among banks with lines waiting, one bank a
cycle. A bank's lines leave in queue order, stash and eviction lines alike, and
a granted line is always taken. A bank whose next line is an eviction is passed
over while the eviction buffer is taken (section 4.5). Stashes of different
lines may leave in any order. Stashes of one line leave in the order of their
wakes, because the coalescer issues in order and their line reads pass one bank
in order.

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
       pipeline. The core domain registers the pipelined reset once more
       before it fans out, so the counters are cleared one ``clk`` cycle
       later.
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
``scan_en`` are 0 and the clocks run as above. In mode ``shift``,
``test_mode`` is 1, ``clk`` has a period of 5.0 ns, and the divider's gate is
held open by ``test_mode``, so every register, the ``reg_clk`` domain
included, shifts on ``clk``. ``scan_en`` is timed in that mode as an input
with 2.0 ns of budget, since it falls for each capture and rises for each
shift.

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
macros over the core, on a 3:2 rectangle that is long east-west. The 16 macros
take 34,186 um2 (22,344 for the data macros, 6,224 for the tag macros, 5,618
for the waiter macros). Synthesis of the four-bank RTL gives 20,501 um2 of
cells (run r04), so the core needs 54,687 / 0.63 = 86,805 um2. The flow
rounds the height to whole rows of 0.27 um and the width to sites of
0.054 um, which gives a core of 362.07 x 239.76 um at 63.0 %. The die adds
2.7 um on each side, for 367.47 x 245.16 um (1.499). The outline was derived
again by the same rule from the measured cell area at the RTL freeze of
release 1.0 and is fixed since. Release 1.1 keeps it: its netlist fills
60.22 % of the core at the floorplan (run r15), release 1.2 58.58 % (run
r19), and a netlist that filled more than the 63 % that fixed the outline
would need a new one.

Macro rows and channels
-----------------------

Three rows of 84 um do not fit a core of 240 um, so the macros stand in two
east-west rows of 84 um along the north and south core edges, with a centre
band of 72 um between them. Banks 0 and 1 are in the north row and banks 2
and 3 in the south row. The use of each row is given below.

======  ================================================================
Row     Content, west to east
======  ================================================================
north   bank 0 data pair, waiter pair of banks 0 and 1, bank 1 data pair
centre  no macro: GPU port west, coalescer, stash and wait ports east
south   bank 2 data pair, waiter pair of banks 2 and 3, bank 3 data pair
======  ================================================================

In each bank the two data macros face each other across a 74 um bank channel
(MY to the west, R0 to the east, so both pin edges face the channel), and the
bank logic sits in the channel next to the 1,046 data pins. The bank's tag
macro stands in the same channel at the row's edge, level with the data
macros' address pins, with its pins toward the waiter macro. The waiter macros
of the two banks of a row face each other between the banks. Every macro is
placed R0 or MY, because its pins are horizontal M4 shapes on one vertical
edge.

An arrangement with the tag macros in pairs in the centre band was tried
first and overflowed global routing on M6 (run r04). Above the macros only M6
runs east-west, and tag macros in the band closed its lower layers where the
macro rows close them too. With the band free of macros, the request,
response, wake and fill buses and the 512-bit line bus to the east edge run
through it. A strip of 20 um along the east edge is kept for the stash and
wait logic. The memory port sits towards the south-east and the register
block at the north centre, below the ``csr_*`` pins.

Pins
----

The 2,059 signal pins are placed as listed below. Pins on the west and east
edges may use M4 and M6, and the pin placer put all of them on M4 (run r06).
Pins on the north and south edges use M5 and M7 and cross the macro rows.

=========  ====================================================  =====
Edge       Ports                                                 Pins
=========  ====================================================  =====
west       ``gpu_*``, ``test_mode``, ``scan_en``, ``scan_in``,   482
           ``scan_out``
east       ``stash_*``, ``wait_*``                               773
south      ``mem_*``, east of the middle, and ``clk``,           697
           ``rst_n``, ``reg_clk_phase`` at its west end
north      ``csr_*``, ``csr_rst_n``, at the middle               107
=========  ====================================================  =====

Power grid
----------

The block's grid uses M1 and M2 rails along the rows, vertical straps on M5
over rows and macros, horizontal straps on M6, and straps on M8 and M9 at the
pitch of the SoC grid, which connects on M9. The M5 straps reach the macro
supply pins on M4. Signals route on M1 to M7. M7 carries a mesh of straps
0.544 um wide at a pitch of 10.8 um, which leaves most of its tracks to the
clock trunk and the north and south pins.

The static drop is held to 3 % per rail, 18.9 mV of 0.63 V, from the M9
connection to every cell and macro pin. The sign-off command states the drop
as a share of the nominal 0.70 V, so its 3 % is 21 mV and its figures must be
read against 18.9 mV. The block is one level, so the whole
limit is its own. At full activity the macros draw 36 mW (8 x 3 mW and
8 x 1.5 mW), 57 mA per rail. Cell power is taken from the activity of the
bench run ``test=workload`` (section 12.1).

Timing and clock budgets
========================

Clock tree
----------

The core clock enters at the south-west corner, and the farthest sinks are
about 600 um of wire away at the north-east. The tree is built of SLVT
buffers from a BUFx24 root, with its upper levels routed on M6 and M7, and
each SRAM clock pin gets a buffer of its own, fed from the tree pin within
80 um that gives it about 10 ps of lead over its bank's median register
(run r06). Synthesis gives one clock gate to each enable; where that
enable's registers lie more than 50 um apart, the clock tree stage copies the
gate, so that each group of registers has a gate of its own beside it, with
the same clock, enable and test enable (run r20). The budgets are 380 ps of
insertion from the port to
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

The 3,736 SRAM inputs (266 on each data macro, 264 on each tag macro, 138 on
each waiter macro) each need 58 ps of hold at FF, 50 ps plus the 8 ps hold
uncertainty (estimate, typical view). A flop gives about 30 to 36 ps from clock
to output there. Skew alone cannot close that gap without breaking hold on the
paths into the driving registers. The budget is therefore one hold buffer of
four sites (0.058 um2) at each SRAM input, 217 um2 or 1.1 % of the cell area
estimate, with the macros clocked at most 20 ps early and the registers that
drive them kept out of SLVT. That leaves 5.9 % for scan-shift and other hold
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
SRAM read to the write buffer,         the row above with one word select of
through the ALU and the merge of the   the result (about 15 ps) after the ALU,
result into the half                   taken from the margin for wire. This is
                                       an estimate, not yet timed in a layout.
forwarding loop, result register to    one cycle, about 450 ps of logic
ALU to result register
line bus, west bank channel to the     one cycle, about 250 um of buffered M6
east egress register
response bus, east bank channel to     one cycle, about 250 um of buffered wire in
the west edge                          the horizontal channels
``clk`` to ``reg_clk`` and back        one ``clk`` period
=====================================  =============================================

Ports
-----

Port delays count from the mean clock arrival at the registers. Every port is
registered with no logic between the register and the pin, except the AXI
ready outputs, which follow their valid inputs through one complex gate,
because a write is accepted only when its AW and W valids are both high
(Guadiana-ESU Interface, GPU port and register port), so that those paths run from input to output in
one cycle with 900 - 2 x 360 = 180 ps at the GPU port. For every other port the
internal share covers the register's clock-to-output or setup, the wire to the
pin, the register's offset from the mean arrival and the 5 % derate. The shares are
given below, in ps, as period less external delay less 25 ps of setup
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
below are selected with ``+test=NAME``.

======================  ========================================================
Run                     Stimulus and checks
======================  ========================================================
``test=workload``       after a warm-up that fills every way, one atomic and
                        one registration a cycle with addresses interleaved
                        over the banks, each atomic meeting a wait stored a few
                        lines ahead, ``stash_ready`` high. Prints the atomic,
                        stash and registration rates and writes the activity
                        for power.
``test=latency``        single hit atomics and satisfied waits on an idle
                        block. Prints the atomic, stash and answer latencies.
``test=race``           registrations against decrements on one line at every
                        offset and in one cycle, for every condition, and
                        registrations in flight on a way chosen as victim
``test=forward``        every operation back to back on one signal, atomics to
                        three lines of one half in three sets and in three ways
                        of one set, the same for the waiter table, and
                        registrations racing atomics on those lines
``test=evict``          dirty lines with misses in their set and hits on the
                        victims, clean misses that turn a set over twice, a
                        fifth line into a set whose four ways have waiters,
                        and a pending stash whose line is evicted
``test=backpressure``   ``stash_ready`` toggling and held low until the egress,
                        the coalescer and the wake queues are full, 16
                        registrations back to back, answers held back until
                        the wait port stops, and a miss into a set whose ways
                        all have waiters behind a full coalescer (eight
                        release offsets)
``test=reset_core``     ``rst_n`` alone at its minimum length from a random
                        start and in mid traffic on every link, with an access
                        in the first ready cycle, and counters kept
``test=reset_csr``      ``csr_rst_n`` alone at its minimum length in mid
                        traffic and in each cycle of a register access
``test=reset_both``     both resets at their minimum lengths, asserted in both
                        orders, from a random start and in each cycle of a
                        register access, checking ``reg_clk_phase`` and the
                        register defaults
``test=errors``         every illegal encoding, size, length and alignment with
                        its beat count, memory read and write errors, error
                        capture and its clear
``test=random``         mixed random traffic of every kind on all ports
                        (seed 1)
``test=registers``      every register and access rule, strobes, counting
                        disabled, enabled and cleared, unmapped offsets and a
                        response held until taken
======================  ========================================================

All twelve runs pass on the bench of commit 5cf6272 at four banks (run r12). The figures
they print are given below. Each is within its bound in Guadiana-ESU
Interface, section 2.6.

============================  ======  ====================
Figure                        Value   Run
============================  ======  ====================
atomics_per_kcycle            1000    ``test=workload``
stashes_per_kcycle            1000    ``test=workload``
registrations_per_kcycle      1000    ``test=workload``
atomic_latency_cycles         8       ``test=latency``
stash_latency_cycles          13      ``test=latency``
wait_answer_cycles            6       ``test=latency``
============================  ======  ====================

Other checks
------------

The checks outside the bench are listed below, with the run that last made
them. Results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - Content
     - Run
   * - ``make -C model``
     - the two protocol models of section 7, with the figures of section 7.3
     - r12
   * - ``make -C model bugs``
     - every broken variant of section 7.3 must fail
     - after the fill change of section 6.3 (9 of 9 variants fail)
   * - scan shift simulation
     - the stitched netlist in mode ``shift``, a pattern through every chain
       checked at ``scan_out``
     - r12 (``make scan-check``)
   * - four-state reset simulation
     - from an all-unknown register state through both resets at their
       minimum lengths and the tag sweep, in which no valid, ready, last or
       response output and no ``reg_clk_phase`` may be unknown after the
       reset
     - r12 (``make xcheck``)
   * - clock-tree check
     - insertion and skew per clock, hold-buffer area and SLVT share of the
       placed and routed design
     - r12 (``make clock-check``)
   * - ``make floorplan-check``
     - utilization, keep-outs, pin edges, macro orientation, scan chains and
       routing layers of the placed design against section 10
     - ``make ci`` on commit a5651d3
   * - equivalence
     - the synthesized and routed netlists against the RTL, with
       ``test_mode`` and ``scan_en`` at 0
     - r12 (``make equiv``)
   * - sign-off command
     - every check of the sign-off command on its configuration for this
       block, modes ``func`` and ``shift``, from a clean checkout to GDS
     - r12 (``make signoff``), SIGNOFF PASS, 28 items passed
