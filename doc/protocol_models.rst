Protocol models
===============

The ordering of updates, registrations, wakes, stashes and misses is a main
job of the bank, so it was checked with two Murphi models in ``model/`` before
the bank RTL was written. The models have since been changed to the rules of
the bank as built (section 6). ``messages.m`` follows the messages between the
GPU, the bank, the coalescer, the stash egress, the cores and memory, one
message at a time. ``pipeline.m`` follows one bank clock by clock, with its
arbiter, its four stages, the tag, data and waiter macros as single-port
memories, their write buffers, the retry registers, the miss register and the
output queues. Both are run by the rumur model checker (Rumur v2025.02.02,
Debian package ``rumur``), whose generated C is compiled with ``-O2 -mcx16``.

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
GPU update, registration. The models keep this order strictly. The RTL also
lets a registration that has lost seven slots to GPU requests go first
(Guadiana-ESU Specification, section 5.1), and that order is not explored
by the models. A miss takes the miss register in one step. The
victim choice is a step of its own, in which a victim with waiters takes the
miss's wake place for its spurious wake, and until it is made every line of
the set is held. The fill request is sent with the victim choice when the
victim needs no eviction read, and otherwise with the eviction read, and a
line read that misses sends it at once. A forward waits for a free place in
the line queue. No GPU request or
registration is executed while the miss register is taken. A line read is
executed then when it hits a line other than the victim, the missing line
once its fill is written included.

An update needs a free wake place, and a registration that misses takes one
with the miss register or waits. The replay keeps that place unless a
spurious wake took it. GPU reads and the retry register are not modelled, so
a GPU request may pass a registration that waits for a place. The coalescer keeps
its entries in age order, issues only the oldest and takes a wake only when
it has a free entry, as the coalescer of the block does.

The memory port's eviction buffer is shared by the banks. An eviction line
leaves the line queue only while the buffer is free, and waits at the head
of the queue otherwise, with the lines behind it. Another bank's eviction is
modelled by a rule that takes the free buffer once, while this bank's
eviction waits, and a rule that frees it again at that bank's writeback.

A message that arrives in a state that does not expect it (a fill without a
miss, a write response without a write-back, a stash for a core that has no
registration, an answer for a core that is not asking) is an error. The sizes
below were chosen so that two lines collide in one way, the coalescer and
egress fill, and a victim with waiters takes the miss's wake place.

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
   Wake queue                  2        3
   Line queue                  2        2
   Coalescer entries           2        16
   Egress slots and credits    1        7
   Eviction buffer             1        1, all banks
   ==========================  =======  ===============

The wake queue has two places, the least that holds both the place kept for
a replayed update and the victim's spurious wake. With the five places of
the bank the choice never waits in this model. A copy of the model with
three places was also run (5,942,600 states in 139 s on one thread, no error),
and a reachability probe in it reached no state in which the choice waits for
a place.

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
EQ, the choice among several ways, resets and error responses. It has no
retry registers. A request that cannot be executed stays at the head of its
queue, and because requests arrive in any order, a registration executed
ahead of GPU requests that came before it is among the orders covered. The
line place of a dirty victim's eviction is held from the miss, where the bank
reserves it when the eviction read is admitted. With two cores and two
coalescer entries at most two wakes are pending at a time, so the coalescer
never holds a wake back for want of a free entry.

Pipeline model
--------------

An operation is admitted in the arbiter stage, where the tag macro is read or
written. In tag compare the data and waiter macros are read. The data stage
takes the macro output, forwards from the result register and the write
buffers, runs the ALU and loads the result into the write buffer. In
write-back the wake condition is checked, the dirty and waiter-present bits
are set and results leave. A write buffer drains in a cycle without an access
to its macro. The coalescer, the line bus and memory are modelled as
nondeterministic partners that accept or answer in any cycle. A wake can be
taken in the cycle after it was queued, ahead of the arbiter's count, which
is the bank's path for a wake that finds its queue empty.

The arbiter takes, in this order: the fill write or forward, the eviction
read, a line read (from its retry register first), the replay, the retry
register, a GPU atomic and a registration. GPU atomics, registrations and the
retry register need the miss register free, and a line read from the queue
needs it free or no line read in tag compare. At tag compare a lookup fails
when it meets the set while the victim is chosen, hits the victim's way until
the fill is admitted, or misses with the register taken. A failed atomic or
registration goes to the retry register and a failed line read to its own,
and both wait until the miss register is free.

