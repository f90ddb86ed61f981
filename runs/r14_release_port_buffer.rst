=======================================================
Run r14: release run of commit 3abf688, one item failed
=======================================================

Run r14 was the first release run of release 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 3abf688 with an empty
build folder. The own checks and the views passed, and the sign-off command
ended with::

    SIGNOFF FAIL guadiana_esu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Cause and fix
================

The electrical check failed one item of 13::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: mem_awready

The placement stage gives every port a buffer of its own, then repairs
timing. That repair had rebuffered the net of the input ``mem_awready``, so
the port drove a gate (``_171621_``, an ``AOI211xp5``) beside a new buffer,
from the placed DEF on::

    - mem_awready ( PIN mem_awready ) ( rebuffer33174 A ) ( _171621_ A1 ) + USE SIGNAL ;

No later stage restores a port buffer. Commit 5586402 marks the nets between
the ports and their buffers do-not-touch once the buffers are in, so that
no repair takes a port buffer out or hangs a second load on a port. A
layout trial of that commit gave ``mem_awready`` its buffer alone, and the
sign-off command's electrical (13 of 13) and slack (36 of 36, setup +18.1 ps,
hold +7.9 ps) checks passed on it. Run r15 is the release run of that commit.

2. Other figures
================

The other 27 checks passed. The table below gives the main figures as the
command reported them; run r15 supersedes them.

=============  ==================================================================
Check          Figures
=============  ==================================================================
slack          setup +9.7 ps func SS, +50.4 ps TT, +71.9 ps FF; hold +26.2 ps
               SS, +13.9 ps TT, +7.9 ps FF, the same in shift; shift setup
               +864.4 ps
power, ir      170.4 mW at TT in ``test=workload`` (macros 87.4, clock 34.4,
               leakage 2.7); drop 1.02% (7.15 mV)
routing, drc   2,367,105 um of wire, 0 router violations; 0 DRC violations on
               the command's windows, 142,502 stock markers not judged
coverage       lines 99.35%, branches 98.83%; mutants 30 of 30 and 19 of 20
bench          1000 atomics and 1000 stashes per 1000 cycles, latencies 8 and 13
area           115,903 cells at synthesis, 26,156.0 um2 of cells in the final
               layout
=============  ==================================================================

``make clock-check`` gave 376.2 ps of insertion, 49.0 ps of skew and 11.7 ps
of SRAM lead at SS, and the global route left 8,561 tracks over the adjusted
capacity on 8,374 gcell edges.
