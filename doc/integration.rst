==============================
Guadiana-ESU Integration Notes
==============================

.. sectnum::
   :depth: 2

Block
=====

``guadiana_esu`` is the coherent event-queue stash unit of the application
SoC, a flat block on ASAP7 with a 900 ps core clock. It has a GPU port
(AXI5 subordinate), a wait port and a stash port toward the CPU cluster, a
memory port (AXI5 manager), and an AXI4-Lite register port at half the core
clock. Its function and ports are specified in Guadiana-ESU Specification and
Guadiana-ESU Interface. These notes give what the SoC needs to place, power,
clock, reset, time and test the block. Figures come from the release
run of release 1.2.3 (run r25, built as commit a39379c). Each section names its run.
Release 1.2.3 keeps the ports, the outline, every pin and the port budgets
of releases 1.2.2 to 1.1; what changed for the integrator is given in
sections 10 to 13.

Outline
-------

The outline has been fixed since the RTL freeze and is given below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Die                        367.47 x 245.16 um (90,088.9 um2)
Core                       362.07 x 239.76 um, 2.70 um inside each die edge
Cells at synthesis         109,632, of which 34,025 registers (run r25)
SRAM macros                16: 8 x ``fakeram7_256x256`` (data), 4 x
                           ``fakeram7_64x256`` (tag), 4 x ``fakeram_256x128``
                           (waiter), 34,186.3 um2
Signal routing             M1 to M7, none on M8 or M9
Supply pins                ``VDD`` and ``VSS`` on M9 (section 5)
=========================  ====================================================

The data macros of banks 0 and 1 stand along the north edge and those of
banks 2 and 3 along the south edge, with the waiter macros between the banks
of each row and the centre band free of macros.

Clocks and modes
================

The core clock ``clk`` enters at the south-west corner, on the south edge
8.46 um from the west edge, beside ``reg_clk_phase`` and ``rst_n`` (section
4). The register clock ``reg_clk`` is a 450 ps pulse every 1.8 ns, edges 1,
2 and 5 of ``clk``. It is made inside the block by the clock gate of the
clock divider, which a toggle register enables on every other ``clk`` cycle,
so it is not a port. The
toggle register drives the output ``reg_clk_phase``, which is high in the
``clk`` cycle that ends with a rising edge of ``reg_clk``. The SoC uses it to
align the AXI4-Lite side of the register port. The two clocks are
synchronous, and paths between them are timed in one ``clk`` period with no
multicycle or false path.

The clocks in each mode are listed below.

===========  ==========  ========  =============================================
Clock        Mode        Period    Source
===========  ==========  ========  =============================================
``clk``      ``func``    900 ps    port ``clk``
``reg_clk``  ``func``    1800 ps   ``clk`` through the divider's clock gate,
                                   high for 450 ps
``clk``      ``shift``   5000 ps   port ``clk`` (200 MHz scan shift)
===========  ==========  ========  =============================================

The block is signed off in the two modes below. In mode ``shift`` the
divider's gate is held open, so the ``reg_clk`` registers shift on ``clk``.
``scan_en`` is timed there as an input with the 2,000 ps budget of the mode,
because the tester takes it low for each capture and high for each shift, so
its paths to every scan flop and to the test enable of every clock gate are
signed off at SS and FF.

==========  ==============  ===========  =======================================
Mode        ``test_mode``   ``scan_en``  Use
==========  ==============  ===========  =======================================
``func``    0               0            functional operation
``shift``   1               timed        scan shift and capture at 200 MHz,
                                         every clock gate open while
                                         ``scan_en`` is 1, SRAM writes blocked
==========  ==============  ===========  =======================================

The sign-off corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V,
25 C) and fast (FF, 0.77 V, 0 C), with 5% on-chip variation on cells and wires
and a setup uncertainty of 25 ps and a hold uncertainty of 8 ps on both
clocks.

Clock insertion and skew
========================