A miss sends its fill request once the victim has been chosen and, where it
needs one, its eviction read admitted, no write to a data half is pending in a
stage or a write buffer, and no registration or eviction read is in a stage.
The fill data can return from the next cycle. It lands in both write buffers
at once, as pending writes of the victim's way, or held for a forward, which
takes it in its data stage. The fill write then writes only the tag. The model
thus leaves out the arrival of the two beats in different cycles. The victim
is chosen from the second cycle of the miss, from the waiter-present bits and
the exclusions registered in the cycle before, as section 6.3 describes. A
missing update keeps its wake place, a registration that misses takes a free
one at tag compare or fails, and an update is admitted only while a place
remains for a registration in tag compare. A victim with waiters takes the
miss's place, and the replay then holds none. The miss register frees at the
replay's admission. A line read that misses takes the register and returns its
line place a cycle later, and its forward reserves a new place when admitted.
The register frees when the forward is in the data stage. Wake and line places
are counted as section 6.4 gives, with the places of a failed lookup returned
one cycle late.

The sizes are listed below. The second run has one way, so that the only
registration gives every way of the set a waiter and the victim takes the
spurious wake.

.. table:: Sizes of the pipeline model

   ==========================  =======  =======  ===============
   Item                        Model    One way  Design
   ==========================  =======  =======  ===============
   Sets                        1        1        64
   Ways                        2        1        4
   Lines (tags)                3        3        any
   Halves per line             2        2        2
   Signal words per half       1        1        4
   GPU atomics (add 1)         3        2        unbounded
   Registrations, one core     1        1        unbounded
   Stash line reads            1        1        unbounded
   Retry registers             2        2        2
   Wake queue                  3        3        3
   Line queue                  2        2        2
   ==========================  =======  =======  ===============

It checks these properties:

* No lost update: every atomic and every registration reads the value left
  by all earlier atomics on its half, every stash and eviction read carries
  the newest line, the cache holds the newest value, and memory holds it
  whenever no copy is cached or being written back.
* No lost wake, and registration kept, as in the message model.
* No two accesses to one macro in one cycle.
* No result dropped: a write buffer is never overwritten before it drains,
  no wake or line finds its queue full, and every wake has a reserved place.
* No second miss while the miss register is taken, and no retry register
  overwritten.
* Liveness: from every state the bank can drain to idle.

It leaves out plain reads and writes, atomics other than add, more than one
set and core, the waiter merge of several cores, the GPU and wait input
queues beyond one request each, the tag invalidation sweep and resets. With
one set, an operation admitted in the cycle in which a miss is found always
meets the miss set, so a hit outside the miss set under a miss is not
covered. Under a line read's miss, which holds no set, such a hit is covered.
With one registration at most one wake is in the bank at a time, so the wake
queue never fills. The hold of updates at a full queue, a registration refused
a place at tag compare and an update held back for one are therefore not
reached, which reachability probes confirmed in both runs. A line enters the line queue in write-back,
one cycle later than in the bank, which only delays its grant. A second
registration and a second line read were left out to keep the run under five
minutes, because the liveness proof already takes most of the run.

Neither model contains the cycle found on the bench (``test=wake_place_deadlock``)
under the bank's earlier rule, in which a victim choice waiting for a wake
place held back the line reads that a full coalescer needed to drain. The
pipeline model's coalescer takes a wake in any cycle, and the message model
has too few cores and entries for its table to fill. The message model also
serves one bank only, so no other bank refills the coalescer while this one
waits. A copy of it with four cores, four updates, one coalescer entry, two
egress slots and a line-read queue of one place was searched for the cycle
and stopped at its limit of 900 s after 83 million states without a result,
so it is counted as undecided. The earlier rule stays in both models as
``BUG_CHOICE_WAITS``. It passes the message model and the one-way pipeline
with their earlier state counts, and the two-way pipeline ran past its limit
on one thread, so it is not among the variants that must fail.

Results
-------

All three runs are made by ``make -C model THREADS=3``, which fails when a
model reports an error or runs past 300 s. The figures below are from that
command on the models with the fill data in the write buffers (section 6.3),
with the build folder ``build/model``. The times vary with the load of the
machine. Before that change the runs of r13 gave 11,705,460, 3,508,946 and
666,112 states in 121 s, 209 s and 43 s.

