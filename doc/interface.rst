======================
Guadiana-ESU Interface
======================

.. sectnum::
   :depth: 2

The block ``guadiana_esu`` has a GPU port, a wait port and a stash port, which
carry the signal traffic, a memory port for fills and writebacks, and a
register port. Every port is synchronous to ``clk`` except the register port,
which is synchronous to ``reg_clk``. Every valid and ready pair follows the AXI
rules. A valid, once high, stays high with its payload stable until it is
taken, and a transfer takes place at a rising edge at which both are high. The
block keeps these rules as a sender and expects them of its partners. The
design behind the ports is described in Guadiana-ESU Specification.

Clocks, resets and test
=======================

The clock, reset and test ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``clk``              in   1      core clock, 0.9 ns
``rst_n``            in   1      core reset, synchronous to ``clk``, active low
``csr_rst_n``        in   1      register reset, synchronous to ``reg_clk``, active low
``reg_clk_phase``    out  1      high in the ``clk`` cycle that ends with a rising edge of
                                 ``reg_clk``
``test_mode``        in   1      1 in scan shift, holds the register clock open and blocks
                                 SRAM writes, 0 in functional use
``scan_en``          in   1      scan shift enable and test enable of every clock gate, 0 in
                                 functional use
``scan_in``          in   16     scan chain inputs
``scan_out``         out  16     scan chain outputs
===================  ===  =====  ==========================================================

``reg_clk`` is ``clk`` divided by two inside the block and is not a port. In
functional use ``reg_clk_phase`` toggles every ``clk`` cycle, and the SoC uses
it to align the AXI4-Lite side of the register port. The ports are held in
reset as given in section 7.

GPU port
========

Ports
-----

The GPU port is an AXI5 subordinate with 8-bit IDs, 48-bit addresses and
128-bit data. Its ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``gpu_awvalid``      in   1      write address valid
``gpu_awready``      out  1      write address ready
``gpu_awid``         in   8      write ID
``gpu_awaddr``       in   48     write byte address
``gpu_awlen``        in   8      beats less one
``gpu_awsize``       in   3      bytes per beat as a power of two
``gpu_awburst``      in   2      burst type, not used
``gpu_awatop``       in   6      atomic operation, 0 for a plain write
``gpu_wvalid``       in   1      write data valid
``gpu_wready``       out  1      write data ready
``gpu_wdata``        in   128    write data
``gpu_wstrb``        in   16     byte enables of a plain write
``gpu_wlast``        in   1      last beat, not used
``gpu_bvalid``       out  1      write response valid
``gpu_bready``       in   1      write response ready
``gpu_bid``          out  8      ``gpu_awid`` of the request
``gpu_bresp``        out  2      OKAY (00) or SLVERR (10)
``gpu_arvalid``      in   1      read address valid
``gpu_arready``      out  1      read address ready
``gpu_arid``         in   8      read ID
``gpu_araddr``       in   48     read byte address
``gpu_arlen``        in   8      beats less one
``gpu_arsize``       in   3      bytes per beat as a power of two
``gpu_arburst``      in   2      burst type, not used
``gpu_rvalid``       out  1      read data valid
``gpu_rready``       in   1      read data ready
``gpu_rid``          out  8      ``gpu_arid``, or ``gpu_awid`` for an atomic
``gpu_rdata``        out  128    read data
``gpu_rresp``        out  2      OKAY (00) or SLVERR (10)
``gpu_rlast``        out  1      last beat
===================  ===  =====  ==========================================================

Acceptance
----------

A write is accepted when its AW and its first W beat are taken together. In a
cycle in which the port can take a write, ``gpu_awready`` follows
``gpu_wvalid`` and ``gpu_wready`` follows ``gpu_awvalid``, so neither channel
is taken alone. ``gpu_wready`` is also high alone while the remaining W beats
of an erroneous burst drain (section 2.5). A read is accepted when its AR is
taken. At most one request, read or write, is accepted per cycle. When a read
and a write are both waiting, the port alternates between them. At most 16
requests are outstanding, each from its acceptance until its last response
beat is taken, and a request is accepted only at an edge before which at
most 15 are outstanding. Every 48-bit address is served, so there is no
decode error.

Plain reads and writes
----------------------

A plain write has ``gpu_awatop`` 0, ``gpu_awlen`` 0, ``gpu_awsize`` at most 4
and an address aligned to its size. Its beat is the 16-byte container at
address bits 5:4, and the bytes written are those whose ``gpu_wstrb`` bit is
set within the sized, aligned container. A write with no such byte changes
nothing but still counts as a write to the line for wakes. The response is B
OKAY.

