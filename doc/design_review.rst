==========================
Guadiana-ESU Design Review
==========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it step by step and by recomputing
its budgets. Each finding below was shown with a failing case. Rows
R1 to R12 are the findings of that review, and rows S1 to S6 are further cases
found the same way in the ordering rules and the floorplan. Section numbers in
the Fix column refer to Guadiana-ESU Specification. The last column names the
bench run or flow step that must show the fix, and the table records no
results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Atomics to lines X, Y and Z of one half of a bank in consecutive cycles
       read the half every cycle, so the write buffer holding X never drains
       and Y has nowhere to go. X's acknowledged update is lost, and the
       waiter-table buffer fails the same way.
     - serious
     - The drain rule. After a write whose latest pending write to the macro
       is for another line, the next arbiter slot leaves that macro alone
       (section 6.2).
     - ``test=forward``
   * - R2
     - A miss picks dirty line X as victim and reads it for writeback. An
       atomic to X a few cycles later still hits and is answered OKAY, and
       the fill then overwrites its update in the cache and in memory.
     - serious
     - From victim choice until the fill is written, requests that hit the
       victim's set and way wait behind the miss, and the fill discards
       write-buffer entries for it (section 6.3).
     - ``test=evict``
   * - R3
     - Two coalescer entries for line X share one pin bit. The first line
       read clears it, X is evicted and the way refilled, and the second
       stash, read by set and way, carries another line under X's address.
     - serious
     - No pin bits. The coalescer holds the line address and every line read
       looks the tag up, and a line read of an evicted line is served from
       memory (sections 2.3 and 6.3).
     - ``test=evict``
   * - R4
     - An atomic admitted in cycle t addresses a data macro in t+1, in the
       cycle in which a line read admitted in t+1 addresses both data macros,
       two accesses to one single-port macro.
     - moderate
     - Every operation passes the same four stages, and a new coalescer entry
       issues in its allocation cycle, so the stash is valid in cycle 13 of 14
       (sections 5.1 and 5.3).
     - ``test=latency``, ``test=workload``
   * - R5
     - A credit taken at issue returned six to seven cycles later, so an
       egress buffer of about three slots gave half a stash per cycle.
     - serious
     - Seven egress slots, with each credit returned the cycle after its line
       leaves (section 5.3).
     - ``test=workload``, ``test=backpressure``
   * - R6
     - After a core reset the tag macro still marks line A valid, so the
       first access hits stale data. At power-up and after scan the tag words
       are random, and hit or miss is unknown in four-state simulation.
     - serious
     - Tag sweep after every core reset with the ports not ready until it
       ends, dirty and waiter-present bits in registers, SRAM writes blocked
       in test mode (sections 3 and 8.1).
     - ``test=reset_core``, ``make xcheck``
   * - R7
     - A core reset between the two W beats of a writeback, or with fill
       beats in flight, leaves the memory link out of step. Accepted GPU
       writes never get a B, and stored waits vanish.
     - serious
     - The core reset is also the reset of the GPU, memory, stash and wait
       links, whose partners are reset with it, and it voids every
       registration (section 8).
     - ``test=reset_core``
   * - R8
     - With all 16 entries taken, banks 0 and 5 stall while holding wakes.
       The line read that would free an entry cannot pass bank 0's stalled
       arbiter, and nothing moves again.
     - serious
     - A bank holding a wake stops only the operations that can make one.
       Fill writes and line reads keep passing (section 6.4).
     - ``test=backpressure``, ``make model``
   * - R9
     - A divider toggle cleared by the core reset alone holds the gate
       enable constant through that reset, so ``reg_clk`` either stops and
       the register reset is never applied, or runs at the core rate.
     - serious
     - The toggle is cleared only while both resets are low, and
       ``csr_rst_n`` stays low for two ``reg_clk`` periods after ``rst_n``
       rises (sections 8.2 and 9.1).
     - ``test=reset_both``
   * - R10
     - 7,472 SRAM inputs need 58 ps of hold at FF against 30 to 36 ps of flop
       clock-to-output. Skew that covers the gap breaks hold on the paths
       into the driving registers and uses the whole 60 ps budget.
     - serious
     - One hold buffer per SRAM input (3.6 % of cell area), macros clocked at
       most 20 ps early, SRAM-driving registers not SLVT (section 11.2).
     - ``make clock-check``, sign-off hold slack
   * - R11
     - At 437.5 x 291.6 um each outer row needed 436.9 um, and a 20 um bank
       channel reached about 90 % density next to 1,046 macro pins.
     - serious
     - One waiter pair of each outer row moves to the centre row, the bank
       channels widen (to 28 um, see S6), and the GPU port and east units use
       the strips beside the tag macros (section 10.2).
     - ``make floorplan-check``, placement runs in runs/
   * - R12
     - The SRAM read path held a 4:1 word select, the write-buffer merge, the
       forwarding choice and the ALU, about 570 ps of logic after 240 ps of
       macro, which left about 20 ps for wire.
     - moderate
     - The word is selected first and the write-buffer merge is folded into
       the forwarding choice, 770 ps in all with about 60 ps for wire
       (section 11.3).
     - placed timing in runs/
   * - S1
     - A registration has hit way w and passed tag compare, but has not yet
       set its waiter-present bit when a miss in the same set picks w as
       victim. The registration is stored on a line being replaced, and its
       wake is lost.
     - serious
     - Victim exclusion. Ways hit by operations between tag compare and
       their waiter and dirty update cannot be chosen (section 6.3).
     - ``test=race``, ``test=evict``
   * - S2
     - A stash line read misses, and its victim has waiters whose wake needs
       a coalescer entry. With all 16 entries taken the line read cannot
       finish, no entry frees, and the bank deadlocks.
     - serious
     - A line read that misses does not allocate and makes no wake, and the
       arbiter reserves wake and line places (sections 6.3 and 6.4).
     - ``test=backpressure``, ``make model``
   * - S3
     - Atomics to lines A and B of one half are admitted in consecutive
       cycles. At B's admission the buffer is still empty because A is in
       flight, so no drain slot is left, and A's acknowledged update is
       overwritten.
     - serious
     - The drain rule counts writes in flight as well as the buffer
       (section 6.2).
     - ``test=forward``
   * - S4
     - Lines of two banks are ready in the same cycle and both drive the
       shared line bus, which corrupts both stashes or a stash and an
       eviction.
     - serious
     - Line-bus arbiter with a line queue per bank, ``line_count`` and
       ``line_grant``, and line places reserved at the arbiter. Responses and
       answers are point-to-point (sections 4.3, 4.5 and 6.5).
     - ``test=workload``, ``test=evict``
   * - S5
     - An operation already past the arbiter fires a waiter entry while the
       coalescer is full. Its wake has nowhere to go, so the pipeline must
       stall after the arbiter or drop the wake.
     - serious
     - A wake queue per bank, with a place reserved at the arbiter for every
       operation that can make a wake (sections 4.4 and 6.4).
     - ``test=backpressure``
   * - S6
     - With 30 um bank channels and one waiter pair, an outer row needs
       431.4 of its 437.4 um, not the 392 um first stated, which leaves 6 um
       for the gaps of five macro groups. The strips beside the tag macros
       are 18.6 um each, not 37 um.
     - moderate
     - Bank channels of 28 um, which leave 14 um per outer row at about 64 %
       channel density, and the strip heights corrected (sections 10.1 and
       10.2).
     - ``make floorplan-check``, placement runs in runs/
