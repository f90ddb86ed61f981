==============================================
Run r09: hand-off views of the closing layout
==============================================

.. sectnum::
   :depth: 2

Design and run
==============

``guadiana_esu`` is handed to chip integration as a flat hard block of
367.47 x 245.16 um with 2,059 signal ports and the supply pins ``VDD`` and
``VSS``. ``make views`` writes its views from the final database of the
layout into ``build/flow/views``, and then reads each one back with the tool
that would consume it (``make views-check``). This record is of one run on
the closing layout of run r09 (flow of commit 05e93c0),
whose final DEF is identified below.

==================  ====================================================================
Item                Value
==================  ====================================================================
Final DEF           SHA-256 ``7f3fc29b775e3f883fa91099bdc1d67d1f28df51d9725b5457dbb101ba21039a``
Flow commit         53cbb86, with uncommitted documents (as the SDC banner says)
Command             ``make views``
Sessions            one at a time, two threads each
Run time            about 25 min beside the whole sign-off run; 10 min 10 s alone from
                    empty view folders on the layout of run r06, and
                    ``make views-check-selftest`` 3 min 36 s there
Peak memory         2.98 GB in the largest single session, on the layout of run r06
==================  ====================================================================

Views
=====

The views and their contents are listed in the table below, as the build and
the read-back of this run reported them.

============================  ========  ==============================================================
File                          Size      Contents
============================  ========  ==============================================================
``guadiana_esu.gds``          292.2 MB  copy of the merged GDS of ``make gds``; 303 cells, 368,037
                                        cell instances and 2,392,695 vias in the top cell
``guadiana_esu.lef``          0.33 MB   macro of class BLOCK, 367.47 x 245.16 um; 2,059 signal pins;
                                        ``VDD`` and ``VSS`` with 17 shapes on M9 and 11 on M8 each;
                                        obstructions over the die on M1 to M7
``guadiana_esu.v``            30.9 MB   final netlist, 368,037 instances, 172,331 nets, 2,059 ports
``guadiana_esu.spef``         185.5 MB  171,690 nets, from the single model of the extraction rules
``guadiana_esu_slow.lib``     5.29 MB   boundary model at SS, 0.63 V
``guadiana_esu_typical.lib``  5.34 MB   boundary model at TT, 0.70 V
``guadiana_esu_fast.lib``     5.32 MB   boundary model at FF, 0.77 V
``guadiana_esu.func.sdc``     0.89 MB   hand-off constraints, mode ``func``
``guadiana_esu.shift.sdc``    0.86 MB   hand-off constraints, mode ``shift``
============================  ========  ==============================================================

Abstract
--------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which closes every layer in use over the whole die. Its obstructions are
then kept on M1 to M7 only, since the implant layers need none at the top
and M8 and M9 carry nothing but the grid. The database holds the supply
pins as the M9 straps alone, so the 11 M8 straps of each rail are added as
pin shapes in the session before the abstract is written. The database is
not saved. The signal pins lie on the edges and layers below.

==========  =======  ======
Edge        Layer    Pins
==========  =======  ======
west        M4       482
east        M4       773
south       M7       694
south       M5       3
north       M5       107
==========  =======  ======

The M8 shapes give the SoC a second layer on which to join the grid.

Timing models
-------------

Each model is written by ``write_timing_model`` in a layout-tool session of
its own, with only that corner's libraries loaded, from the final database
with extracted parasitics and the project SDC in mode ``func`` without its
``set_driving_cell`` line. Every model holds the timing groups listed below.

====================================  =======
Timing group                          Count
====================================  =======
``setup_rising``                      759
``hold_rising``                       759
``rising_edge`` (clock to output)     2,408
``combinational`` (valid to ready)    24
clock tree, period and pulse width    4
====================================  =======

The clock figures of the three models are given below, each the first entry
of its table, at the smallest input slew.

=========  ==============  ====================  ====================
Corner     Minimum period  Clock tree, min (ps)  Clock tree, max (ps)
=========  ==============  ====================  ====================
slow       896.94 ps       268.91                346.79
typical    749.61 ps       214.07                282.18
fast       678.59 ps       184.91                247.13
=========  ==============  ====================  ====================