A plain read has ``gpu_arlen`` 0, ``gpu_arsize`` at most 4 and an aligned
address. Its one R beat carries the whole 16-byte container at address bits
5:4 in its byte lanes, with OKAY and ``gpu_rlast`` 1.

Atomics
-------

A write with ``gpu_awatop[5:4]`` not 0 is an atomic on the 64-bit signal at
address bits 47:3. The table below gives the legal encodings (endianness bit
``gpu_awatop[3]`` 0) and their shape. Every legal atomic has ``gpu_awlen`` 0
and an 8-byte aligned address.

==================  ==============  ===========  =========================================
Operation           ``awatop``      ``awsize``   Responses
==================  ==============  ===========  =========================================
AtomicStore         01_0_ooo        3            B
AtomicLoad          10_0_ooo        3            B and one R beat with the original value
AtomicSwap          11_0_000        3            B and one R beat with the original value
AtomicCompare       11_0_001        4            B and one R beat with the original value
==================  ==============  ===========  =========================================

The operation field ``ooo`` of AtomicStore and AtomicLoad selects the new value
as listed below. ``old`` is the signal before the atomic and ``operand`` is the
64-bit lane of ``gpu_wdata`` at address bit 3 (bits 63:0 for lane 0, 127:64 for
lane 1).