The figures in this section were produced by ``make clock-report`` on the
final layout of run r25, one timing session a corner, in mode ``func``. The
insertion of a clock pin is the late arrival of the rising edge at that pin,
counted from the edge at the ``clk`` port with the 5% late derate, as the
clock check of the project measures it. The earliest figure of a group is its
smallest late arrival, and the skew is the spread of late arrivals in the
group. The arrivals include the SDC's driving cell at the ``clk`` port. The
``reg_clk`` sinks are counted from the same ``clk`` edge, through the divider.

The limits of the specification are 380 ps of insertion to every flop and
SRAM clock pin, 450 ps through the divider, and 60 ps of skew over all flop
and SRAM clock pins of both clocks. The layout meets them, with 363.7 ps of
insertion and 41.7 ps of skew at the slow corner. Through the divider the
latest arrival is 364.1 ps at slow and 249.7 ps at fast, both in the
register port's group (clock check, run r25). The eco stage's clock pass
resized 13 buffers near the latest registers and gave 24 of the earliest
branches RVT or LVT cells after routing (run r24).

Flop groups
-----------

The flops are grouped by the prefix of their instance names, as given below.

=================  ============================================================
Group              Instances
=================  ============================================================
bank 0 to bank 3   ``g_bank[N].*``, SRAM macros left out
GPU port           ``u_gpu_port.*``
stash port         ``u_stash_port.*``
wait port          ``u_wait_port.*``
memory port        ``u_mem_port.*``
register port      ``u_csr.*``
coalescer          ``u_coalescer.*``
other              ``u_clock_divider.*``, ``u_core_reset.*``, ``u_csr_reset.*``
=================  ============================================================

The insertion and skew of each group at the slow and fast corners (run r25)
are given below. The last row covers every flop and SRAM clock pin.

.. Generated by scripts/clock_report.sh (make clock-report) from the final layout.

.. list-table::
   :header-rows: 1

   * - Flop group
     - Sinks
     - Slow earliest (ps)
     - Slow latest (ps)
     - Slow skew (ps)
     - Fast earliest (ps)
     - Fast latest (ps)
     - Fast skew (ps)
   * - bank 0
     - 5478
     - 326.1
     - 363.7
     - 37.6
     - 218.5
     - 243.5
     - 25.0
   * - bank 1
     - 5478
     - 328.1
     - 363.2
     - 35.1
     - 219.6
     - 245.1
     - 25.5
   * - bank 2
     - 5478
     - 322.5
     - 363.4
     - 40.9
     - 216.5
     - 245.1
     - 28.7
   * - bank 3
     - 5478
     - 327.5
     - 362.4
     - 34.9
     - 217.5
     - 246.1
     - 28.6
   * - GPU port
     - 3004
     - 322.4
     - 360.9
     - 38.5
     - 215.7
     - 237.7
     - 22.0
   * - stash port
     - 4016
     - 328.4
     - 360.7
     - 32.3
     - 217.2
     - 242.6
     - 25.4
   * - wait port
     - 1370
     - 329.1
     - 355.0
     - 25.9
     - 224.9
     - 243.5
     - 18.7
   * - memory port
     - 1584
     - 326.8
     - 361.9
     - 35.1
     - 216.6
     - 247.0
     - 30.4
   * - register port
     - 467
     - 325.6
     - 364.1
     - 38.5
     - 217.5
     - 249.7
     - 32.2
   * - coalescer
     - 1667
     - 322.5
     - 360.0
     - 37.5
     - 217.5
     - 242.5
     - 25.0
   * - other
     - 5
     - 336.7
     - 360.6
     - 23.9
     - 223.2
     - 242.8
     - 19.5
   * - all clock pins
     - 34041
     - 322.4
     - 364.1
     - 41.7
     - 215.7
     - 249.7
     - 33.9


SRAM clock pins
---------------

Each SRAM clock pin has a buffer of its own, fed from the register tree of
its bank so that the macro is clocked slightly early. The lead is the median
arrival over the bank's flops less the arrival at the SRAM, so a positive
lead is an early SRAM clock. The specification allows at most 20 ps of lead.
The arrival and lead of each SRAM clock pin (run r25) are given below.

