============
Run register
============

Each run that decided something has a record beside this file, and the RTL
freeze has one of its own (``rtl_freeze.rst``). ``signoff.csv`` holds the
main figures of run r25, the release run of release 1.2.3, as the sign-off
command wrote them with ``--record``; its record check compares later runs
with it. The table
gives the stage each reached and its figures at the slow corner, from the
flow's own reports unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 8 and 4
     - synthesis
     - -463 / -497 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 217,594 / 120,954
     - 104,324 / 54,362 with macros
   * - r02
     - 4
     - synthesis
     - -321 (estimate)
     - -58.1
     - n/a
     - n/a
     - n/a
     - 114,178
     - n/a
   * - r03
     - 8
     - fill (routed)
     - -55
     - -3.3
     - +4.5
     - 0 after routing
     - 0
     - 214,868 synthesized
     - 103,720 with macros, synthesized
   * - r04
     - 4
     - fill and GDS (routed)
     - -15.1
     - -0.166
     - +14.6 slow, -0.2 fast
     - 0 after detailed routing
     - 0
     - 171,476 after routing; 117,985 synthesized
     - 61,757 with macros, after the tree
   * - r05
     - 4
     - whole sign-off on r04's layout
     - -14.0 (sign-off)
     - n/a
     - met at every corner
     - n/a
     - n/a
     - 117,985 synthesized
     - n/a
   * - r06
     - 4
     - routed repair, fill and GDS
     - +3.6
     - 0
     - +16.6 slow, +2.5 fast
     - none short of tracks (14,177 over the adjusted capacity)
     - 0
     - 167,777 after fill, fill and taps left out
     - 62,439 with macros, after the routed repair
   * - r07
     - 4
     - whole sign-off on r06's GDS: SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +0.6 fast, +19.8 slow (sign-off)
     - n/a
     - 0 judged (stock rules only)
     - 117,985 synthesized
     - 27,979 standard cells (sign-off figure)
   * - r08
     - 4
     - eight layout trials of the clock tree and global routing, routed
       repair
     - -15.9 to +1.2 (flow, both corners in one session); +17.4 (sign-off
       slack check, trial H)
     - n/a
     - -0.37 to +1.53 fast
     - 13,469 to 17,418 over the adjusted capacity
     - 0
     - n/a
     - n/a
   * - r09
     - 4
     - flow of commit 05e93c0 rebuilt by make; whole sign-off on its GDS:
       SIGNOFF PASS
     - +17.4 (sign-off); +11.78 (flow, slow corner alone)
     - 0
     - +3.3 fast (sign-off); +6.46 fast (flow, fast corner alone)
     - none short of tracks (15,373 over the adjusted capacity)
     - 0
     - 167,187 after fill, fill and taps left out
     - 62,606 with macros, after the routed repair
   * - r10
     - 4
     - wake-place fix (commit 1b6b6ca), clock-tree trials, and
       ``make signoff`` from a clean clone of commit c8ab18b: SIGNOFF FAIL
       on the die-area goal alone (90,129 um2), own checks and views pass
     - +21.9 (sign-off); +21.29 (flow, slow corner alone)
     - 0
     - +7.8 fast (sign-off)
     - none short of tracks (9,897 over the adjusted capacity)
     - 0
     - 169,107 placed
     - 62,202 with macros (sign-off cell and macro area)
   * - r11
     - 4
     - frozen outline and 50 um sink clusters (commit a5651d3); layout
       items of the sign-off and own layout checks
     - +18.8 (sign-off); +15.53 (flow, slow corner alone)
     - 0
     - +4.9 fast (sign-off); +4.87 (flow, fast corner alone)
     - none short of tracks (11,585 over the adjusted capacity)
     - 0
     - 168,958 placed
     - 62,170 with macros (sign-off cell and macro area)
   * - r12
     - 4
     - release run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
       clone of commit 5cf6272, the layout of r11 rebuilt byte for byte;
       SIGNOFF PASS, own checks and views pass
     - +18.8 (sign-off)
     - 0
     - +4.9 fast (sign-off)
     - none short of tracks (11,585 over the adjusted capacity)
     - 0
     - 118,070 synthesized, 168,958 placed
     - 62,170 with macros (sign-off cell and macro area)
   * - r13
     - 4 and 8
     - size report, synthesis trials, shared eviction buffer, clock gates at
       the centre of their registers; layout trials to the routed repair
     - +6.5 (sign-off slack, ``xp`` trial)
     - 0
     - +2.6 fast (sign-off slack, ``xp`` trial)
     - none short of tracks (7,394 to 9,446 over the adjusted capacity)
     - 0
     - 115,903 / 210,359 synthesized
     - 18,088 / 31,769 cells at synthesis
   * - r14
     - 4
     - release run of commit 3abf688; SIGNOFF FAIL on one item, a port
       (``mem_awready``) that the placement repair left without its buffer
     - +9.7 (sign-off)
     - 0
     - +7.9 fast (sign-off)
     - none short of tracks (8,561 over the adjusted capacity)
     - 0
     - 115,903 synthesized, 172,292 placed
     - 60,342 with macros (sign-off cell and macro area)
   * - r15
     - 4
     - release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record``
       from a clean clone of commit 5586402; SIGNOFF PASS, own checks and
       views pass
     - +18.1 (sign-off)
     - 0
     - +7.9 fast (sign-off)
     - none short of tracks (9,517 over the adjusted capacity)
     - 0
     - 115,903 synthesized, 174,924 placed
     - 60,454 with macros (sign-off cell and macro area)
   * - r16
     - 8
     - layout of release 1.1's RTL at eight banks through routing and GDS in
       a derived outline (694.3 x 464.7 um, 31.7%), for the sign-off
       capacity; a first outline at 63% overflowed global routing (165,254)
     - -113.7 (flow, final)
     - -3.5 (flow, routed repair)
     - +4.1 fast (flow, final)
     - none short of tracks (2,902 over the adjusted capacity)
     - 0
     - 210,391 synthesized, 348,010 final
     - 98,946 with macros (synthesis)
   * - r17
     - 4 and 8
     - bank rebuilt in steps, size report at both sizes; layout trial of
       the fourth step through the routed repair in the frozen outline
     - -11.8 (flow, routed repair)
     - -0.02
     - +0.9 fast (flow, routed repair)
     - none short of tracks (9,003 over the adjusted capacity)
     - 0
     - 109,538 / 191,708 synthesized (final RTL)
     - 16,667 / 28,681 cells at synthesis (final RTL)
   * - r18
     - 4 and 8
     - timing closure of release 1.2: wake-queue change in the RTL, routed
       repair at one corner a pass; trials through the routed repair in the
       frozen outline, sign-off slack and electrical checks on the last
     - +20.4 (one corner, routed repair)
     - 0
     - +8.5 fast (one corner, routed repair)
     - none short of tracks (8,470 over the adjusted capacity)
     - 0
     - 109,362 / 195,060 synthesized
     - 16,670 / 28,833 cells at synthesis
   * - r19
     - 4
     - release run of release 1.2 (commit 29430d2) from a clean clone:
       GDS, own checks, views, SIGNOFF PASS
     - +22.0 (sign-off)
     - 0
     - +7.5 fast (sign-off)
     - none short of tracks (8,470 over the adjusted capacity)
     - 0
     - 109,362 synthesized, 173,834 placed
     - 59,315 with macros (sign-off cell and macro area)
   * - r20
     - 4
     - closure of release 1.2.1 on the RTL of release 1.2: clock-gate copies,
       SRAM buffer choice, far port buffers moved after the tree, hold passes
       of missed ends only; ten trials, a centre-band cap tried and not kept
     - +20.8 (sign-off, trial H)
     - 0
     - +7.5 fast (sign-off, trial H)
     - none short of tracks (7,076 over the adjusted capacity; 1,855 with
       the band cap)
     - 0
     - 109,362 synthesized
     - 16,670 cells at synthesis
   * - r21
     - 4
     - release run of release 1.2.1 (commit 9300abb) from a clean clone:
       GDS, own checks, views, SIGNOFF PASS
     - +20.8 (sign-off)
     - 0
     - +7.5 fast (sign-off)
     - none short of tracks (7,076 over the adjusted capacity)
     - 0
     - 109,362 synthesized, 172,807 placed
     - 59,253 with macros (sign-off cell and macro area)
   * - r22
     - 4
     - hold from the inputs with both corners loaded, a last routed pass in
       modes func and shift (``tools/eco_ports.tcl``); two trials from the
       route stage of run r21
     - +20.8 (sign-off, trial M2)
     - 0
     - +8.1 fast (sign-off, trial M2)
     - none short of tracks (as run r21)
     - 0
     - 109,362 synthesized
     - n/a
   * - r23
     - 4
     - release run of release 1.2.2 (commit 3623371) from a clean clone:
       GDS, own checks, views, SIGNOFF PASS
     - +20.8 (sign-off)
     - 0
     - +8.1 fast (sign-off)
     - none short of tracks (7,076 over the adjusted capacity)
     - 0
     - 109,362 synthesized, 172,900 placed
     - 59,262 with macros (sign-off cell and macro area)
   * - r24
     - 4
     - the repairs of release 1.2.3 (bench, meeting checker, ``scan_en``
       and ``reg_clk`` constraints); layouts A to C of the new RTL, the
       clock bound pass and the SRAM input hold round
     - +23.9 (sign-off, layout C)
     - 0
     - +8.1 fast (sign-off, layout C)
     - none short of tracks (10,612 over the adjusted capacity)
     - 0
     - 109,632 synthesized
     - n/a
   * - r25
     - 4
     - release run of release 1.2.3 (commit a39379c) from a clean clone:
       GDS, own checks, views, SIGNOFF PASS
     - +20.9 (sign-off)
     - 0
     - +8.1 fast (sign-off)
     - none short of tracks (10,612 over the adjusted capacity)
     - 0
     - 109,632 synthesized
     - 170,169 placed cells, 24,822.0 um2 of cells
