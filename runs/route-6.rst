route-6: make signoff from a clean checkout, SIGNOFF PASS
==========================================================

``make signoff`` ran on a clean clone of commit 29418ca with an empty build folder: every
stage to GDS at six threads, the whole sign-off with ``--record``, and then every own check,
114 minutes in all. The layout is that of trial t6f (runs/trials-6.rst), and the clock tree
check gave exactly t6f's figures. The clone's lock check was not applicable, since the clone
stands outside the project's working folder.

.. image:: route-6.png
   :width: 480

Verdict
-------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

Passed: design, size, bench, structure, grid, antenna, crossings (18 of 18), equiv,
placement, coverage, parasitics, electrical, slack (72 of 72), corners, macros, exceptions,
constrained, clocks, sdc, routing, lvs, power, rtl, ir, drc, gatesim, mutants, goals.

.. code::

   figures: synth_cells=78955 placed_cells=112139 die_area_um2=6.3789e+06 die_aspect=1.494
            setup_slack_ns=0.067754 hold_slack_ns=0.096978 power_mw=495.19
            ir_drop_pct=0.0846 clock_slew_ps=146.5 bench_error_latency_cycles=345

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ====== ====== ======================================================
Mode    Corner        Setup  Hold   Worst setup, worst hold
======= ============= ====== ====== ======================================================
rate_a  ss_100C_1v60  +0.068 +0.599 u_bin's read into bin_rdata[11]; u_reg_reset to a
                                    config synchronizer
rate_a  tt_025C_1v80  +1.697 +0.284
rate_a  ff_n40C_1v95  +2.424 +0.163
rate_b  ss_100C_1v60  +0.146 +0.599 reg_addr[9] to guard[6]
rate_b  tt_025C_1v80  +2.480 +0.284
rate_b  ff_n40C_1v95  +3.078 +0.163
shift   ss_100C_1v60  +0.499 +0.452 reg_wdata[28] to access_wdata[28] (hold)
shift   tt_025C_1v80  +1.886 +0.125 scan_in[10] to its chain's first flop (hold)
shift   ff_n40C_1v95  +2.378 +0.097 smp_valid to u_capture.sample_valid (hold)
======= ============= ====== ====== ======================================================

The output budget of rate A has +0.207 ns (err_data[10]), and rate B +1.209 ns.

Own checks
----------

=================== ======= ==============================================================
Check               Result  Figures
=================== ======= ==============================================================
floorplan           pass    die 3087.1 x 2066.3 um, utilization 58.8% placed, 16 chains
check-route         pass    0 misses in every mode and corner
check-clocks        FAIL    insertion 4.153 ns (rate_a) and 4.176 ns (rate_b) at ss, at
                            u_acc_im0's clk1; skew 0.806 ns; every read margin met
scan-sim            pass    16 of 16 chains shift
xcheck              pass    no control output unknown after reset
switch-skew         FAIL    12 of 30 runs fail one case, the power-up with one clock held
                            low; the both-clocks runs and 8 dead-clock runs pass
switch-netlist      FAIL    without delays every case passes; with the routed delays at
                            ss and ff the power-up with one clock held low fails (one case
                            in each of the four dead-clock runs)
equivalence         pass    the synthesized and the routed netlist equal to the RTL
=================== ======= ==============================================================

The segments of the latest sink at ss, from the clock tree check:

.. code::

   latest 1.070 u_core_clock_mux.u_cell (mux2_8)
   latest 2.353 clk_core_tree_3_3 (buf_16)
   latest 3.045 clk_core_tree_3_1_0_2_delay19683 (clkbuf_2)
   latest 3.589 u_accumulate.u_acc_im0.u_macro_clk1_delay_feed (clkbuf_16)
   latest 4.153 u_accumulate.u_acc_im0.u_macro_clk1_delay_tail4 (clkinv_2)
   segments of the latest sink: root 1.070 ns (1.2), spine and tree 2.222 ns (1.8),
   gates and leaves 0.861 ns (0.6)

Against route-5
---------------

========================= ================= =================
Figure                    route-5           route-6
========================= ================= =================
Verdict                   FAIL, 22 passed   PASS, 28 passed
Setup, worst              +0.080            +0.068
Hold, worst               -0.053 (shift)    +0.097 (shift)
Slew pins over limit      10                0
Nets without parasitics   46                0
Power                     not run           495 mW (estimate)
IR drop                   not run           0.085% (estimate)
clk_core insertion (ss)   4.345             4.153
clk_core skew (ss)        0.943             0.806
Read margins missed       3                 0
Switch test, routed       7 cases fail      4 cases fail (power-up only)
========================= ================= =================

What changed: the ECO's shift hold cells (per pin, plain names), the switch's reset order,
the rate modes' case analysis on the switch's gates, the read registers beside each
accumulator bank, and the crossing entries (runs/trials-6.rst gives each cause).

Open
----

The clock tree's insertion and skew and the switch's power-up with a clock held low stay in
signoff/pending with their figures and causes. Power and IR drop rest on the memories'
typical view and are estimates, and IR drop is with every met5 pin of the block fed.