.. list-table::
   :header-rows: 1

   * - SRAM instance
     - Slow arrival (ps)
     - Slow lead (ps)
     - Fast arrival (ps)
     - Fast lead (ps)
   * - ``g_bank[0].u_bank.data_ram_high.macro``
     - 328.4
     - 14.9
     - 228.9
     - -0.8
   * - ``g_bank[0].u_bank.data_ram_low.macro``
     - 333.0
     - 10.3
     - 233.5
     - -5.5
   * - ``g_bank[0].u_bank.tag_ram.macro``
     - 333.3
     - 10.0
     - 233.8
     - -5.7
   * - ``g_bank[0].u_bank.waiter_ram.macro``
     - 328.2
     - 15.1
     - 223.0
     - 5.1
   * - ``g_bank[1].u_bank.data_ram_high.macro``
     - 334.2
     - 12.8
     - 232.2
     - 1.9
   * - ``g_bank[1].u_bank.data_ram_low.macro``
     - 333.7
     - 13.3
     - 229.9
     - 4.2
   * - ``g_bank[1].u_bank.tag_ram.macro``
     - 334.1
     - 12.8
     - 232.2
     - 1.9
   * - ``g_bank[1].u_bank.waiter_ram.macro``
     - 330.9
     - 16.1
     - 224.6
     - 9.5
   * - ``g_bank[2].u_bank.data_ram_high.macro``
     - 326.3
     - 14.9
     - 224.2
     - 3.9
   * - ``g_bank[2].u_bank.data_ram_low.macro``
     - 344.8
     - -3.7
     - 238.8
     - -10.7
   * - ``g_bank[2].u_bank.tag_ram.macro``
     - 328.7
     - 12.5
     - 220.8
     - 7.2
   * - ``g_bank[2].u_bank.waiter_ram.macro``
     - 343.5
     - -2.4
     - 237.7
     - -9.6
   * - ``g_bank[3].u_bank.data_ram_high.macro``
     - 349.9
     - -6.5
     - 244.2
     - -14.3
   * - ``g_bank[3].u_bank.data_ram_low.macro``
     - 341.3
     - 2.1
     - 229.7
     - 0.2
   * - ``g_bank[3].u_bank.tag_ram.macro``
     - 340.3
     - 3.1
     - 228.2
     - 1.7
   * - ``g_bank[3].u_bank.waiter_ram.macro``
     - 341.1
     - 2.3
     - 232.1
     - -2.2

The SRAM timing views give no internal clock latency, so it is counted as 0
and every SRAM figure is an estimate (section 9).

Pins
====

Every signal pin is placed on a die edge, and the supply pins are straps on
M9 over the whole die. The table below was generated by ``make pin-table``
from the final DEF of run r25, and equals the ones of runs r23, r21, r19 and r15.
Spans are in die coordinates, from the south-west corner, and give the
lowest and highest pin centre along the edge.

Release 1.1 has the pins of release 1.0 on the same edges and layers, in the
same order and with the same shapes. The floorplan's pin placer puts each
interface's pins in bit order within a fixed stretch of its edge and chooses
their positions within it, and with the netlist of release 1.1 four groups
lie shifted along their edge against release 1.0 (run r12), as given below.
Release 1.2 places every pin from a committed table of release 1.1's
shapes, so its pins stand exactly where release 1.1 put them.

=============  ================  ====================  ====================
Group          Edge              Release 1.0 (um)      Release 1.1 (um)
=============  ================  ====================  ====================
GPU port       west, M4          y 101.20 to 144.11    y 98.80 to 141.71
stash port     east, M4          y 91.69 to 146.51     y 77.20 to 132.01
memory port    south, M7         x 207.76 to 296.46    x 213.14 to 301.84
test           west, M4          y 94.48 to 97.64      y 93.80 to 96.97
=============  ================  ====================  ====================

The SoC's routes to these groups must follow the LEF of release 1.1 or
1.2. The register, wait, clock and supply pins stand where they stood.

