Protocol models
===============

The ordering of updates, registrations, wakes, stashes and misses is a main
job of the bank, so it was checked with two Murphi models in ``model/`` before
the bank RTL was written. ``messages.m`` follows the messages between the GPU,
the bank, the coalescer, the stash egress, the cores and memory, one message
at a time. ``pipeline.m`` follows one bank clock by clock, with its arbiter,
its four stages, the tag, data and waiter macros as single-port memories,
their write buffers, the miss register and the output queues. Both are run by
the rumur model checker (Rumur v2025.02.02, Debian package ``rumur``), whose
generated C is compiled with ``-O2 -mcx16``.

Both models use values modulo 4 and bound the number of GPU updates, so every
update to a signal can be told from every other. A model that reaches a state
in which no rule can fire, other than the drained end state, reports a
deadlock. Each model also has a liveness property (from every reachable state
a state with the property can be reached), which rumur proves after the
search.

Message model
-------------

The bank executes each operation in one step, in the arbiter's priority order:
fill write or no-allocate forward, eviction read, stash line read, replay,
GPU update, registration. A message that arrives in a state that does not
expect it (a fill without a miss, a write response without a write-back, a
stash for a core that has no registration, an answer for a core that is not
asking) is an error. The sizes below were chosen so that two lines collide in
one way and the coalescer and egress fill.

.. table:: Sizes of the message model

   ==========================  =======  ===============
   Item                        Model    Design
   ==========================  =======  ===============
   Cores                       2        16
   Lines, all in one set       2        any
   Ways per set                1        4
   GPU updates (add 1, add 3)  3        unbounded
   Conditions                  EQ       six
   GPU input queue             2        4
   Registration queue          2        2
   Line read queue             2        2
   Wake queue                  1        3
   Line queue                  2        2
   Coalescer entries           2        16
   Egress slots and credits    1        7
   ==========================  =======  ===============

It checks these properties:

* No lost wake: a core whose stored registration holds on the newest value
  of its signal has a wake in the wake queue, a coalescer entry, a line read
  in flight, the miss register (a stash line read that missed), the line
  queue or the egress. The waiter table does not count, because an entry is
  checked only on a write.
* Registration kept: a core with a stored registration is in the waiter
  entry of its cached line or in one of the places above.
* Stash data is never older than the newest wake merged into it, checked at
  the line read and at the egress.
* Updates to one line are applied in the order the GPU sent them.
* The cached line holds the newest value, and memory holds it whenever no
  copy is cached or on its way to memory.
* Liveness: every satisfied registration can still be stashed.

It leaves out the pipeline timing, more than one bank, plain reads and
writes, atomics other than add, the GPU response queue, conditions other than
EQ, the choice among several ways, resets and error responses.

Pipeline model
--------------

An operation is admitted in the arbiter stage, where the tag macro is read or
written. In tag compare the data and waiter macros are read. The data stage
takes the macro output, forwards from the result register and the write
buffers, runs the ALU and loads the result into the write buffer. In
write-back the wake condition is checked, the dirty and waiter-present bits
are set and results leave. A write buffer drains in a cycle without an access
to its macro. The coalescer, the line bus and memory are modelled as
nondeterministic partners that accept or answer in any cycle. The sizes are
listed below.

.. table:: Sizes of the pipeline model

   ==========================  =======  ===============
   Item                        Model    Design
   ==========================  =======  ===============
   Sets                        1        64
   Ways                        2        4
   Lines (tags)                3        any
   Halves per line             2        2
   Signal words per half       1        4
   GPU atomics (add 1)         3        unbounded
   Registrations, one core     1        unbounded
   Stash line reads            1        unbounded
   Wake queue                  4        3
   Line queue                  2        2
   ==========================  =======  ===============

It checks these properties:

* No lost update: every atomic and every registration reads the value left
  by all earlier atomics on its half, every stash and eviction read carries
  the newest line, the cache holds the newest value, and memory holds it
  whenever no copy is cached or being written back.
