===================================================
Run r11: frozen outline and 50 um sink clusters
===================================================

Run r11 is the layout of commit a5651d3, which fixes the cause of run r10's
one failed goal. It was built by ``make finish gds image`` in a copy of the
working tree whose flow scripts differed from that commit only in comments,
and then taken through the sign-off items that depend on the layout and
through the own layout checks. The whole release run on it has not been
made.

1. Outline
==========

Run r10's die was 367.632 x 245.160 um, against the frozen 367.47 x
245.16 um, because the floorplan derived the outline from the netlist's area
and the wake-place fix added 27.9 um2 of cells. The floorplan now takes the
frozen core of 362.07 x 239.76 um and fails if the netlist fills it more than
half a point off 63%::

    outline: cells 20529.2 um2, macros 34186.3 um2, core 362.070 x 239.760 um, die 367.470 x 245.160 um, 63.03% filled

2. Clock tree
=============

The new outline moved the placement, and the tree builder did not pair far
cells with the 40 um clusters of run r10. Three cluster sizes were routed
from the same placement:

===============  ======================  =====================================  ===================
Sink clusters    Tree estimate (ps)      Routed, slow (ps): latest, earliest,   Setup slow, hold
                                         skew; SRAM lead                        fast (ps, flow)
===============  ======================  =====================================  ===================
32 um            323.2 to 357.1          386.4, 336.7, 49.7; 12.6               not read
40 um            318.8 to 358.5          377.5, 327.8, 49.7; 13.6               +3.87, +4.83
50 um            314.1 to 346.7, far     369.6, 321.8, 47.8; 12.9               +15.53, +4.87
                 cells paired
===============  ======================  =====================================  ===================

The flow takes 50 um, which meets insertion with 10.4 ps to spare and skew
with 12.2 ps. SLVT cells are 14.93% of the cells. Global routing leaves
11,585 tracks over the adjusted capacity on 10,596 gcell edges, none short
of real tracks, against 7,251 with 40 um clusters.

3. Sign-off items and own checks
================================

The sign-off command ran on the layout with
``signoff run signoff/guadiana_esu.toml --only size,placement,grid,routing,parasitics,slack,corners,electrical,clocks,sdc,constrained,exceptions,power,ir,drc,equiv,goals -j 4``.
It ended with::

    SIGNOFF FAIL guadiana_esu (not signed off): 16 passed; failed: goals; not run: lock, design, bench, coverage, mutants, gatesim, rtl, structure, crossings, frozen, macros, antenna, lvs, rebuilt, levels, faults, record

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    setup +18.8 ps func SS, +56.8 ps TT, +76.5 ps FF; hold
                       +23.5 ps SS, +10.7 ps TT, +4.9 ps FF in func and shift;
                       shift setup +873.0 ps
electrical     pass    13 of 13
ir             pass    1.23% (8.59 mV) on VDD at a filler at (179.06, 85.59),
                       1.21% (8.49 mV) on VSS at an SRAM clock buffer
power          pass    173.6 mW at TT in ``test=workload``, 87.5 mW of it in the
                       macros (estimate), clock 34.8 mW, leakage 2.7 mW
clocks         pass    13 of 13; skew 54.5 ps, port skew 17.3 ps, clock slew
                       31.2 ps
routing        pass    6 of 6, 0 router violations
drc            pass    0 violations on 185 of the die's 925 windows; 142,832
                       markers in 14 rules that stock blocks break too, not
                       judged
goals          fail    die area 90,089 um2, at most 90,089: met. The four bench
                       goals had no figure, since the bench was not in this run
others         pass    size, placement, grid, parasitics, corners, sdc,
                       constrained, exceptions, equiv
=============  ======  ===========================================================

The own layout checks passed on the same layout:

==========================  ======  ================================================
Check                       Result  Figures
==========================  ======  ================================================
``make clock-check``        pass    insertion 369.6 ps SS, 262.5 ps FF; through the
                                    divider 357.9 / 248.5 ps; skew 47.8 / 41.0 ps;
                                    SRAM lead 12.9 / 1.1 ps; SLVT 14.93%; hold
                                    buffers 5.01%; the same in modes func and shift
``make scan-check``         pass    16 chains of 2,429 flops, 5,242 shift cycles
``make equiv``              pass    5,031 and 95,059 points, 0 differences
``make clock-report``       pass    per flop group and SRAM, both corners
==========================  ======  ================================================

CI on a clean clone of commit a5651d3 rebuilt the flow through the routed
repair and gave a DEF equal to this layout's (SHA-256 a76f609f840fe410...),
with the same slack at both corners.

4. Not checked
==============

The whole release run on commit a5651d3 has not been made. The sign-off
items that do not depend on the layout (lock, structure, design, crossings,
rtl, bench, coverage, mutants) passed in run r10 on the same RTL, and
``gatesim``, ``lvs`` and ``macros``, which do depend on it, were not run
here. The views were not rebuilt on this layout. The SRAM views are typical
only, so the paths and power through the macros are estimates.
