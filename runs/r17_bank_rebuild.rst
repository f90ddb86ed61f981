==================================
Run r17: the bank rebuilt in steps
==================================

Run r17 rebuilt the cache bank so that each value is held once where the
derivation allows, towards the planned size of about 7,500 cells a bank and
the target of 12,000 in the eight-bank netlist. Each step was complete
before the next: the specification, the protocol models where a rule
changed, the RTL, the locked bench at four banks (``signoff run --only
design,bench``, 15 of 15), the meeting checks and the reset check. Sizes are
those of ``make size-report`` (synthesis of the flow at four banks and of
``NUM_BANKS = 8``), which move by about 1% from run to run.

1. Steps
========

The table gives each kept step with its commit and the cells at both sizes.

=====================================================  =========  =================  ==========  ============
Step                                                   Commit     Cells, 4 / 8       Bank at 8   Bits at 8
=====================================================  =========  =================  ==========  ============
Release 1.1                                            5586402    115,903 / 210,359  22,022      63,490
Operands read in the data stage from their queue       ac0ff5b    113,882 / 205,565  21,328      61,218
Fill beats through the write buffers                   3a9920e    113,989 / 202,953  20,676      57,146
Retry register fault fixed (B5)                        b9cf538    114,380 / 203,719  21,035      57,146
Write buffer as the write-back register of its half    4fdbd88    109,574 / 191,647  19,858      56,074
Waiter write buffer cut to 87 bits                     5855391    108,676 / 191,025  19,422      55,746
Five wake places (B1)                                  f2d449b    109,538 / 191,708  19,829      56,698
=====================================================  =========  =================  ==========  ============

The first five rows were synthesized with four threads and the last with the
flow's eight, which gives slightly different netlists. Step 3 is two gates a
bank, so its change is synthesis noise.

2. Attempts that did not hold
=============================

Two further steps were built, passed the bench or failed it, and were taken
out again.

- The fill's clear of the dirty and waiter-present bits through the
  line-state update register, in place of its own decode, added 1,115 cells
  at eight banks, since synthesis had already built the decode cheaply.
- Responses and answers registered from the data stage saved 344 cells and a
  cycle of latency, but the locked bench's ``test=random`` then reported a
  lost wake. The trace shows a race in the bench, not in the bank: the bench
  checks that a core has no wait before it gives it a new registration, but
  does not see one that is being offered on the port, so a core can hold two
  registrations on one line, and the reference model wakes only one of them
  per stash. The bank merges both into one entry with one mask bit, as the
  specification states.

Three candidates were judged without being built. Present and dirty bits in
the tag macro would cost tag slots that the throughput needs, because the
waiter-present bit changes twice per stash, and the dirty bit would need a
held 256-bit tag word for its write. A single copy of a line between the
data macro and the stash port needs bus slots booked at admission, since the
line bus is shared. The response and answer selection is that of 16 slots of
its width, near the minimum that synthesis finds.

3. Result against the target
============================

The bank is 19,829 cells in the eight-bank netlist, 10% below release 1.1
and 65% above the target of 12,000. Eight banks give 191,708 cells. What
remains, by register group of the eight-bank netlist, is led by the data
stage with the ALU, merge and forwarding (about 2,500 a bank), the line
queue of two 512-bit places (1,700 with its head), the response selection
(1,200), the write buffers (1,200), the tag stage and miss register records
(1,500), the GPU queue with its late read port (1,200) and the present and
dirty bits with their decode (1,500). The target stays open with this best
figure: five attempts that each removed a copy took 12% off, and what is
left is the pipeline's working state and the queues that the throughput of
one atomic and one stash a cycle needs.

4. Layout trial
===============

The RTL of the fourth step was laid out in the frozen outline with the pins
of the pin table (flow only, not signed off). It filled 58.45% of the core
at the floorplan, against 60.22% in release 1.1, global routing left 9,003
tracks over the adjusted capacity, and detailed routing ended with 0
violations. The flow's estimate of setup at SS was -11.8 ps on ``gpu_arvalid``
to ``gpu_awready`` (the GPU port's ready rule, the release's worst path too)
and +7.2 ps on the bank's new path from the data macro through the ALU into
the write buffer. Hold at FF was +0.9 ps at the estimate. In release 1.1 the
same estimate read +2.1 ps where sign-off measured +18.1 ps.

5. Findings and weaknesses
==========================

The design review of the changed specification and the directed bank cases
are in Guadiana-ESU Design Review, rows B1 to B6. Three weaknesses stay
listed.

- The locked bench's race of section 2 can report a lost wake when the
  answers come earlier than they do now.
- With the fill request sent after the victim is read, ``test=evict`` no
  longer catches a replay that does not wait for the writeback's response,
  which ``test=random`` still catches.
- A fault that removes only the fill request's wait for empty write buffers
  is caught by no bank case. It looks unreachable from the ports, because
  the fill request is registered and line reads pass one at a time under a
  miss, but this is not proved.

CI on commit 90597fd ran the function check on the final RTL: the locked
bench passes (15 of 15), coverage is 99.42% of lines and 99.0% of branches,
and the mutants are 30 of 30 and 18 of 20 in control logic. Survivor 96
changes only operations that always carry the read code, and survivor 103,
the GPU queue of a bank without its reset, is caught by the bank case
``reset_with_queued_requests``, which the sign-off's mutation run does not
use. The same CI run proved the routed netlist equal to the RTL and routed
the block with 0 violations, with setup at -12.2 ps at the flow's estimate
on the GPU port's ready rule (listed in ``signoff/pending``) and global
routing 13,920 tracks over the adjusted capacity. Timing at sign-off, power
and the rest of the sign-off were not run on the rebuilt bank.