* No lost wake, and registration kept, as in the message model.
* No two accesses to one macro in one cycle.
* No result dropped: a write buffer is never overwritten before it drains,
  and no wake or line finds its queue full.
* Liveness: from every state the bank can drain to idle.

It leaves out plain reads and writes, atomics other than add, more than one
set and core, the waiter merge of several cores, the GPU and wait input
queues beyond one request each, the tag invalidation sweep and resets. A
second registration and a second line read were left out to keep the run
under five minutes. With a second registration the search covered about
15.8 million states in 123 s without an error, but the liveness proof did not
finish within 300 s, so that size is not counted as checked.

Results
-------

Both models are run with ``make -C model``, which fails when a model reports
an error or runs past 300 s. The figures below are from
that command on 4 threads.

.. table:: Results of ``make -C model``

   ==========  ==========  =============  ========  ========
   Model       States      Rules fired    Time      Verdict
   ==========  ==========  =============  ========  ========
   messages    5,105,472   17,826,138     40 s      no error
   pipeline    1,910,177    4,799,466     75 s      no error
   ==========  ==========  =============  ========  ========

Each model keeps the broken forms of its rules behind constants that default
to false. ``make -C model bugs`` builds each broken variant on one thread, so
the search is breadth-first and the counterexample a shortest one, and
succeeds only when every variant fails. The lengths below count rule firings
after the start state, and for the pipeline model the clock cycles among them.

.. table:: Broken variants from ``make -C model bugs``

   ====================================  ===================================================  ==============
   Variant                               First failure                                        Length
   ====================================  ===================================================  ==============
   messages ``BUG_NO_VICTIM_WAKE``       registration kept                                    7
   messages ``BUG_FREE_BEFORE_B``        cached line is newest                                15
   messages ``BUG_EARLY_FILL``           memory is newest when nothing newer is held          9
   pipeline ``BUG_NO_DRAIN``             write buffer overwritten before it drained           19 (15 cycles)
   pipeline ``BUG_LATE_BUFFER_LOAD``     write buffer overwritten before it drained           20 (16 cycles)
   pipeline ``BUG_NO_VICTIM_EXCLUSION``  no lost update in memory                             19 (16 cycles)
   pipeline ``BUG_NO_CANCEL``            second miss while the miss register is taken         5 (3 cycles)
   ====================================  ===================================================  ==============

Counterexamples
---------------

Four counterexamples were found where the bank's rules were silent or open
to two readings, and one order that the interface must state. Each is listed
with the rule that now holds and the testbench run that must reproduce the
case.

Drain bubble and buffer timing (``BUG_LATE_BUFFER_LOAD``). The pipeline's
stage list puts the write buffer in write-back, and with the buffer loaded at
the end of write-back the bubble in the next arbiter slot is one slot early.
A replayed atomic to line 0, half 0 is admitted in slot t-1, an atomic to
line 1, half 0 in slot t, the bubble falls in slot t+1 and a registration on
line 1, half 0 is admitted in slot t+2. It reads half 0 in the cycle in which
the atomic of slot t is in write-back, so the buffer, still holding line 0,
cannot drain and is overwritten. Line 0's update is lost after its response.
With the buffer loaded at the end of the data stage the same rule holds.
Without any bubble (``BUG_NO_DRAIN``) the same three operations in slots t-1,
t and t+1 lose the update. Bench run: ``+test=forward``.

Two misses in flight (``BUG_NO_CANCEL``). Two atomics to a line that is not
cached are admitted in consecutive cycles. The first misses at tag compare
and takes the miss register, the second was admitted in that cycle, and it
misses one cycle later with the register taken. Bench run: ``+test=evict``.

