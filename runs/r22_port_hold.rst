===========================================
Run r22: hold from the inputs, both corners
===========================================

Run r22 takes up the one target that release 1.2.1 (run r21) left under
release 1.1's margin: hold at the fast corner, +7.5 ps in mode ``shift``
and +7.6 ps in mode ``func`` against +7.9 ps, on input paths. It changes
the flow only, on the RTL frozen for release 1.2 (commit 0600c5f). The
trials started from the route stage of the release run r21, ran the eco
stage and the stages after it with ``make all`` in a folder of their own,
and were judged by ``signoff run --only slack,electrical`` with the
configuration of the release.

1. Readings of the inputs
=========================

The release layout's five lowest input ends were read in a laypnr session
on the flow's extraction, with the fast corner alone and with both corners
loaded, and in each mode, against the sign-off command's figures (ps).

===================================================  ======  =========  =======  ==========  ========
End                                                  Mode    Fast only  Both     Sign-off    Sign-off
                                                                                 (func)      (shift)
===================================================  ======  =========  =======  ==========  ========
``mem_rdata[11]`` to ``u_mem_port.rdata_q[11]``      func    +9.75      +9.79    +7.56       +7.48
``mem_rdata[86]`` to ``u_mem_port.rdata_q[86]``      func    +9.69      +9.73    +7.65       +7.57
``csr_wdata[9]`` to ``u_csr.write_data[9]``          shift   +9.10      +8.71    +36.7       +7.56
``csr_wdata[1]`` to ``u_csr.write_data[1]``          shift   +9.23      +8.85    +37.0       +7.85
``csr_araddr[10]`` to ``u_csr.read_word[8]``         shift   +9.08      +8.69    +37.0       +7.87
===================================================  ======  =========  =======  ==========  ========

The session columns give the mode named in the second column. The sessions read the memory port 2.2
ps and the register port 1.2 to 1.5 ps looser than sign-off. Each input's
hold counts from the early arrival at the clock pin of one reference
register, the one whose mean of early and late arrival lies nearest the
clock's mean (the sign-off helper's ``at_mean_arrival``), and each session
and each mode picks its own. In the release's sign-off, mode ``func`` took
``g_bank[2].u_bank.line_queue.entries[0][311]`` at 224.730 ps and mode
``shift`` ``entries[0][99]`` at 224.745 ps; in trial M1 below, mode
``func`` took ``u_gpu_port.entry_data[8][98]`` at 224.731 ps, whose early
arrival was 206.9 ps, and every input's hold moved with it.

2. Trials
=========

Both trials add ``tools/eco_ports.tcl`` after the four passes of release
1.2.1: one round of ``repair_routed_timing`` with both corners loaded, a
hold margin of 12 ps, ``-hold_missed_only`` and a setup margin of 0, with
every path but those from the chosen inputs cut for hold, and the
port-to-port paths cut for setup (the session read ``gpu_wready`` at
-10.2 ps, sign-off at +43.7 ps). The session figures are the pass's own.

=====  ====================================  ===========  ============  ==========  ==========  =========  ========
Trial  Inputs repaired                       Cells        Session hold  Setup SS    Hold FF     Hold FF    Slew SS
                                                          after         (sign-off)  func        shift      (ps)
=====  ====================================  ===========  ============  ==========  ==========  =========  ========
r21    none (release 1.2.1)                  n/a          n/a           +20.8       +7.56       +7.48      269.5
M1     func: ``mem_*``; shift: ``mem_*``,    62 + 9 buf,  +11.8, +11.9  +20.8       +7.67       +7.79      269.5
       ``csr_*``                             28 resized
M2     func: every input on ``clk``;         84 + 9 buf,  +11.9, +12.0  +20.8       +8.14       +8.11      269.5
       shift: ``csr_*``                      70 resized
=====  ====================================  ===========  ============  ==========  ==========  =========  ========

In trial M1 the repaired ends rose far past the margin at sign-off
(``mem_rdata[11]`` from +7.56 to +19.5 ps, ``csr_wdata[9]`` in mode
``shift`` from +7.56 to +19.2 ps), but the mode ``func`` reference moved to
the register named in section 1 and took the wait port's inputs down by
0.6 ps: ``wait_data[103]`` to ``u_wait_port.held_addr[39]`` from +8.30 to
+7.67 ps. Trial M2 takes every input on ``clk`` into the round of mode
``func``; its lowest ends are a scan path in the stash port,
``u_stash_port.slot_data_q[2][200]`` to ``slot_data_q[3][200]``, at
+8.14 ps in both modes, and in mode ``shift`` ``wait_rsp_ready`` to
``u_wait_port.wait_rsp_met`` at +8.11 ps, 0.5 ps under its mode ``func``
figure (+8.59 ps), with a reference register of its own again. In both trials setup
at SS in mode ``func`` (+20.8 ps, ``csr_wvalid`` to ``csr_arready``) and
the worst slew (269.5 ps) stayed at the release's figures.

The round of mode ``func`` leaves the register port's inputs alone. In
that mode they count from ``reg_clk``, a clock divided at the
``esu_clock_divider`` gate, and with several corners loaded the timer
gives a divided clock the slow corner's latency up to its divider at the
fast corner too, so that session would repair hold misses that sign-off,
one corner at a time, does not see. In mode ``shift`` they count from
``clk`` and no divided clock is defined.

Trial M2 is the flow of commits ee53b6e and 3623371; the release run of
release 1.2.2 (run r23) ran it from a clean checkout.

3. Not done
===========

- The round of mode ``shift`` repairs only the register port's inputs.
  The others count from ``clk`` in both modes, but from a different
  reference register, and their mode ``shift`` hold came up to 0.5 ps
  under their mode ``func`` hold (``wait_rsp_ready``). Repairing them in mode
  ``shift`` as well would leave their mode ``func`` setup unchecked in that
  session, since mode ``shift`` has a 5 ns period; it was not tried.
- The reference register's choice is left as the sign-off helper makes it.
  The 12 ps margin stands for its spread; no stage measures that spread.
