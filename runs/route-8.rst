route-8: make signoff from a clean checkout, SIGNOFF PASS and every own check passed
=====================================================================================

``make signoff`` ran on a clean clone of commit ba4dfa3 with an empty build folder: every
stage to GDS at six threads, the whole sign-off with ``--record``, and then every own
check, 57 minutes in all on this machine. The layout is trial t8l's (runs/trials-8.rst),
built again to the same DEF: memories fed from among their read registers and sharing
their leaf drivers, tails sized both ways, early clock leaves lifted at the ECO, the ECO in
two rounds with the taps kept fixed. The clone's lock check was not applicable, since the
clone stands outside the project's working folder.

.. image:: route-8.png
   :width: 480

Verdict
-------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

.. code::

   figures: synth_cells=78810 die_area_um2=6.3789e+06 die_aspect=1.494 power_mw=493.59
            setup_slack_ns=0.17569 hold_slack_ns=0.092305 bench_error_latency_cycles=345

Worst path of each mode and corner, from the sign-off's timing tables (ns):

======= ============= ====== ====== ======================================================
Mode    Corner        Setup  Hold   Worst setup, worst hold
======= ============= ====== ====== ======================================================
rate_a  ss_100C_1v60  +0.176 +0.527 u_coef0's read into coef_rdata[10]; u_reg_reset to
                                    core_enable (removal)
rate_a  tt_025C_1v80  +1.793 +0.241 as at ss
rate_a  ff_n40C_1v95  +2.511 +0.139 u_acc_re1's read into bank_word[1][17]; as at ss
rate_b  ss_100C_1v60  +0.218 +0.527 reg_addr[11] to phase_sin[15]; as in rate_a
rate_b  tt_025C_1v80  +2.580 +0.241
rate_b  ff_n40C_1v95  +3.101 +0.139
shift   ss_100C_1v60  +0.597 +0.516 inside the clock switch (quiet to found_rise);
                                    reg_wdata[4] to dwell[4] (hold)
shift   tt_025C_1v80  +1.928 +0.155 scan_in[7] to its chain's first flop (hold)
shift   ff_n40C_1v95  +2.401 +0.092 reg_wdata[13] to phase_cos[13] (hold)
======= ============= ====== ====== ======================================================

The output budgets are among the slack check's 72 items, all passed.

Own checks
----------

Every own check ran in the clean clone and passed (``make signoff`` exited 0).

=================== ======= ==============================================================
Check               Result  Figures
=================== ======= ==============================================================
floorplan           pass    16 chains from scan_in to scan_out, every rule of the plan
check-route         pass    0 misses not listed in signoff/pending, every mode and corner
check-clocks        pass    insertion 3.796 ns (rate_a) and 3.815 ns (rate_b) at ss, at
                            u_acc_re1's clk0; skew 0.584 ns; every read margin met at ss
                            and ff, the least u_coef0's, 0.011 ns at ff
scan-sim            pass    16 of 16 chains shift
xcheck              pass    no control output unknown after reset
switch-skew         pass    every case of the 30 runs (ten seeds, both clocks and either
                            held low)
switch-netlist      pass    every case of the 9 runs, without delays and with the routed
                            delays at ss and ff, each with both clocks and either held low
equivalence         pass    the synthesized and the routed netlist equal to the RTL
=================== ======= ==============================================================

The segments of the latest and the earliest sink at ss in rate_a, from the clock tree
check, against the plan's budget:

============================== ======== ============================== ==============================
Part of the path               Budget   Latest sink (u_acc_re1 clk0)   Earliest sink (coef_word[0][5])
============================== ======== ============================== ==============================
pin to the scan mux's output   1.2 ns   1.094 ns                       1.094 ns
spine and tree levels          1.8 ns   1.810 ns                       1.548 ns
gates, leaves, heads, tails    0.6 ns   0.893 ns (head and 8 clkinv_1)  0.571 ns
insertion                      4.0 ns   3.796 ns                       3.213 ns
============================== ======== ============================== ==============================

The latest sink is the register port's read of u_acc_re1, the one memory port that is
not fed (1.63 mm from its read registers); its tail of eight sets its last segment over the
plan's 0.6 ns. The spine and tree are 0.010 ns over their budget on that path. Insertion and
skew meet the specification's targets, with 0.185 ns and 0.016 ns to spare.

Against route-7
---------------

========================= ================= =================
Figure                    route-7           route-8
========================= ================= =================
Verdict                   PASS, 28 passed   PASS, 28 passed
Own checks                clock tree fails  all pass
Setup, worst              +0.115            +0.176
Hold, worst               +0.102 (shift)    +0.092 (shift)
Power                     493 mW (estimate) 494 mW (estimate)
clk_core insertion (ss)   4.224 / 4.245     3.796 / 3.815
clk_core skew (ss)        0.881             0.584
Read margins missed       2 (at ff)         0
========================= ================= =================

Insertion is given for rate_a and rate_b. runs/trials-8.rst gives each cause and change.

Not run, and estimates
----------------------

Power and IR drop rest on the memories' typical view and are estimates, and IR drop is with
every met5 pin of the block fed. The skew (0.016 ns) and the least read margin (0.011 ns)
have little to spare, so any change to the tree, the placement or the routing is judged
again by the clock tree check. ``make views`` and ``signoff run --release`` were run on
this build after the sign-off; doc/release.rst gives their outcome.