The models refer to ``clk`` only. ``reg_clk`` is made inside the block, so
the arcs of the register port run from ``clk``.

Parasitics
----------

The platform's extraction rules hold one model (a single ``DensityModel``),
so one SPEF serves the slow, typical and fast corners, and no corner SPEF
can be written. The build counts the models in the rules and stops if there
are ever more than one, since a SPEF for each would then be due.

Hand-off SDC
------------

The SDC of each mode is the project SDC resolved in the timer (OpenROAD's)
on the hand-off netlist and SPEF at the slow corner, with the tree built,
and written back by ``write_sdc``. It holds the clocks, the generated clock
``reg_clk`` (mode ``func``), the case analysis of the mode, the port budgets
as plain numbers against a named reference register, the derates, the
driving cells and the port loads. Its banner gives the SHA-256 of the final
DEF and the flow commit. The reference registers are listed below.

=======  =======  ===================================================  =====
Mode     Clock    Reference pin                                        Ports
=======  =======  ===================================================  =====
func     clk      ``u_mem_port.fill_line_q[1][40]$_DFFE_PP_/CLK``      1,951
func     reg_clk  ``u_csr.write_data[13]$_DFFE_PP_/CLK``               107
shift    clk      ``g_bank[0].u_bank.t_op[28]$_DFF_P_/CLK``            2,058
=======  =======  ===================================================  =====

Read-back
=========

Every view is read by the tool that would consume it. A check fails on a
read error, on an empty result (no pin, no arc, no timed port, an empty
cell) or on a mismatch. The results of this run are given below.

============  =============================================  ================================================
View          Read by                                        Result
============  =============================================  ================================================
LEF, netlist  layout tool: kit LEFs, ``read_verilog`` and    PASS: size equals the DEF's die; obstructions
              ``link_design``, then the block's LEF          on M1 to M7; every pin reaches the outline;
                                                             ``VDD`` and ``VSS`` on M8 and M9; 2,059 ports
                                                             against 2,059 pins, 0 mismatches
GDS           KLayout (``scripts/views_gds.py``)             PASS: one top cell, whose box (0, 0) (367.470,
                                                             245.160) um equals the die; 368,037 cell
                                                             instances against 368,037 components; only
                                                             the three SRAM cells are empty
Liberty       timer: the model, the technology LEF and the   PASS at each corner: 2,109 pins and buses
              block's LEF, a wrapper of the same ports, a    (2,059 bits), 3,954 arc sets; 762 inputs and
              port SDC, ``report_checks``                    1,204 outputs have a finite setup slack
SDC           timer: project SDC and hand-off SDC, each      PASS in both modes, see section 4
              alone on the hand-off netlist and SPEF
============  =============================================  ================================================

The port SDC of the model (``scripts/views_model.py``) keeps the clocks,
uncertainty, case analysis, loads and port delays of the hand-off SDC. It
drops the reference pins, the derates and the driving cells, and gives
``reg_clk`` as a virtual clock of 1,800 ps, because the model has no inner
pins. Its slacks are therefore no sign-off figures. The budgets count from
the ideal ``clk`` edge rather than from the clock arrival in the block, and
the slow model reads -547.0 ps of setup and -276.2 ps of hold for that
reason. The check asks only that the model loads, links and times its ports.

Hand-off SDC against the project SDC
====================================

Method
------

The project SDC and the hand-off SDC are each read alone in a timer session
on the same netlist, SPEF and slow libraries. Each session computes timing
anew and writes a table with one line a clock (name, period, generated,
propagated, sources) and one line a port (arrival and slew, early and late,
rise and fall, and the setup and hold slack). The hand-off table must equal
the project's within 0.001 ps on every line, or the check fails. The
hand-off SDC is also searched for any command of the project's own
(``source``, ``set``, procs, variables), and its ``read_sdc`` must print no
warning.

Result
------

Both modes passed in this run, as the table below gives.

=======  ==============  ===============  ===============================
Mode     Lines compared  Lines differing  Ports with a finite setup slack
=======  ==============  ===============  ===============================
func     2,061           0                1,989
shift    2,060           0                348
=======  ==============  ===============  ===============================

The timer's worst slacks at the slow corner were +3.68 ps of setup and
+20.48 ps of hold in mode ``func``, and +871.48 ps and +23.52 ps in mode
``shift``, with either SDC.

Only 348 ports are timed in mode ``shift``, in both tables alike, because the
timer passes no edge through a clock gate whose test enable is held at 1.
The sign-off command times those registers.

Faults found on the way
-----------------------

The first hand-off SDCs were resolved in the layout tool, from the final
database. In mode ``shift`` its reference register
(``g_bank[0].u_bank.waiter_buffer_data[80]``) sits behind a clock gate that
``scan_en`` holds open, where the timer finds no clock. The timer then
dropped every port budget that named it, and 1,964 ports had no arrival in
the timer that the layout tool had timed. The SDC is now resolved in the
timer, which chooses a register that it clocks.

The layout tool also chose another reference register with the slow corner
alone (``g_bank[3].u_bank.buffer_data[0][248]``) than with the slow and fast
corners together (``g_bank[0].u_bank.w_entry[58]``). That moved the late
arrival at ``gpu_awvalid`` from 718.5 ps to 698.1 ps at the slow corner. The
hand-off SDC is resolved at the slow corner alone, so at the fast corner the
sign-off command, which resolves each corner alone, may name another
register than the file does. The size of that shift was not measured.

The first comparison differed on 23 ports in each mode, all of them unread
or constant inputs (``scan_en``, ``test_mode``, ``gpu_wlast``,
``wait_data[119]`` and others). The project session showed an infinite
slack there, and the hand-off session minus the arrival, with equal
arrivals and slews. The project SDC times the design before it sets the
port delays, and the slack at such inputs was left from that first search.
The table is now written after timing is computed anew, and the 23 lines
agree.

Bad inputs
==========

``make views-check-selftest`` alters one view at a time and requires its
read-back to fail with the message given below. Every fault was rejected in
this run.

===============  ==========================================  ==========================================================
Fault            Altered input                               Rejection
===============  ==========================================  ==========================================================
truncated_lef    first half of the LEF                       ``read_lef``: ODB-0292, the LEF data is discarded
vdd_off_m8       the M8 shapes of ``VDD`` moved to M7        supply pin ``VDD`` has no shape on M8
changed_budget   first input budget of 360 ps set to 350 ps  ``gpu_araddr[0]`` differs, arrival 699.402 against 689.402
                                                             ps; 1 of 2,061 lines differs
sourced_helper   ``source /opt/signoff/sdc.tcl`` added       line 1 is no plain SDC
truncated_gds    first half of the GDS                       KLayout: unexpected end of file in cell ``guadiana_esu``
truncated_lib    first half of the slow model                ``read_liberty``: STA-0164, syntax error at line 70,733
===============  ==========================================  ==========================================================

Not checked
===========

The items below were not checked by this run, each for the reason given.

- Corner SPEF. The extraction rules hold one model, so there is no typical
  or fast SPEF to write or check.
- Model against flat timing. No path of the models was compared with the
  same path of the flat block, so the accuracy of the models is not known.
- Driving cell. In a probe of this run, the slow model written from the
  SDC with ``set_driving_cell`` was byte for byte the one written without
  it, so the effect that the kit's notes warn of was not seen in the layout
  tool. The models are written without the driving cells all the same.
- Shift mode model. The models are of mode ``func`` only.
- Reference register at the fast corner (section 4.3).
- Bad abstracts other than the two of section 5. The checks of signal pins,
  of the outline and of the obstruction layers were not seen to fail on a
  bad input.
- GDS content. Cells, instances and the outline were compared, not the
  shapes. DRC and LVS of the GDS are the sign-off command's.
- Banner. The flow commit in the SDC banner is read when the SDC is
  written, and a later commit alone does not rebuild it.
