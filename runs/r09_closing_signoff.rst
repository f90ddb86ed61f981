=======================================================
Run r09: closing layout, whole sign-off and own checks
=======================================================

Run r09 is the flow of commit 05e93c0 on the RTL frozen at commit 5836bad:
the tree of run r08's trial H (sink clusters of at most 25 um, SRAM feeds
aimed at 8 ps of lead), rebuilt by make from the synthesis and placement of
run r06, whose inputs had not changed, through the routed repair, fill and
the GDS merge. The rebuild gave the same tree and the same slack figures as
the trial. The whole sign-off ran on commit 53cbb86, whose layout files are
the same, in a clean clone with
``signoff run signoff/guadiana_esu.toml -j 4 --record``. It took
6,330 s (105 minutes), and its last line reads::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Sign-off
===========

The items and their figures are given below, as the command reported them.

=============  ======  ===========================================================
Check          Result  Figures
=============  ======  ===========================================================
slack          pass    setup +17.4 ps func SS (bank 1's low data macro to
                       ``w_result[63]``, estimate), +58.6 ps TT, +78.4 ps FF;
                       input to output +22.8 ps (``csr_wvalid`` to
                       ``csr_arready``); hold +12.3 ps SS, +9.5 ps TT, +6.7 ps
                       FF in func, +3.3 ps FF in shift (``csr_wdata[6]``); shift
                       setup +865.2 ps
electrical     pass    0 pins over slew or load; worst slew 0.261 ns of 0.32
ir             pass    1.12% on VDD (7.85 mV), 1.14% on VSS (7.95 mV), static,
                       ideal supplies at the 17 M9 pin shapes of each rail
power          pass    177.3 mW at TT in ``test=workload``, 87.5 mW of it in the
                       macros (estimate)
clocks         pass    13 of 13; skew 42.2 ps, port skew 19.8 ps, clock slew
                       34.8 ps
drc            pass    0 violations on 185 of the die's 925 windows; 142,548
                       markers in 15 rules that stock blocks break too, not
                       judged
lvs            pass    metal and vias traced to the cells' pins, SRAMs as black
                       boxes, no device extracted (the kit has no LVS deck)
coverage       pass    lines 99.35%, branches 98.82%
mutants        pass    30 of 30, and 19 of 20 control mutants; survivor 102
                       (section 3)
goals          pass    5 of 5, die 90,089 um2 of at most 90,089
others         pass    lock, size, structure, design, equiv, placement, grid,
                       crossings, rtl, parasitics, corners, bench, macros,
                       gatesim, exceptions, constrained, sdc, routing
=============  ======  ===========================================================

``runs/signoff.csv`` was written anew by this run. The bench of this run is
that of commit 0a6468e. Later commits add directed cases to ``test=race`` and
the bench memory's interleaved beats, which the command's lock, design and
bench checks passed on their own (``--only lock,design,bench``), and which
CI runs with coverage and mutants.

2. Own checks
=============

The checks that the command does not make were run on the same layout.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
``make clock-check``       pass    insertion 378.3 ps SS, 265.7 ps FF; through the
                                   divider 364.5 / 249.3 ps; skew 44.0 / 39.8 ps;
                                   SRAM lead 15.4 / 17.9 ps; SLVT 17.07%; hold
                                   buffers 4.78%; utilization 63.00%; both modes
``make scan-check``        pass    16 chains of 2,429 flops, 0 mismatches
``make xcheck``            pass    no unknown control output in any run
``make equiv``             pass    RTL to synthesized netlist 5,031 points, to the
                                   final netlist 95,059 points, 0 differences
``make meeting-check``     pass    12 runs, 27 cases each met in some run
``make model``             pass    messages 58 s, pipeline 247 s, one-way 43 s
``make open-cases``        fail    wake-place deadlock in 6 of 32 attempts (listed)
``make views``             pass    nine views, each read back (run r09 views record)
``make clock-report``      pass    tables of the integration notes, both corners
CI flow gate               pass    0 router markers; setup +11.78 ps SS, hold
                                   +6.46 ps FF, one timer session a corner
=========================  ======  ==================================================

The latest clock pin is ``u_csr.error_addr[6]`` at 378.3 ps and the earliest
``u_mem_port.wdata_q[240]`` at 334.3 ps, at the slow corner in mode
``func``. Every SRAM leads its bank's median register by 5.3 to 15.4 ps at
the slow corner and by -3.5 to 17.9 ps at the fast one.

3. Surviving mutant
===================

The sign-off draw's mutant 102, ``g_bank[0].u_bank.gpu_queue`` reset stuck
at 1 (``rtl/esu_bank.sv`` line 1155, the reset of the bank's GPU response
valid), survives, and no legal input can tell it apart. The mutation only
removes the reset from ``rsp_valid``, which during reset loads
``w_valid && kind == GPU`` while ``w_valid`` is itself reset, so it can
differ from the design only in the cycle after the first edge of the
pipelined core reset and is 0 again from the second. Its only reader is the
GPU port, which sits on the same pipelined reset, where the reset wins at the
second edge in the registers it feeds. The one register without reset that
it can load is a slot's response data, which every later response reloads
before it can be sent. Every legal core reset lasts at least 8 cycles, so
every legal input gives the same port behaviour in every cycle. A copy of
the RTL with the mutation passed all twelve bench runs and the new reset
cases. The other survivor of run r07, the coalescer's inverted settle credit,
is killed by the line-read bursts of ``test=backpressure``.

4. Routing
==========

Global routing leaves 15,373 tracks over the capacity less the flow's 25%
adjustment on 9,918 gcell edges, with no edge short of real tracks, and
detailed routing ends with 0 violations. The overflow stays listed in
``signoff/pending`` with the attempts of run r08.

5. Not checked
==============

The SRAM views are typical only, so the paths and power through the macros
are estimates, and the GDS holds the SRAMs as empty cells. The directed case
of the wake-place deadlock (``make open-cases``) fails, as recorded in the
specification's Open points, and is not part of the command's bench.