=====  ========  =====================================================
ooo    Name      New value
=====  ========  =====================================================
000    ADD       old + operand, modulo 2^64 (a decrement adds the
                 two's complement)
001    CLR       old AND NOT operand
011    SET       old OR operand
100    SMAX      the larger of old and operand, signed
101    SMIN      the smaller of old and operand, signed
110    UMAX      the larger of old and operand, unsigned
111    UMIN      the smaller of old and operand, unsigned
=====  ========  =====================================================

AtomicSwap writes the operand. AtomicCompare takes its compare value from the
lane at address bit 3 and its swap value from the other lane, and writes the
swap value when the old value equals the compare value, and the old value
otherwise. Every legal atomic writes, even when the value does not change, and
its write counts as a write to the line for wakes. ``gpu_wstrb`` is not used by
atomics. The R beat of an atomic carries the original value in both 64-bit
lanes, with ``gpu_rid`` equal to ``gpu_awid``, OKAY and ``gpu_rlast`` 1.

Errors
------

The requests listed below are answered with SLVERR and change nothing. They
write no data, fire no wake and are counted in GPU_ERROR_COUNT.

- an atomic with ``gpu_awatop[3]`` 1 (big endian)
- AtomicStore or AtomicLoad with ``ooo`` 010 (EOR)
- ``gpu_awatop[5:4]`` 11 with ``gpu_awatop[3:0]`` other than 0000 and 0001
- an atomic with a size other than its row of the table in section 2.4, a
  ``gpu_awlen`` other than 0 or an address not 8-byte aligned
- a plain write or read with a length other than 0, a size above 4 or an
  address not aligned to its size

The beats of an erroneous request are counted from its length field, as given
below. ``gpu_wlast`` is not checked.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Erroneous request
     - W beats taken
     - Response
   * - plain write, or ``gpu_awatop[5:4]`` 01
     - ``gpu_awlen`` + 1
     - one B SLVERR
   * - ``gpu_awatop[5:4]`` 10 or 11
     - ``gpu_awlen`` + 1
     - one B SLVERR and one R beat SLVERR, ``gpu_rdata`` 0, ``gpu_rlast`` 1
   * - read
     - none
     - ``gpu_arlen`` + 1 R beats SLVERR, ``gpu_rdata`` 0, ``gpu_rlast`` on the
       last

The W beats after the first are taken after acceptance. No other write is
accepted until the last of them is taken. Whether a read is accepted meanwhile
is free.

Ordering, latency and throughput
--------------------------------

Responses leave in acceptance order over all IDs, reads and writes together.
The B and the R beat of one atomic are raised in the same cycle and may be
taken in either order. The response of a request appears only after every
response of every older request has been taken. Requests to one address
execute in acceptance order, and each sees the result of the one before.

The latencies below count from the edge that accepts the request (edge 0) to
the first edge after which the response is valid. They hold for a request that
hits, on an otherwise idle block.

==============================================  ===========================  =========
Response                                        Counted from                 Latency
==============================================  ===========================  =========
B, and R of an atomic or a plain read           GPU request accepted         at most 8
``wait_rsp_valid``                              registration accepted        at most 8
``stash_valid`` for a stored wait that an       GPU request accepted         at most 14
atomic meets
==============================================  ===========================  =========

A request that misses holds every younger response behind it. Atomics to one
signal can be accepted back to back, and each result feeds the next. With
addresses interleaved over the banks and ``stash_ready`` and
``wait_rsp_ready`` high, the block sustains one atomic, one registration and
one stash every cycle. A stash consumes a stored wait, so one stash a cycle
needs one registration a cycle.

Wait port
=========

Ports
-----

The wait port takes registrations from the CPU cores and returns an answer for
each. Its ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``wait_valid``       in   1      registration valid
``wait_ready``       out  1      registration ready
``wait_data``        in   128    registration, laid out as in section 3.2
``wait_rsp_valid``   out  1      answer valid
``wait_rsp_ready``   in   1      answer ready
``wait_rsp_value``   out  64     current value of the signal
``wait_rsp_core``    out  4      core number of the registration
``wait_rsp_met``     out  1      1 when the condition holds now
===================  ===  =====  ==========================================================

Registration
------------

A registration is laid out in ``wait_data`` as given below.

=======  ==================  =================================================
Bits     Field               Meaning
=======  ==================  =================================================
63:0     threshold           64-bit threshold of the condition
111:64   address             byte address of the signal, bits 2:0 ignored, so
                             the signal is the aligned 8-byte word
115:112  core                core number, 0 to 15
118:116  condition           code from the table below
127:119  none                ignored
=======  ==================  =================================================

The conditions compare the current value of the signal with the threshold, as
listed below.

====  =====  ==============================================================
Code  Name   Met when
====  =====  ==============================================================
0     EQ     value = threshold
1     NE     value /= threshold
2     UGE    value >= threshold, unsigned
3     ULT    value < threshold, unsigned
4     SGE    value >= threshold, signed
5     SLT    value < threshold, signed
6, 7  none   always, answered with met 1 and never stored
====  =====  ==============================================================

At most one registration is accepted per cycle, one a cycle is sustained, and
at most 16 are outstanding, each until its answer is taken. A registration is
accepted only at an edge before which at most 15 are outstanding. A core may
hold several registrations at once, on one line or on several. Answers leave
in registration order. A registration reads the signal in pipeline order with
the atomics on its line (section 8) and is answered with the current value,
its core and whether its condition holds. When it holds, nothing is stored.
Otherwise the core is added to the waiter entry of the line. A registration to
a line that is not cached waits for the fill and reads the value from memory.

Registrations have the lowest priority at their bank, but a stream of GPU
requests cannot hold one off. Once the registration at the head of a bank's
queue has lost seven arbiter slots to GPU requests, it takes the next slot
that it can use, so it waits at most eight slots behind GPU requests. Slots
taken by the bank's miss, its stash line reads and its retry come on top.
Each of these follows from a request already admitted to the bank, so none
can go on without new admissions (Guadiana-ESU Specification, section 5.1).
A registration is therefore answered while the GPU sends one request a cycle
to its bank, and that stream then loses one slot in eight.

Waiter entries and wakes
------------------------

Each cached line has at most one waiter entry, holding a valid bit, a core mask,
a condition, a word index (address bits 5:3), a threshold and an any flag. A
registration on a line without an entry fills it. One with the same word,
condition and threshold ORs its core into the mask. One that differs in any of
these ORs its core into the mask and sets the any flag.

After every write to the line, by an atomic or a plain write, the entry is
checked. It fires when the any flag is set, or when its word lies in the
written half (address bit 5) and its condition holds on the new value. A firing
entry sends its whole mask as a wake for the line and is cleared. The wake
becomes a stash (section 4). A core reset voids every registration, and no wake
is ever sent for it. No wake is lost otherwise.

The answer to a registration and a stash that the registration later causes
are not ordered. The stash can reach the core before the answer, so a core
must accept a stash while its answer is outstanding.

Spurious wakes
--------------

A spurious wake, one in which a core receives a stash while its own condition
does not hold, is allowed, and cores check the value again. It happens in the
cases below.

- An entry with the any flag set fires on every write to its line, whether or
  not the conditions of its cores hold.
- A miss finds a waiter entry in every way of its set. The victim's entry is
  sent as a wake and cleared.
- The stash carries the line as read when its line read passes the bank, which
  can be after later writes that undo the condition.

Stash port
==========

The stash port pushes a line and a core mask to the interconnect, which issues
it as CHI stash writes. Its ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``stash_valid``      out  1      stash valid
``stash_ready``      in   1      stash ready
``stash_addr``       out  42     line address, byte address bits 47:6
``stash_data``       out  512    the line, byte 0 in bits 7:0 and byte i in bits 8i+7:8i
``stash_mask``       out  16     cores to wake, bit c for core c
===================  ===  =====  ==========================================================

A wake merges into the pending stash of its line when that stash has not yet
sent its line read to the bank, and ORs its mask into it. Otherwise the wake
starts a new stash. The mask of a stash is the OR of the masks of the wakes
merged into it. Its data is the line as read when its line read passes the
bank, with every write to the line admitted before that read included. Stashes of one line leave in the order of
their line reads. The order of stashes of different lines is free.

With ``stash_ready`` held low the stash port keeps its line, and up to seven
lines wait in the egress buffer. Back-pressure then reaches the GPU and wait
ports as given in section 8, and no stash is lost.

Memory port
===========

Ports
-----

The memory port is an AXI5 manager with 3-bit IDs and 256-bit data. Its ports
are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``mem_awvalid``      out  1      write address valid
``mem_awready``      in   1      write address ready
``mem_awid``         out  3      bank number
``mem_awaddr``       out  48     line address, bits 5:0 zero
``mem_awlen``        out  8      always 1
``mem_awsize``       out  3      always 5
``mem_awburst``      out  2      always INCR (1)
``mem_wvalid``       out  1      write data valid
``mem_wready``       in   1      write data ready
``mem_wdata``        out  256    write data, beat 0 bytes 0 to 31
``mem_wstrb``        out  32     always all ones
``mem_wlast``        out  1      1 on beat 1
``mem_bvalid``       in   1      write response valid
``mem_bready``       out  1      1 whenever the core reset is released
``mem_bid``          in   3      bank number
``mem_bresp``        in   2      write response
``mem_arvalid``      out  1      read address valid
``mem_arready``      in   1      read address ready
``mem_arid``         out  3      bank number
``mem_araddr``       out  48     line address, bits 5:0 zero
``mem_arlen``        out  8      always 1
``mem_arsize``       out  3      always 5
``mem_arburst``      out  2      always INCR (1)
``mem_rvalid``       in   1      read data valid
``mem_rready``       out  1      1 whenever the core reset is released
``mem_rid``          in   3      bank number
``mem_rdata``        in   256    read data, beat 0 bytes 0 to 31
``mem_rresp``        in   2      read response
``mem_rlast``        in   1      last beat, marks beat 1
===================  ===  =====  ==========================================================

Transfers
---------

Every transfer is one aligned 64-byte line in two beats, and its ID is the
number of the bank that owns the line. A fill reads the line that a GPU request
or registration missed, or the line of a stash that missed, as an AR and two R
beats. A writeback writes a dirty victim as an AW and two W beats. Every
legal atomic or plain write makes its line dirty, a write with no byte
enabled included. Each bank has at most one read and one write outstanding. The writeback and the fill of
one miss may be issued in either order and may overlap. The next fill of a bank
waits until the fill before it is written and the B of its writeback has
arrived, so a fill never reads a line whose writeback is still in flight.

The W beats of a writeback follow its AW in AW order without interleaving,
while a W beat may be offered before, with or after its AW. R beats of
different IDs may arrive interleaved. The beats of one fill must arrive in
order, and the block takes the beat number from ``mem_rlast``. The block takes every R and B beat in the
cycle it is offered. A response other than OKAY completes its transfer as
normal. The fill data is used as received, and the response is counted in
MEM_ERROR_COUNT and captured as given in section 6.3. The order of fills and
writebacks of different banks is free.

Register port
=============

Ports
-----

The register port is an AXI4-Lite subordinate with 12-bit addresses and 32-bit
data, synchronous to ``reg_clk``, whose rising edges end the ``clk`` cycles in
which ``reg_clk_phase`` is high. Its ports are listed below.

===================  ===  =====  ==========================================================
Port                 Dir  Width  Description
===================  ===  =====  ==========================================================
``csr_awvalid``      in   1      write address valid
``csr_awready``      out  1      write address ready
``csr_awaddr``       in   12     byte address, bits 1:0 ignored
``csr_wvalid``       in   1      write data valid
``csr_wready``       out  1      write data ready
``csr_wdata``        in   32     write data
``csr_wstrb``        in   4      byte enables
``csr_bvalid``       out  1      write response valid
``csr_bready``       in   1      write response ready
``csr_bresp``        out  2      OKAY (00) or SLVERR (10)
``csr_arvalid``      in   1      read address valid
``csr_arready``      out  1      read address ready
``csr_araddr``       in   12     byte address, bits 1:0 ignored
``csr_rvalid``       out  1      read data valid
``csr_rready``       in   1      read data ready
``csr_rdata``        out  32     read data
``csr_rresp``        out  2      OKAY (00) or SLVERR (10)
===================  ===  =====  ==========================================================

Registers
---------

The registers are listed below. Bits that are not named read 0.

======  =================  ======  ===========  ==================================================
Offset  Name               Access  Reset        Content
======  =================  ======  ===========  ==================================================
0x000   ID                 RO      0x4553_0100  block identifier and version
0x004   CONFIG             RO      0x0007_1004  bits 3:0 banks (0x0007_1008 with 8 banks), 12:8
                                                coalescer entries (16), 19:16 egress slots (7)
0x008   STATUS             RO      none         bit 0 core reset or tag sweep in progress, 12:8
                                                coalescer entries in use, 19:16 egress slots
                                                that hold a line
0x00C   CTRL               RW      0x0000_0001  bit 0 count enable. Writing 1 to bit 1 clears
                                                every counter, and bit 1 reads 0.
0x010   SCRATCH            RW      0x0000_0000  no effect
0x020   ATOMIC_COUNT       RO      0            atomics answered OKAY
0x024   ACCESS_COUNT       RO      0            plain reads and writes answered OKAY
0x028   WAKE_COUNT         RO      0            wakes sent to the coalescer, merged ones too
0x02C   STASH_COUNT        RO      0            stashes taken
0x030   MISS_COUNT         RO      0            fills requested (ARs taken)
0x034   EVICT_COUNT        RO      0            dirty lines written back (AWs taken)
0x038   GPU_ERROR_COUNT    RO      0            requests answered SLVERR on the GPU port
0x03C   MEM_ERROR_COUNT    RO      0            memory transfers with a response other than OKAY
0x040   ERROR_ADDR_LO      RO      0            address bits 31:0 of the captured error
0x044   ERROR_ADDR_HI      RO      0            address bits 47:32 of the captured error, in
                                                bits 15:0
0x048   ERROR_INFO         RW1C    0            bit 0 valid (write 1 to clear it and re-arm the
                                                capture), bit 1 source (0 GPU, 1 memory), bits
                                                15:8 GPU ID or bank number
======  =================  ======  ===========  ==================================================

The event of each counter is a transfer at a port. ATOMIC_COUNT and
ACCESS_COUNT count a request when its response first becomes valid, and
GPU_ERROR_COUNT counts an erroneous request when its AR, or its AW and every
W beat, have been taken, before its response. A request dropped by a core
reset after that point is counted. MISS_COUNT and EVICT_COUNT count AR and AW
transfers, and MEM_ERROR_COUNT counts a memory transfer once, at its B or at
its last R beat, so a fill counts once whichever of its beats failed.
WAKE_COUNT is the exception, since a wake is internal to the block, and it
matches the reference count whenever the block is idle.

Each counter changes at a fixed ``clk`` edge after its event, as given in the
table below. Edges are counted from the edge of the event, the edge that
takes the transfer or that raises the response's valid.

=================================  =============================================  ===========
Counter                            Event                                          Changes at
=================================  =============================================  ===========
ATOMIC_COUNT, ACCESS_COUNT         ``gpu_bvalid`` or ``gpu_rvalid`` of the        second edge
                                   response first raised
WAKE_COUNT                         wake taken by the coalescer                    second edge
STASH_COUNT                        stash taken                                    second edge
MISS_COUNT, EVICT_COUNT            AR or AW taken                                 second edge
GPU_ERROR_COUNT                    erroneous read or single-beat write            third edge
                                   accepted, or the last W beat of an erroneous
                                   burst taken
MEM_ERROR_COUNT, read              last R beat of a failed fill taken             third edge
MEM_ERROR_COUNT, write             B with a response other than OKAY taken        fourth edge
=================================  =============================================  ===========

One memory error is reported per cycle, and a failed fill goes first, so a
failed B is counted later than the fourth edge while failed fills are being
reported in the cycles before.

Access rules
------------

The rules below hold for every access.

- A write is accepted when its AW and W are taken together. In a cycle in
  which the port can take a write, ``csr_awready`` follows ``csr_wvalid`` and
  ``csr_wready`` follows ``csr_awvalid``, so neither channel is taken alone.
- One access is served at a time. No access is accepted while a response is
  pending, and ``csr_bvalid`` and ``csr_rvalid`` stay high until taken.
- An access is carried out on the ``reg_clk`` edge after the one that accepts
  it, and its ``csr_bvalid`` or ``csr_rvalid`` rises at that edge, one
  ``reg_clk`` period after acceptance.
- A read of an unmapped offset returns 0 with SLVERR. A write to one is ignored
  and answered with SLVERR. A write to an RO register is ignored and answered
  with OKAY.
- The byte enables apply to the RW registers. The clear bit of CTRL and the
  valid bit of ERROR_INFO act only when byte enable 0 is set.
- The counters are 32 bits wide and wrap. They count only while CTRL bit 0
  is 1. A clear by CTRL wins over an event in the same cycle.
- A counter changes at the edge given in section 6.2. A read returns the
  value of a counter or of STATUS at a ``clk`` edge between the edge that
  accepts the AR and the edge that raises ``csr_rvalid``, and no more than two
  ``clk`` cycles before the latter.
- The counters and the error capture are reset by the register reset only, and
  keep their values through a core reset.
- The first error after reset, or after the valid bit of ERROR_INFO is
  cleared, is captured. A GPU error records the request address and ID, and a
  memory error the line address and the bank. An error is captured one
  ``clk`` cycle before it is counted. A GPU error wins over a memory error in
  the same cycle, and an error in the cycle in which a clear acts is captured
  and keeps the valid bit set. Later errors are counted but not captured
  while the valid bit is set. Clearing the valid bit leaves the captured
  address, ID and source readable until the next capture.

Resets at the ports
===================

The ports behave during and after each reset as given below. An edge is in
reset when the reset is sampled low at it, and the first edge in reset is the
first such edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Ports
   * - ``rst_n`` low
     - After the third edge in reset, ``gpu_awready``, ``gpu_wready``,
       ``gpu_arready``, ``wait_ready``, ``mem_bready`` and ``mem_rready`` are
       0, and ``gpu_bvalid``, ``gpu_rvalid``, ``wait_rsp_valid``,
       ``stash_valid``, ``mem_awvalid``, ``mem_wvalid`` and ``mem_arvalid``
       are 0. The partners hold their valids low while ``rst_n`` is low, as
       AXI requires. The register port sees the core reset only at
       ``reg_clk`` edges, so it can still take one transfer at the first
       ``reg_clk`` edge at or after the third edge in reset (the third or the
       fourth edge). It takes no transfer from the fifth edge in reset to the
       first edge at which ``rst_n`` is high, that edge included, and a
       register response that was pending stays valid until it is taken.
   * - after ``rst_n``
     - The memory port takes responses again within three cycles of the first
       edge at which ``rst_n`` is high. The GPU and wait ports stay not ready
       during the tag sweep and are ready no later than 72 cycles after that
       edge. The register port is ready again within three ``reg_clk``
       periods.
   * - ``csr_rst_n`` low
     - The register port takes no transfer at any ``reg_clk`` edge from the
       third edge in reset to the first edge at which ``csr_rst_n`` is high. A
       pending response is dropped after the third edge in reset. Every other
       port is unaffected.
   * - after ``csr_rst_n``
     - The register port is ready again within three ``reg_clk`` periods, with
       every register and counter at its reset value.
   * - both low
     - ``reg_clk`` stops and ``reg_clk_phase`` is 0 while both are low after
       their pipelines. ``rst_n`` must rise first.

The minimum lengths of the resets and their derivation are given in
Guadiana-ESU Specification, section 8.2. A core reset drops every line, every
registration and every stash, and the counters and registers keep their values.

Meeting cases
=============

The table below gives the outcome wherever requests can meet on one address or
resource, or states that their order is free and what holds in either order.
Each rule is checked by the named assertions of the meeting checker, which is
compiled with the testbench and bound into the block, its banks and its
coalescer, and the bench runs named with them drive the case. The assertions
are run over all twelve bench runs by ``make meeting-check``, which also fails
when a case is met in no run.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - An atomic or plain write and a registration on one line
     - They execute in the order in which they pass the bank arbiter. A
       registration after the write is answered with its result. A
       registration before it is answered with the value before the write,
       is stored when its condition fails, and the write fires the entry
       when the condition holds on the new value. No wake is lost.
     - ``registration_in_line_order``, ``wake_on_met_write``;
       ``test=race``, ``test=forward``, ``test=random``
   * - An atomic and a registration on one signal, accepted in the same
       cycle
     - The registration reaches its bank one cycle before the atomic,
       because the wait port dispatches from its ingress register and the
       GPU port from a second register. On a bank with no other work it
       passes the arbiter first, so its answer carries the value before the
       atomic, and a registration whose condition fails on that value is
       stored and woken by the atomic's write. Under other traffic the order
       is free, and the answer and the wake agree with one order as in the
       row above.
     - ``same_cycle_registration_first``; ``test=race``, ``test=forward``
   * - A registration whose condition becomes true through a decrement (or
       any atomic) on its signal in flight at the same time
     - Exactly one of two outcomes holds. Either the registration is
       answered as met with the new value and nothing is stored, or it is
       answered as unmet with the old value, stored, and woken by the
       decrement's write.
     - ``race_wake_kept``, ``registration_in_line_order``; ``test=race``
   * - Two registrations on one line
     - The second merges into the entry as given in section 3.3. Its core is
       ORed into the mask, and the any flag is set when word, condition or
       threshold differ.
     - ``registration_merge``; ``test=forward``, ``test=reset_csr``,
       ``test=random``
   * - Two GPU requests to one line, two writes to one line among them
     - They execute and are answered in acceptance order, atomics to one
       signal at one a cycle. Each sees the result of the one before through
       forwarding, the write buffer or the macro, and the bytes of the later
       write win.
     - ``gpu_line_order``, ``update_in_line_order``; ``test=forward``,
       ``test=evict``, ``test=random``
   * - Writes to different lines of one data half, or stored registrations on
       different lines of one bank, in consecutive arbiter slots
     - The slot after the second write leaves that macro idle, so the older
       write drains before the write buffer is loaded again. No update is
       lost, and such atomics run at most one every two cycles.
     - ``drain_slot_keeps_buffer``; ``test=forward``, ``test=evict``,
       ``test=random``
   * - GPU requests to different lines or banks
     - They may execute in any order, and their responses still leave in
       acceptance order.
     - ``gpu_responses_in_acceptance_order``; ``test=forward``,
       ``test=evict``, ``test=random``
   * - A GPU read and write valid in one cycle
     - One request is accepted per cycle. A cycle in which both wait takes
       the kind other than the request accepted last, so the two alternate.
       Which goes first after reset is free.
     - ``gpu_one_request_per_cycle``, ``gpu_read_write_alternate``;
       ``test=forward``, ``test=evict``, ``test=random``
   * - A request offered during the W beats of an erroneous burst
     - No other write is accepted until the last beat is taken. Whether a
       read is accepted meanwhile is free, and the block accepts none.
     - ``nothing_accepted_during_burst_drain``; ``test=reset_both``,
       ``test=random``
   * - Two wakes on one line before the first one's stash has sent its line
       read
     - They merge into one stash with the OR of their masks. A wake taken by
       the coalescer three or more cycles before the entry issues is merged
       into it.
     - ``wake_merge_before_line_read``; ``test=backpressure``
   * - Two wakes on one line after the first one's stash has sent its line
       read, or in the cycle in which it issues
     - The second starts a new stash. Each stash carries the line as read at
       its own line read.
     - ``wake_merge_before_line_read``, ``line_read_in_line_order``;
       ``test=race``
   * - A stash line read and an atomic on one line at the bank arbiter in the
       same cycle
     - The line read goes first. The stash carries the value before the
       atomic, and the atomic's write can fire a new wake.
     - ``line_read_first``, ``line_read_in_line_order``; ``test=race``,
       ``test=random``
   * - A write to a line whose stash has not yet read the line
     - The stash carries the newer value, with every write admitted before
       its line read included.
     - ``line_read_in_line_order``, ``stash_carries_its_line_read``;
       ``test=reset_core``, ``test=reset_csr``, ``test=random``
   * - Stashes of one line, and of different lines
     - Stashes leave in the order of the lines on the line bus, so stashes of
       one line leave in the order of their line reads. The order of stashes
       of different lines is free.
     - ``stash_carries_its_line_read``; ``test=backpressure``,
       ``test=random``
   * - A GPU request or registration that hits a victim being chosen,
       evicted or refilled
     - It fails at tag compare and waits in the retry register until the
       miss register is free. It is then replayed, misses itself and
       refills the line from memory after the writeback. Younger responses
       wait behind it.
     - ``victim_hit_waits``, ``fill_data_is_newest``; ``test=evict``,
       ``test=forward``, ``test=random``
   * - A stash of a line that is being evicted
     - The line read fails at tag compare and waits in the retry register of
       the line reads. Issued again after the miss, it misses, takes the
       miss register without allocating, and sends the line read from memory
       after the writeback's B, so the stash carries the newest value.
     - ``victim_hit_waits``, ``stash_miss_allocates_nothing``,
       ``evicted_and_forwarded_lines_newest``; ``test=evict``,
       ``test=random``
   * - A stash whose line has been evicted
     - The line is read from memory, after the writeback's B when that is
       still in flight, and sent without being allocated. No victim is
       chosen.
     - ``stash_miss_allocates_nothing``,
       ``evicted_and_forwarded_lines_newest``,
       ``no_fill_of_line_in_writeback``; ``test=evict``
   * - A request or registration to a line with a miss outstanding
     - It waits behind the miss, the replay executes first, and the request
       sees the filled line.
     - ``miss_line_waits``, ``update_in_line_order``; ``test=evict``,
       ``test=random``
   * - A miss into a set whose every way has a waiter entry
     - The way at the pointer is the victim. Its entry is sent as a spurious
       wake and cleared, so no registration is lost.
     - ``victim_entry_woken``; ``test=evict``
   * - Fills and evictions of one bank
     - One miss at a time, with at most one fill and one writeback
       outstanding. The writeback and the fill of a miss may overlap. The
       next miss of the bank waits for the writeback's B, so no fill reads a
       line whose writeback is unanswered.
     - ``one_fill_one_writeback_per_bank``, ``writeback_before_next_fill``,
       ``no_fill_of_line_in_writeback``; ``test=evict``, ``test=random``
   * - Fills and writebacks of different banks
     - The order is free, and their R beats may interleave. Every R and B
       beat is taken in the cycle it is offered, and each fill collects the
       beats of its own ID.
     - ``memory_responses_taken``, ``fill_data_is_newest``; ``test=random``;
       interleaved R beats in ``test=race``
   * - Back-pressure on stashes (``stash_ready`` low)
     - The egress buffer fills, then the 16 pending stashes, then the bank
       wake queues. A bank with no wake place takes no atomic or plain
       write, so the GPU port stops being ready once its credits for that
       bank are spent. Fills, writebacks, line reads and registrations that
       hit go on, and nothing is lost. A GPU read or registration that misses
       in a bank with no wake place waits until one frees, and holds back the
       later GPU requests and registrations of that bank, and with them every
       later answer. A miss holds its wake place from tag compare,
       so a miss into a set whose ways all have waiters completes while the
       coalescer is full.
     - ``no_update_without_wake_place``,
       ``registration_passes_full_wake_queue``, ``wake_queue_never_overflows``,
       ``wake_places_never_overcommitted``, ``wake_only_with_place``;
       ``test=backpressure``, ``test=reset_csr``, ``test=random``; a full
       wake queue in ``test=race``
   * - Back-pressure on answers (``wait_rsp_ready`` low)
     - Answers wait in registration order over all banks, and ``wait_ready``
       falls with 16 outstanding. GPU traffic and stashes go on.
     - ``answers_in_registration_order``, ``at_most_sixteen_registrations``;
       ``test=backpressure``, ``test=random``
   * - The answer to a registration and a stash that it causes
     - Either may reach the core first. The core must accept the stash while
       its answer is outstanding, and that answer then has ``wait_rsp_met``
       0.
     - ``stash_before_answer_means_unmet``; ``test=reset_csr``,
       ``test=random``
   * - Register accesses during traffic
     - A counter or STATUS read returns the value held after one of the two
       ``clk`` edges before the edge that raises ``csr_rvalid``, as given in
       section 6.3. Traffic is not affected, because the register block
       drives no signal into the core.
     - ``register_read_in_window``; ``test=reset_csr``
   * - Register read and write offered together
     - One access is served at a time. An edge at which both wait takes the
       kind other than the access accepted last. Which goes first after
       reset is free.
     - ``register_one_access_at_a_time``, ``register_read_write_alternate``;
       ``test=race``
   * - Register access during a core reset
     - The port takes no transfer from the fifth ``clk`` edge in reset to the
       first edge at which ``rst_n`` is high, that edge included. An access
       offered earlier can still be taken, because the reset reaches the
       port through its two-flop
       pipeline and one ``reg_clk`` edge. A pending response stays valid,
       and the counters keep their values. A counter clear written to CTRL
       and taken by the port still acts, and the counters are cleared at the
       fourth ``clk`` edge after the edge that takes the write.
     - ``register_quiet_in_core_reset``,
       ``register_response_kept_in_core_reset``,
       ``counters_kept_in_core_reset``; ``test=reset_core``,
       ``test=reset_both``, ``test=race``
   * - Register access during a register reset
     - The port takes no transfer from the third ``reg_clk`` edge in reset
       until ``csr_rst_n`` is high, and a pending response is dropped after
       that edge. Traffic goes on, and events in the reset are not counted.
     - ``register_quiet_in_register_reset``, ``register_response_dropped``,
       ``counters_clear_in_register_reset``; ``test=reset_csr``,
       ``test=reset_both``, ``test=race``