.. table:: Results of ``make -C model THREADS=3``

   ==================  ==========  =============  ========  ========
   Model               States      Rules fired    Time      Verdict
   ==================  ==========  =============  ========  ========
   messages            11,043,748  40,337,964     107 s     no error
   pipeline            2,979,743    6,772,275     160 s     no error
   pipeline, one way     542,976    1,244,130     31 s      no error
   ==================  ==========  =============  ========  ========

Each model keeps the broken forms of its rules behind constants that default
to false. ``make -C model bugs`` builds each broken variant on one thread, so
the search is breadth-first and the counterexample a shortest one, and
succeeds only when every variant fails. The lengths below count rule firings
after the start state, and for the pipeline model the clock cycles among them.

.. table:: Broken variants from ``make -C model bugs``

   ====================================  ===================================================  ==============
   Variant                               First failure                                        Length
   ====================================  ===================================================  ==============
   messages ``BUG_NO_VICTIM_WAKE``       registration kept                                    8
   messages ``BUG_FREE_BEFORE_B``        cached line is newest                                15
   messages ``BUG_EARLY_FILL``           memory is newest when nothing newer is held          9
   messages ``BUG_REPLAY_KEEPS_PLACE``   wake places not over-committed                       12
   pipeline ``BUG_NO_DRAIN``             write buffer overwritten before it drained           21 (17 cycles)
   pipeline ``BUG_LATE_BUFFER_LOAD``     write buffer overwritten before it drained           22 (18 cycles)
   pipeline ``BUG_NO_VICTIM_EXCLUSION``  registration kept                                    29 (25 cycles)
   pipeline ``BUG_NO_CANCEL``            second miss while the miss register is taken         5 (3 cycles)
   pipeline ``BUG_UNDRAINED_FILL``       fill data over a pending write                       13 (10 cycles)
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

Two misses in flight (``BUG_NO_CANCEL``). This variant removes the failure at
tag compare. Two atomics to a line that is not cached are admitted in
consecutive cycles. The first misses at tag compare and takes the miss
register, the second was admitted in that cycle, and it misses one cycle
later with the register taken. Bench run: ``+test=evict``.

Victim with a registration still in flight (``BUG_NO_VICTIM_EXCLUSION``). An
atomic to line 1 fills way 0 and one to line 0 fills way 1, so both are dirty
and the pointer is back at way 0. A registration on line 1 is admitted, and
an atomic to line 2 admitted behind it misses. When the victim is chosen the
registration has left write-back, but its waiter-present bit is not yet in
the bits the choice reads. Without the exclusion way 0 is taken as a victim
without waiters, the registration is stored on the line being replaced, and
the fill clears its entry without a wake. Bench run: ``+test=race``.

Fill before the eviction read (``BUG_EARLY_FILL``). In this variant the fill
request goes out when the miss is found, as in an earlier form of the bank,
and the fill write does not wait for the eviction read. Line 0 is dirty, a registration to line 1 misses, memory
answers at once, and the fill write, which has the highest priority,
overwrites the victim before the eviction read has passed the arbiter. Bench
run: ``+test=evict``.

Stash ahead of its answer. A core registers on line 1, the registration
misses, is replayed and stored, a GPU update meets its condition and the
stash reaches the core before the wait answer (12 steps, found by a probe
invariant in a copy of the message model). Bench run: ``+test=race``.

The other variants remove rules that were written correctly and show
that the checks catch their loss. Without the victim's spurious wake
(``BUG_NO_VICTIM_WAKE``) a registration on line 1 is dropped when a
registration on line 0 evicts it. When the miss register frees at the fill
without the write response (``BUG_FREE_BEFORE_B``), a later miss to the
evicted line reads memory before the write-back lands and caches a value
older than an acknowledged update. Bench run for both: ``+test=evict``.
When the spurious wake leaves the miss's place with the replay
(``BUG_REPLAY_KEEPS_PLACE``), the wake queue holds more wakes and places than
it has places. Bench run: ``+test=evict``, with the meeting assertion
``wake_places_never_overcommitted``.

