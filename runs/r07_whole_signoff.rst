========================================
Run r07: whole sign-off on run r06's GDS
========================================

The sign-off command ran whole, in modes ``func`` and ``shift``, on the
routed, filled and merged layout of run r06 (flow of commit 969a0c6 and
tools of commit a520b46, RTL frozen at commit 5836bad), with
``signoff run signoff/guadiana_esu.toml -j 3 --record``. It took
8,326 s (139 minutes with the
wait for its last reports), and its last line reads::

    SIGNOFF PASS guadiana_esu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
=======

============  ========  ==========================================================
Check         Verdict   Items, and what the command noted
============  ========  ==========================================================
lock          pass      2 of 2
size          pass      2 of 2; synth_cells = 1.1797e+05 in its figures
design        pass      14 of 14
structure     pass      7 of 7; 72 constant outputs and 21 unread inputs listed
placement     pass      4 of 4
crossings     pass      2 of 2; shift mode only shifts and was not searched
equiv         pass      6 of 6
grid          pass      7 of 7
coverage      pass      3 of 3
rtl           pass      6 of 6
lvs           pass      7 of 7
bench         pass      15 of 15
electrical    pass      13 of 13
parasitics    pass      3 of 3
slack         pass      36 of 36
corners       pass      11 of 11
power         pass      3 of 3; 174.66 mW on the bench's workload
macros        pass      15 of 15
ir            pass      2 of 2
routing       pass      6 of 6
gatesim       pass      24 of 24
drc           pass      3 of 3; the deck ran on 185 of the die's 925 windows;
                        142,249 markers in 15 rules that stock blocks break
                        too are not judged; the SRAMs are black boxes
mutants       pass      2 of 2; survivors: the inverted line-read credit of the
                        coalescer's settle issue, and the bank's response-valid
                        reset stuck at 1
exceptions    pass      3 of 3
constrained   pass      19 of 19
clocks        pass      13 of 13
sdc           pass      20 of 20
goals         pass      4 of 4: 1000 atomics and 1000 stashes per kcycle,
                        latency 8 and 13 cycles
frozen        n/a       the configuration freezes nothing
antenna       n/a       the kit has no antenna rules
rebuilt       n/a       no rebuilt view is listed
levels        n/a       no hardened block
faults        n/a       no fault is listed
record        n/a       21 figures written to ``runs/signoff.csv``, first record
============  ========  ==========================================================

The command's verdict covers its own checks. The targets that it does not
measure are held by the project's own scripts, and two of them miss on this
layout (below), so the block does not yet meet every target of the
requirements.

Slack
=====

The worst paths at each corner, from the command's timing reports:

=====  ======  ==============  ==============
Mode   Corner  Setup (ps)      Hold (ps)
=====  ======  ==============  ==============
func   SS      +7.3            +19.8
func   TT      +82.5           +11.5
func   FF      +99.6           +0.6
shift  SS      +871.5          +19.8
shift  TT      +902.5          +11.4
shift  FF      +919.6          +0.6
=====  ======  ==============  ==============

The worst setup path runs from bank 1's low data macro into
``w_waiter_load``; the worst hold path from the port ``mem_rdata[13]`` into
``u_mem_port.rdata_q[13]``. Against run r05 the setup miss of -14.0 ps is
closed by the SRAM clock lead and the routed repair, and the electrical
check now passes: every port has a buffer and no pin is over a slew or load
limit. Paths through the SRAMs rest on their typical-only views and are
estimates.

IR drop
=======

Static, at the workload's power, with the supplies fed at the 17 pin shapes
of each rail on M9: worst drop 9.91 mV on VDD (1.42%) and 7.69 mV on VSS
(1.10%), against 3%.

Open items
==========

The command does not measure the insertion delay, skew and SRAM clock lead
of the requirements; ``make clock-check`` does, and on this layout the
insertion (383.1 ps) and the skew (65.1 ps) at the slow corner miss their
limits (run r06). Those items, the macro count and the global-route overflow
against the adjusted capacity stand in ``signoff/pending`` under keys of the
project's own.