.. Generated by scripts/pin_table.py (make pin-table) from build/flow/final/guadiana_esu.def.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 8 12 14 16

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Shape (um)
     - Span (um)
   * - GPU port
     - ``gpu_*``
     - west
     - M4
     - 448
     - 0.084 x 0.024
     - y 98.80 to 141.71
   * - stash port
     - ``stash_*``
     - east
     - M4
     - 572
     - 0.084 x 0.024
     - y 77.20 to 132.01
   * - wait port
     - ``wait_*``
     - east
     - M4
     - 201
     - 0.084 x 0.024
     - y 165.32 to 184.52
   * - memory port
     - ``mem_*``
     - south
     - M7
     - 694
     - 0.032 x 0.069
     - x 213.14 to 301.84
   * - register port
     - ``csr_*``
     - north
     - M5
     - 107
     - 0.024 x 0.084
     - x 166.57 to 176.75
   * - clock, reset and phase
     - ``clk``, ``reg_clk_phase``, ``rst_n``
     - south
     - M5
     - 3
     - 0.024 x 0.084
     - x 8.46 to 8.65
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - west
     - M4
     - 34
     - 0.084 x 0.024
     - y 93.80 to 96.97
   * - supply
     - ``VDD``, ``VSS``
     - top face
     - M9
     - 2 (34 shapes)
     - 1.600 x 239.778
     - x 6.70 to 354.90

Chain ``i`` of the scan enters at ``scan_in[i]`` and leaves at
``scan_out[i]``, and both lie in the west-edge group above. ``csr_rst_n`` is
among the register port's pins on the north edge.

Power grid and IR drop
======================

Grid hand-off
-------------

The block's grid connects to the SoC grid on M9. The straps that the grid
stage draws are listed below, in um. The offset is that of the first strap
from the core's south edge on a horizontal layer and from its west edge on a
vertical one.

=====  ==========  ==========  ========  =======  ======  ===========================
Layer  Direction   Width       Spacing   Pitch    Offset  Use
=====  ==========  ==========  ========  =======  ======  ===========================
M1     horizontal  0.018       n/a       rows     n/a     cell rails
M2     horizontal  0.018       n/a       rows     n/a     cell rails
M5     vertical    0.12        0.072     5.4      0.3     over the rows
M5     vertical    0.12        0.072     5.4      1.0     over each SRAM, offset from
                                                          the macro, to its M4 pins
M6     horizontal  0.288       0.096     5.4      0.513   mesh
M7     vertical    0.544       0.192     10.8     2.0     mesh
M8     horizontal  1.6         1.0       21.6     4.0     11 straps a rail
M9     vertical    1.6         1.0       21.6     4.0     17 straps a rail, the pins
=====  ==========  ==========  ========  =======  ======  ===========================

Each rail has 17 pin shapes on M9, 1.6 um wide, running from y = 2.69 to
242.47 um. The ``VDD`` pins are centred at x = 9.3 + 21.6 k um and the
``VSS`` pins at x = 6.7 + 21.6 k um, for k = 0 to 16. The M8 straps run
east-west at the same pitch, with ``VSS`` at y = 6.7 + 21.6 k um and ``VDD``
at y = 9.3 + 21.6 k um, for k = 0 to 10. The SoC grid must land on every M9
pin shape of both rails, because the IR figures below assume a supply at
each of them. The LEF abstract also carries the 11 M8 straps of each rail as
pin shapes, so the SoC grid may join on M8 as well.

Static IR drop and power
------------------------

The sign-off measured the static drop at the typical corner, with the power
of the bench run ``test=workload`` in mode ``func`` and ideal supplies at the
17 M9 pin shapes of each rail (run r25). The results are given below. The
limit of the requirements is 3% per rail from the M9 pins, and the block is
one level, so that limit is its whole share. The drop of the SoC grid down to
M9 is not included.