Two requests for one retry register (found by a simulation probe of one bank,
not by the models). While no wake place is free, registration A misses and
fails into the retry register. Registration B, admitted in the cycle of A's
tag compare, misses one cycle later, and a stash line read wins the arbiter in
that cycle, so A is not admitted again from the retry register. B's failure
overwrites A, which is never answered. The register is loaded from every
request in tag compare, so a B that hits overwrites A as well and executes
twice. Without the line read, B fails into the register in the same cycle in
which A leaves it, and the two then alternate. The models do not reach the
case, because the pipeline model has one registration in flight and no GPU
reads, and the message model has no retry register. The bank therefore holds
back GPU requests and registrations behind a GPU read or registration in tag
compare while no place is free. No bench run drives this case. It needs a
directed run with three wakes queued and no credit from the coalescer, two
registrations to lines that are not cached back to back, and a stash line read
that reaches the bank in the cycle of the first one's tag compare.

Fill data over a pending write (``BUG_UNDRAINED_FILL``). In this variant the
fill request does not wait for the write buffers. An atomic to line 1 misses,
fills way 0 and is replayed. A second atomic to line 1 is admitted in the
cycle in which a stash line read of line 0 misses. The fill request of the
line read goes out while the atomic is in the data stage, memory answers at
once, and the fill data lands in the half-0 write buffer over the atomic's
update, which is lost after its response. No bench run drives this case. It
needs a directed run in which a stash line read misses while an atomic to a
cached line of the same bank is in flight and memory answers in the cycle
after the request.

Rules for the specification
---------------------------

The models follow the rules below, which are those of the bank as built
(section 6). Every rule is settled by the runs of section 7.3 within the
bounds given above. For the wake places this covers the spurious wake in the
miss's place and the replay without one; the cases in which a place is short
are not reached, and the bench run ``test=backpressure`` drives them.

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
* While the miss register is taken, no GPU request or registration is
  admitted, and line reads are admitted one at a time. A lookup fails at tag
  compare when it meets the miss set while the victim is chosen, hits the
  victim's way until the fill is admitted, or misses with the register
  taken. Any other lookup passes, so a line read that hits another line, the
  missing line after its fill included, passes ahead of the replay. Fill
  writes, forwards, eviction reads and the replay pass.
* A failed GPU request or registration waits in the retry register, which has
  returned its credit, holds back both input queues and is admitted ahead of
  them once the miss register is free. While no wake place is free, no GPU
  request or registration is admitted behind a registration in tag compare. A failed line read waits in a retry
  register of its own, which holds back the line-read queue until the miss
  register is free.
* The victim is the first way without waiters and not excluded, counted from
  the set's pointer, whether it is invalid, clean or dirty. When every way has
  waiters and the way at the pointer is not excluded, that way is taken and
  its waiters get a spurious wake. Otherwise the choice waits. The pointer
  advances past the filled way.
* From the choice until the fill is admitted, lookups that hit the victim's
  way fail. Requests to the missing line wait until the miss register frees,
  line reads excepted.
* The fill request is sent after the victim choice and the eviction read of a
  dirty or waited victim, once no write to a data half is pending and no
  registration or eviction read is past the arbiter. The fill data lands in
  the write buffers, and the fill write, admitted once both beats have
  arrived, writes the tag.
* The miss register frees at the admission of the replay, which waits for the
  write response of a dirty victim. The pending write response is noted when
  the eviction read is admitted, because a fill can reach tag compare in the
  cycle in which the eviction read is in write-back.
* A stash line read that misses takes the miss register, allocates nothing,
  and returns its line place. When both beats have arrived and the line queue
  has a place, the forward reserves one and sends the fill data, held in the
  write buffers, to the line queue. The register frees when the forward is in the data stage.
* An update reserves a wake place at admission and returns it in the data
  stage when its line has no waiter entry, at the end of its write-back cycle
  when its entry does not fire, and through the wake queue when it fires. A failed operation returns its
  place one cycle after tag compare. A registration reserves none at
  admission. One that misses takes a free place with the miss register, or
  fails at tag compare without one, and an update is admitted only while a
  place remains for a registration in tag compare. A victim with waiters
  takes the miss's place for its spurious wake, so the choice never waits,
  and the replay then holds none. Otherwise the replay keeps the place. The
  model's wake queue has three places and the bank's five. The two more
  serve the rate of atomics to a waited signal, which the model does not
  measure.
* A wake clears the entry's waiter-present bit and does not write the waiter
  macro. The waiter macro is written only by registrations, through the
  waiter write buffer, so atomics cause no waiter-table bubbles.
* A wake merges only into a coalescer entry that has not issued, and an
  entry frees at issue. Only the oldest entry issues, and a wake is taken only
  when the table has room for it.
* The answer to a registration and a stash caused by that registration can
  reach the core in either order, and a core must accept the stash while its
  answer is outstanding.
