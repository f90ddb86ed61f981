=================================
Run r05: first whole sign-off run
=================================

The sign-off command ran whole, in modes ``func`` and ``shift``, on the
routed four-bank layout of run r04 (flow of commit b1a2cd4, RTL of commit
e76e004), with ``signoff run signoff/guadiana_esu.toml -j 3``. It is the first
run that judges the layout at every corner with extracted parasitics.

Results
=======

The checks that had ended when this record was written are listed below.

============  ========  ==========================================================
Check         Verdict   Figure or first failure
============  ========  ==========================================================
lock          pass      2 of 2
size          pass      117,985 synthesized cells against 1.5 x 170,000
placement     pass      4 of 4
structure     fail      72 constant outputs and 21 unread inputs not listed
design        pass      14 of 14
crossings     pass      2 of 2 (shift mode only shifts and was not searched)
equiv         pass      6 of 6, with scan_en and test_mode at 0
lvs           pass      7 of 7 (metal and vias traced; the kit has no LVS deck)
grid          pass      7 of 7
rtl           pass      6 of 6
coverage      pass      3 of 3
electrical    fail      7 pins over 0.32 ns slew at SS; 52 ports without a buffer
parasitics    pass      3 of 3
slack         open      setup -14.0 ps at SS, 19 of 84,948 endpoints; hold met
corners       pass      11 of 11
power         pass      3 of 3 (macro power is the specification's estimate)
macros        pass      15 of 15
ir            pass      1.20% on VDD, 1.14% on VSS, fed at the 17 M9 pin shapes
============  ========  ==========================================================

The line from the report on slack reads::

    fail setup/func/SS: -0.014017 ns (at least 0),
    g_bank[1].u_bank.data_ram_low.macro/rd_out[214] to
    g_bank[1].u_bank.w_result[27]$_DFF_P_/D; 19 of 84948 endpoints miss

Diagnosis and fixes
===================

The structure failures are by design: every memory transfer is one aligned
line in two INCR beats with all strobes set, the GPU port answers OKAY or
SLVERR, register addresses are word addresses, and the wait registration
ignores some of its bits. They are now listed under ``[[allow]]`` with their
reasons (commit c64941c), and ``--only structure`` then passes 7 of 7.

The setup miss is the path of run r04 and matches the flow's -15.1 ps within
a picosecond. The fast-corner hold miss of -0.2 ps that the flow reported
does not appear here, because sign-off times one corner per session.

The slew failures sit on a few repair buffers at the end of long nets, and
the port check wants a buffer between each port and its logic. Both need
``buffer_ports`` and a final ``repair_design`` in the flow, which the next
run adds. Both misses stand in ``signoff/pending``.

Remaining checks
================

The whole run ended when the session stopped, after routing (3,320 s), with
drc, gatesim, mutants, clocks, sdc, constrained, exceptions, goals, faults
and record unjudged. The missing checks but mutants (which the function
checks run on every commit) were then run on a saved copy of the same
layout, with ``signoff run ... --only
drc,gatesim,clocks,sdc,constrained,exceptions,goals,faults -j 3``:

============  ========  ==========================================================
Check         Verdict   Figure or first failure
============  ========  ==========================================================
gatesim       pass      24 of 24 (bench on the synthesized and the final netlist)
drc           pass      3 of 3; the deck ran on 185 of 925 windows; 140,958
                        markers in 16 rules that stock blocks break too
clocks        pass      13 of 13
sdc           pass      20 of 20
constrained   pass      19 of 19
exceptions    pass      3 of 3
goals         error     the bench's figures are not measured in a run with
                        ``--only`` that leaves out the bench, so no goal could
                        be read; the goals are judged in a whole run
faults        n/a       no fault is listed in the configuration
============  ========  ==========================================================

The GDS has empty cells for the SRAM macros because the kit ships no macro
layout; the deck takes them as their LEF pins.