=================  ===================  =======================================
Figure             Value                Location or note
=================  ===================  =======================================
Drop on ``VDD``    7.03 mV (1.00%)      at ``clkbuf_sram_3``, (167.62, 240.57)
Drop on ``VSS``    6.96 mV (0.99%)      at ``clkbuf_sram_3``, (167.62, 240.84)
Total power        161.3 mW             TT, 0.70 V, ``test=workload``
SRAM macros        86.8 mW              estimate, from the macros' views
Clock network      30.2 mW
Leakage            2.7 mW
=================  ===================  =======================================

The percentages are of the 0.70 V typical supply.

Resets
======

Both resets are synchronous and active low, and each passes through a
two-flop reset pipeline in its own domain. Their minimum lengths are given
below. The derivation of each is given in Guadiana-ESU Specification,
section 8.2.

=================  ===========  =================================================
Reset              Clock        Minimum length
=================  ===========  =================================================
``rst_n``          ``clk``      8 ``clk`` cycles
``csr_rst_n``      ``reg_clk``  4 ``reg_clk`` periods (8 ``clk`` cycles), counted
                                while ``reg_clk`` runs
both               both         each its own minimum, and ``csr_rst_n`` still low
                                for at least 4 ``clk`` cycles after ``rst_n``
                                rises
=================  ===========  =================================================

While both pipelined resets are low the divider's toggle register is
cleared, so ``reg_clk`` stops and ``reg_clk_phase`` is 0. When both are
asserted together, ``rst_n`` must be released first. ``reg_clk`` restarts
3 ``clk`` cycles after ``rst_n`` rises, and the 4 cycles that ``csr_rst_n``
stays low let the register domain be reset with its clock running.

The behaviour of the ports during and after each reset is summarized below.
The full rules are given in Guadiana-ESU Interface, section 7.

=======================  ========================================================
Event                    Ports
=======================  ========================================================
``rst_n`` low            after the third edge in reset, every ready and valid
                         output of the GPU, wait, stash and memory ports is 0,
                         and the register port takes no transfer until ``rst_n``
                         is high, keeping a pending response valid
after ``rst_n``          the memory port takes responses within 3 cycles, the GPU
                         and wait ports are ready no later than 72 cycles after
                         the first edge with ``rst_n`` high (tag sweep), and the
                         register port within 3 ``reg_clk`` periods
``csr_rst_n`` low        from the third edge in reset the register port takes no
                         transfer and drops a pending response, and every other
                         port is unaffected
after ``csr_rst_n``      the register port is ready within 3 ``reg_clk`` periods
=======================  ========================================================

The core reset is also the reset of the GPU, memory, stash and wait links,
so their partners must be reset with it, as AXI requires. A core reset drops
every cached line, and the registers and counters keep their values.

Port budgets and timing model
=============================

Port budgets
------------

The constraints give each interface the external delays below, in ps, for
inputs and outputs alike. Each delay counts from the clock arrival at the
block's registers, taken at the register whose arrival is closest to the mean
of its clock. The budgets therefore hold where the SoC's clock reaches its
own registers at the block's mean arrival, and any difference comes out of
the external share. The internal share is the period less the external delay
less the 25 ps setup uncertainty. The minimum delay is 0 on every port.

==========================================  ===========  ======  ========  ========
Interface                                   Clock        Period  External  Internal
==========================================  ===========  ======  ========  ========
GPU (``gpu_*``)                             ``clk``      900     360       515
stash and wait (``stash_*``, ``wait_*``)    ``clk``      900     450       425
memory (``mem_*``)                          ``clk``      900     495       380
AXI4-Lite (``csr_*``, ``csr_rst_n``)        ``reg_clk``  1800    810       965
``rst_n``, ``reg_clk_phase``, test ports    ``clk``      900     450       425
every port in mode ``shift``                ``clk``      5000    2000      2975
==========================================  ===========  ======  ========  ========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints. Every
output drives 4 fF, and the memory port's outputs 8 fF. Each port has a
buffer of its own at the pin.

The budgets count from the clock arrival at the register nearest the mean
arrival of its clock, as given below (run r25, mode ``func``).

