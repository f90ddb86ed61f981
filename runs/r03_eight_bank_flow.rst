==============================================
Run r03: whole flow at eight banks to routing
==============================================

The flow ran once at ``NUM_BANKS = 8`` through floorplan, scan swap and
stitching, placement, clock tree, routing and fill, to prove the scripts end
to end at the largest size before the block moved to four banks. The RTL was
that of commit 04f9c3b with the synthesis parameter forcing eight banks.

Results
=======

The figures below come from the flow's own reports at the slow corner.

=============================  ======================
Figure                         Value
=============================  ======================
Synthesized cells              214,868
Registers                      67,035
Core, die                      501.1 x 332.4 um, 506.5 x 337.8 um
Utilization at floorplan       63.0%
Placed WNS (before repair)     -357 ps
Setup after tree and repair    -66 ps, TNS -7.7 ns
Routed, router DRC             0 violations
Final setup (extracted)        -55 ps, TNS -3.3 ns
Final hold                     +4.5 ps
Insertion delay                504 to 546 ps
Skew with SRAM clock pins      about 100 ps
Hold cells                     3,807 um2, 7.4% of cell area
SLVT share                     12.6% of cells
=============================  ======================

The worst final path runs from ``gpu_arvalid`` to ``gpu_wready``, the
readiness rule that takes AW and W together and alternates with AR, with
360 ps of budget on each side. At placement the worst paths were the bank's
data stage into its line queue, whose cells the placer pulled east towards
the shared line bus (about 480 ps of logic and 700 ps of wire), and the wake
queue count behind the write-back stage.

The run takes 8 minutes on 8 threads from synthesis to fill.

What it decided
===============

The scripts hold at full size, but the clock tree misses the 380 ps insertion
limit by 125 to 165 ps from the south-west corner, the SRAM clock pins arrive
late enough to double the skew, and hold repair goes over its 7% cap. These
are taken up at four banks together with the floorplan for 16 macros. Sign-off
was not run on this layout.
