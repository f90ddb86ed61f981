===================================================
Run r16: sign-off capacity at four and eight banks
===================================================

Run r16 measured what a run of the sign-off command needs on this machine
(15 cores, 48 GB, no swap), at the size of release 1.1 and at eight banks,
so that an eight-bank configuration can be planned on figures. Each group
of checks ran as a run of its own from a checkout (``signoff run --only
GROUP -j N`` with an output folder of its own), under ``scripts/capacity_run.py``, which
samples the resident memory of the whole process tree each second, reads
the peak of the run's own memory cgroup (page cache included) and gives the
run an OOM score of 1000.

1. The two layouts
==================

Four banks is the layout of release 1.1, run r15 (115,903 cells at
synthesis, 174,924 placed, die 367.47 x 245.16 um).

Eight banks is release 1.1's RTL with ``NUM_BANKS = 8`` as the top's
default (changed in a copy of the checkout for this run alone, so that the
sign-off's RTL checks see eight banks too), laid out by the project's flow
through routing, the routed repair and the GDS with
``FLOORPLAN_OUTLINE=derived`` and ``SRAM_FEED_REACH=300``. The first outline,
a 3:2 core at 63% (488.4 x 325.6 um), left bank channels of 19 um; with the
tag macros moved into the centre band, global routing overflowed by 165,254
tracks and the run was stopped. The derived outline now widens the core
until each bank channel has the floorplan's least width of 70 um, which
gave a core of 688.9 x 459.3 um (31.7%), so this layout has about twice the
die area that a 63% outline would give. It routed with 0 violations.

The table compares the two layouts; the eight-bank figures come from the
flow's reports and from ``make clock-check`` on its final layout.

=================================  ======================  ======================
Figure                             Four banks (r15)        Eight banks (r16)
=================================  ======================  ======================
Cells at synthesis                 115,903                 210,391
Cells in the final layout          about 175,000           348,010
Components in the final DEF        386,515                 1,241,242
Die                                367.5 x 245.2 um        694.3 x 464.7 um
GDS                                277 MB                  581 MB
Setup at SS                        +18.1 ps (sign-off)     -113.7 ps (flow)
Hold at FF                         +7.9 ps (sign-off)      +4.1 ps (flow)
Insertion at SS, through divider   371.8 ps, 356.4 ps      615.3 ps, 511.6 ps
Skew at SS                         42.5 ps                 161.1 ps
SRAM lead at SS (limit 20 ps)      9.7 ps                  +55.2 to -117.0 ps
Hold buffers, share of area        5.71%                   9.48%
Global-route overflow              9,517                   2,902
=================================  ======================  ======================

The clock misses its limits at eight banks because the farthest sinks lie
about 1,100 um from the south-west corner, against about 600 um at four
banks: the latest sink is the high data macro of bank 7 at the north-east,
615.3 ps, and the earliest are the data macros of bank 2. The worst setup
paths end at the far banks' SRAM address pins: the SRAM clock arrives up to
117 ps after the median of its bank's registers, so hold repair put strings
of buffers on the address paths, which then miss setup (the worst runs from
``w_op`` of bank 4 through 19 hold buffers into ``data_ram_low/addr_in[7]``).
At 63% the die would be about 1.4 times shorter on each side, but the tree
of the first outline already reached 390 to 424 ps at the registers (the
tree builder's report, before the SRAMs were hung on it), so the limit of
380 ps is not met there either. An eight-bank block needs a tree that feeds
the banks from the centre or a clock entry nearer the banks.

2. Measurements
===============

The runs went side by side with each other and with other work of the
session, on 15 cores, so the times are those of a loaded machine and are
upper bounds. Runs killed for memory under that load give a lower bound of
their need. The table gives, for each group, the wall time and the peak
memory of the process tree in GiB (the cgroup's peak, with page cache, in
brackets). The machine has 47 GiB to give.

========  ======================  ========================  =====================================
Group     Four banks, ``-j 1``    Four banks, ``-j 2``      Eight banks, ``-j 2``
========  ======================  ========================  =====================================
timing    5,538 s, 5.8 (7.6) GiB  4,755 s, 9.9 (11.8) GiB   stopped at 6,574 s, 11.6 (14.1) GiB
decks     not run                 2,858 s, 9.9 (11.8) GiB   killed at 576 s, 27.6 GiB; stopped at
                                                            6,489 s, 28.1 (34.1) GiB
layout    not run                 1,182 s, 18.0 (19.3) GiB  killed at 271 s, 18.2 GiB; stopped at
                                                            5,061 s, 25.9 (28.2) GiB
logic     not run                 241 s, 5.3 (6.0) GiB      379 s, 9.8 (10.5) GiB
function  not run                 1,773 s, 5.3 (6.5) GiB    not run; 3,200 s, 9.7 GiB (estimate)
project   not run                 1 s                       not run
========  ======================  ========================  =====================================

The stopped and killed runs are these.

- Eight banks, timing. The six timing sessions (two modes, three corners)
  ended after 59 minutes, at 7.2 GiB each at most. The sign-off's audit of
  mode ``func`` at SS then ran for 70 minutes alone and was stopped to free
  the machine for the other groups; the audit of mode ``shift`` was still to
  come. At four banks each audit took about 20 minutes.
- Eight banks, decks. The first run was ended by the kernel while the
  sign-off process itself (27.6 GiB resident) cut the 581 MB GDS into DRC
  windows, with other runs holding about 18 GiB. The second run, with only
  the layout group beside it, passed that stage and was stopped after 329
  of its 658 windows (18 s a window, two at a time), which puts the whole
  group at about 12,000 s.
- Eight banks, layout. The first run was ended by the kernel at 18.2 GiB
  under the load of other runs. The second passed the grid, placement,
  power and IR checks and was stopped in the routing check, after 21 tiles
  at up to 13.4 GiB each beside the sign-off process (9.8 GiB).
- Four banks, layout. One routing tile (9.4 GiB) was ended by the kernel
  under the load of other runs, so the routing item failed; the other items
  passed. Its figures are a lower bound.
- Function at eight banks was not run for lack of time in the session. The
  locked bench runs at eight banks, since only the top's parameter changes;
  the figure given is the four-bank one scaled by cells (1.82), an estimate.

3. Findings
===========

The binding group for memory is decks: the sign-off process holds the
whole GDS while it cuts the DRC windows, 9.9 GiB at four banks and 28.1 GiB
at eight, more than the cells alone (1.8 times) would give, because the
derived outline doubled the die and its filler cells (1,241,242 components
against 386,515). Next is layout, whose routing check runs tiles of up to
13.4 GiB beside a sign-off process of 9.8 GiB. The binding group for time is
timing with its audits at four banks and decks at eight.

The table below gives the estimate of a whole run at each core count, from
the group figures. Time is the sum of the groups, since a whole run at
``-j 1`` or ``-j 2`` gains little from running groups side by side, and at
``-j 4`` it is the release run r15 (75 minutes of sign-off, 108 with the
flow), scaled at eight banks like ``-j 2``. The eight-bank timing group
counts its six sessions and two audits of at least 70 minutes each
(11,900 s), decks 12,000 s and layout 6,000 s. Memory at ``-j 1`` is the
largest group, and at ``-j 2`` and ``-j 4`` the two and three largest
groups side by side, each with its own sign-off process, which makes it an
upper bound; at four banks and ``-j 4`` it gives 38 GiB. The eight-bank
figures are for this run's outline. With a 63% outline the decks and layout
groups would take about half as long, and the limits in the last column
allow for that.

========  ====================  ======================  ====================
Cores     Four banks (115,903)  Eight banks (210,391),  Largest level within
                                outline of this run     47 GiB and 5 hours
========  ====================  ======================  ====================
``-j 1``  3.5 h, 18 GiB         about 11 h, 28 GiB      about 150,000 cells
``-j 2``  3.0 h, 28 GiB         about 9 h, 54 GiB       about 165,000 cells
``-j 4``  1.3 h (r15), 38 GiB   about 4 h, 66 GiB       about 145,000 cells
========  ====================  ======================  ====================

At ``-j 1`` and ``-j 2`` time binds: a straight line through the two sizes
(with the eight-bank decks and layout halved for a 63% outline, 7.8 h and
6.8 h) reaches five hours at about 150,000 and 165,000 cells, while memory
at ``-j 2`` reaches 47 GiB only at about 185,000. At ``-j 4`` memory binds:
the three largest groups side by side reach 47 GiB at about 145,000 cells,
which agrees with a run of another flat ASAP7 block on a machine of this kind that
fitted at 113,000 cells and ran out of memory at 150,000. With a margin of
10%, the cell budget for a flat eight-bank level is therefore about 130,000
synthesized cells, against 110,000 in the requirements' rounded figure.

Release 1.1's RTL gives 210,391 cells at eight banks and the rebuilt bank
of run r17 gives 191,708, so neither can be signed off flat on this
machine. A flat eight-bank level needs about a third fewer cells than run
r17's RTL, or the banks hardened as partitions of their own, and its clock
needs another structure (section 1).

4. Not run
==========

The four-bank groups other than timing were not run at ``-j 1``, and no
eight-bank group at ``-j 1``, for lack of time in the session: the ``-j 1``
figures other than timing are the ``-j 2`` times scaled by the timing
group's ratio (1.16), estimates. The eight-bank timing, decks and layout
groups were stopped before their end and their times are extrapolated as
stated. No group ran on an otherwise idle machine, so every time is an
upper bound. A whole sign-off run at eight banks was not attempted.