===========  ==============  ==============  ==============
Clock        Slow (ps)       Typical (ps)    Fast (ps)
===========  ==============  ==============  ==============
``clk``      323.0           254.2           218.6
``reg_clk``  315.9           248.0           212.9
===========  ==============  ==============  ==============

The registers on port paths lie within 26.6 ps of that mean at every corner
(the sign-off's port skew).

The ready outputs of the GPU and register ports follow their valid inputs in
the same cycle, through one gate, because a write is accepted only when its
AW and W are both valid and reads alternate with writes. These ports
therefore have paths from input to output through the block, such as
``csr_awvalid`` to ``csr_wready`` and ``gpu_awvalid`` to ``gpu_arready``.
The worst margins of run r25 are given below.

=========================  =========  =========================================
Check                      Slack      Path
=========================  =========  =========================================
Setup, input to output     +20.9 ps   ``csr_wvalid`` to ``csr_awready``, SS
Setup, to a register       +23.9 ps   ``mem_rdata[235]`` to
                                      ``u_mem_port.rdata_q[235]``, SS; +25.4 ps
                                      between registers, bank 2's data macro
                                      to its write buffer (estimate, SRAM path)
Hold, input to output      +10.9 ps   ``csr_arvalid`` to ``csr_wready``, FF
Hold, input to register    +13.4 ps   ``wait_data[71]`` to
                                      ``u_wait_port.held``, FF, mode ``func``;
                                      +13.5 ps in mode ``shift``
Hold, every path           +8.1 ps    a scan path of bank 1's GPU queue
                                      (``late_entries[1][76]`` to
                                      ``late_entries[0][79]``), FF, both modes
Setup, ``scan_en``         +177.4 ps  to the SE pin of
                                      ``u_wait_port.wait_rsp_value[50]``, SS,
                                      mode ``shift``
=========================  =========  =========================================

Boundary timing model
---------------------

A Liberty model of the boundary holds, for each corner, the setup and hold
of every input against the rising edge of ``clk``, the delay from ``clk`` to
every output, the arcs from the valid inputs to the ready outputs, and the
capacitance of every input pin. Because ``reg_clk`` is made inside the block,
the register port can refer to ``clk`` only, and the SoC times it on the
``clk`` edges that ``reg_clk_phase`` marks. The models are written one
corner per session, at slow, typical and fast, from an SDC without the
driving cells, because the constraints' driving cell is taken from the slow
library. ``make views`` writes them with the LEF, netlist, SPEF, GDS and the
hand-off SDC of each mode, and reads each back (run r25). The models are for
mode ``func`` only. Their arcs were seen to load and time in the timer, but
no path of the model was compared with flat timing of the block, so their
accuracy is not known. The extraction rules of the kit hold one model, so a
single SPEF serves all three corners. The hand-off SDC states the budgets as
plain numbers resolved at the slow corner, where the project SDC chooses its
reference register with the command's helper.

Scan
====

The block has full scan in 16 mux-D chains, whose figures are given below.

===================  =============================================================
Item                 Value
===================  =============================================================
Chains               16, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``
Chain length         2,126 or 2,127 flops each, 34,023 flops in all (run r25)
Shift                mode ``shift``, ``clk`` at 5000 ps (200 MHz)
Test ports           ``test_mode`` at 1 for the whole test, ``scan_en`` at 1 to shift and 0 to capture
Output polarity      chains 2, 4, 6, 9, 11, 13 and 15 (2,127 flops) invert between input and output, the others do not (run r25)
Not on the chains    the SRAM macros, and the first stage of each reset pipeline
Shift timing         setup +177.4 ps at SS (``scan_en``), hold +8.1 ps at FF (run r25)
===================  =============================================================

``scan_en`` is also the test enable of every clock gate, and ``test_mode``
holds the divider's gate open and blocks every SRAM write, so that shifting
cannot corrupt a macro. The tag macros keep random contents after scan, and
a core reset in mode ``func`` is needed before functional use, because its
tag sweep invalidates them. The shift through all 16 chains of the final
netlist was simulated with no mismatch (run r25).

Estimates and open items
========================

The figures below rest on estimates, each for the reason given.

- SRAM timing. The macros have typical-only timing views, so every path
  through an SRAM is timed on the typical view with a 10% derate at every
  corner, and is an estimate.
- SRAM clock latency. The views give no internal clock latency, so it is
  counted as 0 in the insertion, skew and lead figures of section 3.
- Power and IR drop. The SRAM power is only what their views state, so the
  total power and the IR drop are estimates. The activity comes from a
  simulation without cell delays, so glitch power is left out.
- Parasitics. One SPEF, extracted with one set of RC rules, serves the slow
  and the fast corner, so the wire delays do not change between corners.
  The figures of section 3 use it too.
- GDS. The kit ships the SRAMs as abstracts only, so the GDS holds them as
  empty cells, and DRC and LVS took them as black boxes with their LEF pins.
  The sign-off DRC ran on 185 of the die's 925 windows, and LVS traced the
  metal to the cells' pins with no device extracted, because the kit has no
  LVS deck.

The items below are open on the current layout.

- The block has 16 SRAM macros at four banks, where the requirements ask for
  32 at eight.
- The pins of four interfaces lie shifted along their edges against release
  1.0 (section 4). From release 1.1 on, the floorplan places every pin from
  a committed table of release 1.1's shapes, so later releases keep these
  positions exactly.

Changes in release 1.2.3
========================

Release 1.2.3 is meant to replace release 1.2.2 in the SoC. Its ports,
outline, pins and port budgets are those of release 1.2.2, and two points
of its function and two constraints change (run r24). The differences that
the integrator sees are listed below.

======================  ========================================================
Item                    Change
======================  ========================================================
Ports and pins          none; every pin at the position, layer and shape of
                        release 1.1 (section 4)
Registrations           a registration that has lost seven arbiter slots to
                        GPU requests takes the next slot it can use, so a
                        stream of GPU requests to its bank no longer holds it
                        off (Guadiana-ESU Interface, section 3.2)
MEM_ERROR_COUNT         a failed fill counts once, at its last R beat, and is
                        captured then (Guadiana-ESU Interface, section 6.2)
Hand-off SDC            mode ``shift`` leaves ``scan_en`` free with the 2,000
                        ps input budget; ``reg_clk`` is declared as a 450 ps
                        pulse, ``-edges {1 2 5}``
Netlist                 109,632 cells at synthesis against 109,362, and a new
                        layout; the eco stage bounds the routed clock tree
Clock                   insertion 363.7 ps at SS against 370.7 ps, skew
                        41.7 ps against 44.3 ps (section 3)
Timing                  setup +20.9 ps at SS, hold +8.1 ps at FF (section 7)
Power                   161.3 mW at the workload, against 162.1 mW
Views                   LEF, Liberty, netlist, SPEF and GDS rebuilt by
                        ``make views`` from the layout of run r25
======================  ========================================================

Changes in release 1.2.2
========================

Release 1.2.2 is meant to replace release 1.2.1 in the SoC without a change
at the boundary. It is built from the same RTL and synthesized netlist, and
the layout flow adds one last routed pass, a hold repair from the inputs
(run r22). The differences that the integrator sees are listed below.

======================  ========================================================
Item                    Change
======================  ========================================================
Ports and function      none
Outline and pins        none; every pin at the position, layer and shape of
                        release 1.1 (section 4)
Netlist                 93 more hold buffers, on input paths, and 70 cells
                        resized; the clock tree is unchanged
Clock                   unchanged: insertion 370.7 ps at SS, skew 44.3 ps
                        (section 3)
Timing                  hold +8.1 ps at FF against +7.5 ps; setup +20.8 ps at
                        SS as before (section 7)
Power                   162.1 mW at the workload, against 162.0 mW
Views                   LEF, Liberty, netlist, SPEF and GDS rebuilt by
                        ``make views`` from the layout of run r23
======================  ========================================================

Changes in release 1.2.1
========================

Release 1.2.1 is meant to replace release 1.2 in the SoC without a change at
the boundary. It is built from the same RTL and synthesized netlist, and
only the layout flow changed (run r20). The differences that the integrator
sees are listed below.

======================  ========================================================
Item                    Change
======================  ========================================================
Ports and function      none
Outline and pins        none; every pin at the position, layer and shape of
                        release 1.1 (section 4)
Netlist                 143 copies of clock gates, named
                        ``clockgate_clone_<n>``, each with the clock, enable
                        and test enable of the gate it copies; an equivalence
                        check that pairs registers one to one must accept
                        copies of clock gates (eqcheck: ``cloned_gates:
                        allow``)
Clock                   insertion 370.7 ps at SS against 376.9 ps, skew
                        44.3 ps against 46.6 ps (section 3)
Timing                  setup +20.8 ps at SS against +22.0 ps; hold +7.5 ps
                        at FF as before, now on ``mem_rdata`` (section 7)
Power                   162.0 mW at the workload, against 161.1 mW
Views                   LEF, Liberty, netlist, SPEF and GDS rebuilt by
                        ``make views`` from the layout of run r21
======================  ========================================================

Changes from release 1.1
========================

Release 1.2 is meant to replace release 1.1 in the SoC without a change at
the boundary. Its bank was rebuilt to hold each value once, which takes
about 6% of the cells off at four banks, and two faults of release 1.1 are
fixed (section 15). The differences that the integrator sees are listed
below.

======================  ========================================================
Item                    Change
======================  ========================================================
Ports and function      none; the function, ports, port budgets and latencies
                        are those of release 1.1
Outline and pins        none; every pin at the position, layer and shape of
                        release 1.1, so the LEF's pins are unchanged
Faults fixed            an answer lost behind a full wake queue, and atomics
                        to a waited signal admitted below one a cycle
Scan chains             2,125 or 2,126 flops each; nine chains invert and
                        seven do not (section 8)
Power                   161.1 mW at the workload, against 170.7 mW
Views                   LEF, Liberty, netlist, SPEF and GDS rebuilt by
                        ``make views`` from the layout of run r19
======================  ========================================================

Changes from release 1.0
========================

Release 1.1 is meant to replace release 1.0 in the SoC without a change of
function, ports or budgets. The differences that the integrator sees are
listed below.

======================  ========================================================
Item                    Change
======================  ========================================================
Ports and function      none; the specification's function, ports, port budgets
                        and latencies are those of release 1.0
Outline, pin edges      none; the same die, edges, layers, order and shapes
Pin positions           four groups shifted along their edges by 0.7 to 14.5 um
                        (section 4)
Eviction writeback      at most one line every seven cycles, against one every
                        five; one eviction buffer now serves all banks
Write-error address     always the line of the failed write; before, a stash
                        line sent by the same bank between the writeback and its
                        B response could be reported instead (found by reading
                        the RTL of release 1.0; no bench run covers the case)
Scan chains             2,335 or 2,336 flops each; five chains invert and eleven
                        do not (section 8)
Power                   170.7 mW at the workload, against 173.6 mW
Views                   LEF, Liberty, netlist, SPEF and GDS rebuilt by
                        ``make views`` from the layout of run r15
======================  ========================================================

Known faults of release 1.1
===========================

Two faults of the bank of release 1.1 were found after its release
(Guadiana-ESU Design Review, rows B1 and B5). Both are fixed in release 1.2,
and both are listed here for an SoC that integrates release 1.1.

- A lost answer. While a bank's wake queue is full, because all 16
  coalescer entries are taken and no wake can leave, two GPU reads or
  registrations to uncached lines of that bank in consecutive cycles can
  leave the first without its response or answer, and a second that hits
  can be carried out twice. The GPU or wait port then waits for that
  transaction for good. It needs a coalescer that the stash port's
  back-pressure has filled.
- A lower atomic rate. Atomics to a signal with a stored wait are not
  admitted one a cycle. In the directed bank case a burst of eight lost one
  cycle, and a long burst loses about one cycle in four by reasoning from
  the reservation rule. Results and wakes are correct.
