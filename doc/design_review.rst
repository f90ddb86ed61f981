==========================
Guadiana-ESU Design Review
==========================

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it step by step and by recomputing
its budgets. Each finding below was shown with a failing case. Rows R1 to R12
are the findings of that review, and rows S1 to S6 are further cases found the
same way in the ordering rules and the floorplan. Rows M1 to M4 are
counterexamples of the protocol models that needed a rule, and row F1 is the
size finding of the first synthesis. Rows P1 to P6 are the points in which
the bank departed from the rules that the protocol models were written to,
each run again on models changed to the rule as built. Rows B1 to B6 belong
to the rebuilt bank of run r17, which was reviewed the same way from the
requirements and the changed specification alone. B5 and B6 were found while
the bank was rebuilt, by reasoning with a one-bank probe and by the pipeline
model. Row B7 is a case of the second review of the plan that the bank
first left open, a registration beside a steady GPU stream to its bank. The
Fix column gives
the design as built, and its section numbers refer to Guadiana-ESU
Specification.

The last column names the bench run, model or run record that covers the fix.
The twelve bench runs and the three model runs pass on the released RTL
(sections 7.3 and 12.1, run r12), the floorplan check passes in CI, and the
layout at four banks has been through the whole sign-off (runs r07 and r09,
and the release run r12, SIGNOFF PASS). Row P4 was fixed in the RTL after
freeze, with its directed bench case as the reason for the change.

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
     - From the victim choice until the fill is written, a lookup that meets
       the victim's set and way fails at tag compare and waits in the retry
       register. The fill discards write-buffer entries for that way
       (section 6.3).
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
     - Every operation passes the same stages, and a wake with nothing older
       issues in the cycle it is taken, so the stash is valid after edge 13
       against a bound of 14 (sections 5.1 and 5.3).
     - ``test=latency``, ``test=workload``
   * - R5
     - A credit taken at issue returned six to seven cycles later, so an
       egress buffer of about three slots gave half a stash per cycle.
     - serious
     - Seven egress slots, with each credit returned the cycle after its line
       leaves and spent in the cycle it arrives (section 5.3).
     - ``test=workload``, ``test=backpressure``
   * - R6
     - After a core reset the tag macro still marks line A valid, so the
       first access hits stale data. At power-up and after scan the tag words
       are random, and hit or miss is unknown in four-state simulation.
     - serious
     - Tag sweep after every core reset with the ports not ready until it
       ends, dirty and waiter-present bits in registers, SRAM writes blocked
       in test mode (sections 3 and 8.1). The four-state reset simulation of
       section 12.2 is planned and not yet run.
     - ``test=reset_core``, ``test=reset_both``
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
     - With all 16 entries taken, two banks stall while holding wakes. The
       line read that would free an entry cannot pass the first bank's
       stalled arbiter, and nothing moves again.
     - serious
     - A bank whose wake queue is full stops only the updates, which are the
       operations that can make a wake. Fill writes, forwards, eviction reads
       and line reads keep passing (section 6.4).
     - ``test=backpressure``, ``make -C model``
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
     - The SRAM inputs need 58 ps of hold at FF against 30 to 36 ps of flop
       clock-to-output. Skew that covers the gap breaks hold on the paths
       into the driving registers and uses the whole 60 ps budget.
     - serious
     - One hold buffer per SRAM input, 3,736 at four banks (1.1 % of the cell
       area), macros clocked at most 20 ps early, SRAM-driving registers not
       SLVT (section 11.2).
     - sign-off command (hold), not yet run
   * - R11
     - At eight banks and 437.5 x 291.6 um each outer row needed 436.9 um,
       and a 20 um bank channel reached about 90 % density next to 1,046
       macro pins.
     - serious
     - At four banks the outer rows hold only data macros, the tag and
       waiter macros share the centre row, and the bank channels are 60 um
       wide (section 10.2).
     - ``make floorplan-check``, placement runs in runs/
   * - R12
     - The SRAM read path held a 4:1 word select, the write-buffer merge, the
       forwarding choice and the ALU, about 570 ps of logic after 240 ps of
       macro, which left about 20 ps for wire.
     - moderate
     - The tag stage decides and registers the one-hot word select and the
       source of the old word, so the data stage runs from the macro into
       the ALU, 770 ps in all with about 60 ps for wire (sections 5.1 and
       11.3).
     - run r02, placement runs in runs/
   * - S1
     - A registration has hit way w and passed tag compare, but has not yet
       set its waiter-present bit when a miss in the same set picks w as
       victim. The registration is stored on a line being replaced, and its
       wake is lost.
     - serious
     - Victim exclusion. Ways hit by an update or a registration in the
       data, write-back or line-state stage cannot be chosen (section 6.3).
     - ``test=race``, ``test=evict``, ``make -C model bugs``
   * - S2
     - A stash line read misses, and its victim has waiters whose wake needs
       a coalescer entry. With all 16 entries taken the line read cannot
       finish, no entry frees, and the bank deadlocks.
     - serious
     - A line read that misses does not allocate and makes no wake, and the
       arbiter reserves wake and line places (sections 6.3 and 6.4).
     - ``test=backpressure``, ``make -C model``
   * - S3
     - Atomics to lines A and B of one half are admitted in consecutive
       cycles. At B's admission the buffer is still empty because A is in
       flight, so no drain slot is left, and A's acknowledged update is
       overwritten.
     - serious
     - The drain rule counts the writes in the tag, data and write-back
       stages as well as the buffer (section 6.2).
     - ``test=forward``
   * - S4
     - Lines of two banks are ready in the same cycle and both drive the
       shared line bus, which corrupts both stashes or a stash and an
       eviction.
     - serious
     - Line-bus arbiter with a line queue of two places per bank,
       ``line_count`` and ``line_grant``, and line places reserved at the
       arbiter. Responses and answers are point-to-point (sections 4.3, 4.5
       and 6.5).
     - ``test=workload``, ``test=evict``
   * - S5
     - An operation already past the arbiter fires a waiter entry while the
       coalescer is full. Its wake has nowhere to go, so the pipeline must
       stall after the arbiter or drop the wake.
     - serious
     - A wake queue of three places per bank. An update reserves a place at
       admission and returns it in the data stage when its line has no
       waiter entry, and a victim with waiters reserves one at the victim
       choice (sections 4.4 and 6.4).
     - ``test=backpressure``, ``test=workload``
   * - S6
     - With 30 um bank channels and one waiter pair, an eight-bank outer row
       needs 431.4 of its 437.4 um, not the 392 um first stated, which leaves
       6 um for the gaps of five macro groups. The strips beside the tag
       macros are 18.6 um each, not 37 um.
     - moderate
     - At four banks the core is 362.1 x 239.8 um (3:2) at 63 %. The data
       macros stand in two rows along the north and south edges with 74 um
       bank channels that also hold the tag macros, and the centre band has
       no macro (sections 10.1 and 10.2).
     - ``make floorplan-check``, run r04
   * - M1
     - With the write buffer loaded at the end of write-back, the drain
       bubble falls one slot early. A replayed atomic to line 0, half 0 in
       slot t-1, an atomic to line 1, half 0 in slot t, the bubble in t+1 and
       a registration on line 1, half 0 in t+2 overwrite line 0's buffered
       update after its response.
     - serious
     - An update is pending from the end of the data stage and is written in
       the write-back cycle into the macro or the buffer, which is the
       timing the drain rule needs (section 6.2).
     - ``test=forward``, ``make -C model bugs``
   * - M2
     - Two atomics to a line that is not cached are admitted in consecutive
       cycles. The first misses and takes the miss register, and the second
       misses one cycle later with the register taken.
     - serious
     - An operation that fails at tag compare waits in the retry register,
       and no GPU request or registration is admitted while the miss
       register is taken (section 6.3).
     - ``test=evict``, ``make -C model bugs``
   * - M3
     - The fill request is sent at the victim choice, memory answers at once,
       and the fill write, which has the highest priority, overwrites a dirty
       victim before its eviction read has passed the arbiter.
     - serious
     - The fill write is admitted only after the eviction read (section
       6.3). The fill request itself goes out when the miss is found, and
       both models follow that since row P3.
     - ``test=evict``, ``make -C model bugs``
   * - M4
     - A registration misses, is replayed and stored, a GPU update meets its
       condition, and the stash reaches the core before the wait answer.
     - moderate
     - The order is free, and a core must accept a stash while its answer is
       outstanding (section 2.2 and Guadiana-ESU Interface, section 3.3).
     - ``test=race``
   * - F1
     - The plan estimated about 85,000 cells. Run r01 measured 217,594 cells
       and 68,817 registers at eight banks, twice what a whole sign-off run
       on this machine can hold.
     - serious
     - ``NUM_BANKS`` is 4, with 1,024 lines and 16 macros, 120,954 cells in
       run r01 and 114,178 after the bank revision of run r02. Eight banks
       stay legal, and the macro count of the requirements stays listed as
       unmet (section 1).
     - run r01, run r02
   * - P1
     - Hits under a miss. The models cancelled the operation admitted in the
       cycle in which a miss is found and admitted no line read under a miss,
       while the bank fails only a lookup that meets the miss, admits line
       reads one at a time, and lets a line read read the missing line after
       its fill and before the replay.
     - moderate
     - The models follow the bank. A hit outside the miss set is not covered,
       because the pipeline model has one set (sections 6.3 and 7.2).
     - ``make -C model THREADS=3``, pipeline.m with the built miss rules,
       3,508,946 states, 202 s, and messages.m, 5,745,264 states, 59 s
   * - P2
     - Victim preference. The models took an invalid way first and any way
       last, while the bank takes the first way without waiters from the
       pointer, a waited way only at the pointer when all have waiters, and
       otherwise waits.
     - moderate
     - The pipeline model follows the bank's victim choice, with the
       exclusion and the waiter bits registered as in the bank
       (section 6.3).
     - ``make -C model THREADS=3``, pipeline.m with the built victim rule,
       3,508,946 states, 202 s, and with one way for the spurious wake,
       664,912 states, 55 s
   * - P3
     - Fill request. The models sent it after the eviction read, while the
       bank sends it when the miss is found and holds the fill write behind
       the eviction read.
     - moderate
     - Both models send the request at the miss and hold the fill write
       (section 6.3). ``BUG_EARLY_FILL`` now drops the hold and still fails.
     - ``make -C model THREADS=3``, messages.m 5,745,264 states, 59 s,
       pipeline.m 3,508,946 states, 202 s, ``make -C model bugs``
   * - P4
     - Wake places. A bank whose victim choice waits for a wake place fails
       every line read of the miss set into its retry register, which holds
       the line-read queue. The coalescer's oldest entry then lacks a
       line-read credit, the coalescer issues nothing and takes no wake, and
       with two wakes queued and the missing update's place taken the choice
       waits for good.
     - serious
     - A miss holds a wake place from tag compare: an update its own, a GPU
       read or registration one it takes there or else fails. A victim with
       waiters uses that place, so the choice never waits for the coalescer
       (section 6.4). Neither model can fill the coalescer, so the cycle
       itself lay outside them. The directed case failed on the earlier RTL
       (6 of 32 attempts stopped, all with the last wake from bank 0) and
       was the reason for the change after freeze.
     - ``make open-cases`` (``test=wake_place_deadlock``), 32 of 32 attempts
       drain; ``test=backpressure`` repeats the 8 attempts with the last wake
       from bank 0; ``make -C model THREADS=3``, messages.m 6,014,916 states,
       62 s, pipeline.m 3,508,946 states, 251 s, ``make -C model bugs``
   * - P5
     - Failed operations. The models kept an operation cancelled at tag
       compare at the head of its input queue, while the bank moves it to a
       retry register that has returned its credit and goes ahead of both
       queues.
     - minor
     - The pipeline model has both retry registers of the bank and checks
       that neither is overwritten (section 6.3).
     - ``make -C model THREADS=3``, pipeline.m with the retry registers,
       3,508,946 states, 202 s
   * - P6
     - Forward of a missing line read. The models held the line place of the
       line read for its forward, while the bank returns it and reserves a
       new place when the forward is admitted.
     - minor
     - Both models reserve the place at the forward, and the pipeline model
       frees the miss register when the forward is in the data stage
       (section 6.3).
     - ``make -C model THREADS=3``, messages.m 5,745,264 states, 59 s,
       pipeline.m 3,508,946 states, 202 s
   * - B1
     - Decrements one a cycle to a signal with a stored wait. Each holds its
       wake place until the end of its write-back cycle, so with three places
       the fourth is admitted two cycles after the third, and a fired wake
       waiting for the coalescer costs another cycle. One atomic a cycle is
       missed on the block's main use.
     - medium
     - Five wake places: three updates in flight, a fired wake and the new
       update (section 6.4).
     - ``make bank-cases`` (``atomic_rate_with_waiter``, largest gap 2
       cycles with three places, 1 with five)
   * - B2
     - A registration's entry written straight into the waiter macro in a
       free cycle while the waiter buffer holds an older entry of the same
       set and way, which drains in the same cycle. The text allowed two
       writes to the macro, and the older entry could land over the newer one
       and lose a wake.
     - minor
     - Text only: the direct write happens only with the buffer empty or
       holding the same set and way, empties it and replaces its drain, as
       the RTL does (section 6.2). The data halves no longer write directly.
     - RTL read; bench and meeting checks (``drain_slot_keeps_buffer``)
   * - B3
     - An update whose line has a waiter entry that does not fire. The text
       gave no rule for returning its wake place, which read literally stops
       all updates after three.
     - minor
     - Text only: the place returns at the end of the write-back cycle, as in
       the RTL and the pipeline model (section 6.4).
     - RTL and pipeline model read; ``test=race``, ``test=workload``
   * - B4
     - A stash line read that misses in the cycle in which the replay is
       admitted. Were the miss register free in that cycle, the line read's
       mask would reach the miss register before the replay's data stage
       read its operand from it.
     - minor
     - Text only: the register frees at the edge that ends the replay's
       admission cycle, and a new miss loads its operand three cycles after
       that admission at the earliest (section 6.3).
     - ``make bank-cases`` (``replay_operand``, seen failing on a bank that
       loads the operand early)
   * - B5
     - With no wake place free, a registration that misses fails into the
       retry register, and a second one admitted in the cycle of its tag
       compare overwrites it: the first is never answered, and a second that
       hits runs twice. Present in release 1.1.
     - serious
     - GPU requests and registrations are not admitted while a GPU read or
       registration is in the tag stage with no wake place free (section 6.3).
     - ``make bank-cases`` (``retry_overwrite``, 14 of 18 attempts fail on
       the bank of commit 153ba6a, none now)
   * - B6
     - Pipeline model, broken variant ``BUG_UNDRAINED_FILL``: the fill request
       sent while a write to another line is pending in a write buffer, so a
       fill beat lands over an acknowledged update.
     - serious
     - The fill request waits for empty write buffers and an empty pipeline
       (section 6.3).
     - ``make -C model bugs``; ``make bank-cases`` (``undrained_fill``)
   * - B7
     - A bank takes a GPU request every cycle (legal with four credits), and
       a registration to that bank waits behind the stream. The arbiter took
       a registration only when no GPU request was ready, so it was answered
       only after the stream ended, and every later answer, of every bank,
       waited behind it in registration order. Present in release 1.2.2.
     - serious
     - A registration that has lost seven slots to GPU requests takes the
       next slot that it can use, so it waits at most eight slots behind GPU
       requests (section 5.1).
     - ``test=race`` (registrations to banks 0 and 3 beside reads and
       decrements to bank 0 at one a cycle; fails on the bank of release
       1.2.2, run r24)