Victim with an update still in flight (``BUG_NO_VICTIM_EXCLUSION``). The
replayed atomic to line 0 in way 1, clean after its fill, is in the data
stage when an atomic to line 2 admitted behind it misses. Way 0 holds a
registration, so way 1 is chosen as a clean victim and no eviction is read.
The atomic then writes back and sets the dirty bit, and the fill overwrites
the way and discards the write buffer, so the update is lost from cache and
memory. Bench run: ``+test=evict``.

Fill before the eviction read (``BUG_EARLY_FILL``). The fill request was sent
when the victim was chosen. Line 0 is dirty, a registration to line 1
misses, memory answers at once, and the fill write, which has the highest
priority, overwrites the victim before the eviction read has passed the
arbiter. Bench run: ``+test=evict``.

Stash ahead of its answer. A core registers on line 1, the registration
misses, is replayed and stored, a GPU update meets its condition and the
stash reaches the core before the wait answer (12 steps, found by a probe
invariant in a copy of the message model). Bench run: ``+test=race``.

The two remaining variants remove rules that were written correctly and show
that the checks catch their loss. Without the victim's spurious wake
(``BUG_NO_VICTIM_WAKE``) a registration on line 1 is dropped when a
registration on line 0 evicts it. When the miss register frees at the fill
without the write response (``BUG_FREE_BEFORE_B``), a later miss to the
evicted line reads memory before the write-back lands and caches a value
older than an acknowledged update. Bench run for both: ``+test=evict``.

Rules for the specification
---------------------------

Writing the models required the following rules. The bank as built is
described in section 6, and section 12.3 lists where it differs from them.

* The result of an atomic or a stored registration enters its write buffer
  at the end of the data stage. When a write to a data half or to the waiter
  table is admitted in slot t and the latest pending write to that macro, in
  flight or buffered, is for another line, slot t+1 admits no operation that
  reads or writes that macro. A buffer loaded at the end of write-back would
  need the bubble in slot t+2 instead.
* A write buffer drains in any cycle in which its macro is not read or
  written. A read of the buffered set and way takes the buffered data. The
  result register takes precedence over the buffer, and the buffer over the
  macro.
* When an operation misses at tag compare, the operation admitted in the
  same cycle is cancelled and stays at the head of its input queue. While the
  miss register is taken, GPU requests, registrations and stash line reads
  are not admitted, so no operation hits under a miss. Fill writes, forwards,
  eviction reads and the replay still pass.
* The victim is chosen from the ways that no operation in the data or
  write-back stage hits. Among them an invalid way is taken first, then a
  way without waiters, then any way, each searched round-robin from the
  set's pointer, which advances past the filled way. When every way is
  excluded, the choice waits.
* From the choice until the fill is written, requests to the victim's line
  wait. Requests to the missing line wait until the miss register frees, so
  the replay executes first.
* The fill request is sent only after the eviction read of a dirty or waited
  victim has passed the arbiter, which also keeps the fill write behind it.
* The miss register frees when the fill is written and, for a dirty victim,
  the write response has arrived. The pending write response is noted when
  the eviction read is admitted, because a fill can reach tag compare in the
  cycle in which the eviction read is in write-back.
* A stash line read that misses takes the miss register, allocates nothing,
  and sends the memory data to the line queue through the place it reserved
  at admission. It waits while the miss register is taken.
* Atomics, registrations and replays each reserve a wake place at admission.
  An operation that misses hands its place to the miss, which uses it for the
  victim's spurious wake, so an eviction read never waits for the coalescer.
  This rule is modelled but no variant shows its loss.
* A wake clears the entry's waiter-present bit and does not write the waiter
  macro. The waiter macro is written only by registrations, through the
  waiter write buffer, so atomics cause no waiter-table bubbles.
* The wake queue has at least four places. Reservations count the
  operations in tag compare, data and write-back, and with one place the
  first pipeline model admitted an atomic only after the previous one had
  left write-back.
* A wake merges only into a coalescer entry that has not issued, and an
  entry frees at issue.
* The answer to a registration and a stash caused by that registration can
  reach the core in either order, and a core must accept the stash while its
  answer is outstanding.
