route-7: make signoff from a clean checkout, SIGNOFF PASS
==========================================================

``make signoff`` ran on a clean clone of commit dcc4dac with an empty build folder: every
stage to GDS at six threads, the whole sign-off with ``--record``, and then every own
check, about 145 minutes in all. The layout is trial t7b's (runs/trials-7.rst) with the ECO's
slew repair kept 10% inside the limit and the clock switch's flops on a clkbuf_16 from each
clock pin, the two fixes for the misses that a sign-off run on t7b found. The clone's lock
check was not applicable, since the clone stands outside the project's working folder.

.. image:: route-7.png
   :width: 480

Verdict
-------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

.. code::

   figures: synth_cells=78810 die_area_um2=6.3789e+06 die_aspect=1.494 power_mw=493.19
            setup_slack_ns=0.11544 hold_slack_ns=0.10195 bench_error_latency_cycles=345

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ====== ====== ======================================================
Mode    Corner        Setup  Hold   Worst setup, worst hold
======= ============= ====== ====== ======================================================
rate_a  ss_100C_1v60  +0.115 +0.511 u_coef0's read into coef_rdata[0]; u_reg_reset to
                                    core_enable (removal)
rate_a  tt_025C_1v80  +1.742 +0.233
rate_a  ff_n40C_1v95  +2.479 +0.134 u_acc_re0's read into bank_word[0][18]; as at ss
rate_b  ss_100C_1v60  +0.437 +0.511 reg_addr[8] to phase_cos[10]; as in rate_a
rate_b  tt_025C_1v80  +2.528 +0.233
rate_b  ff_n40C_1v95  +3.119 +0.134
shift   ss_100C_1v60  +0.652 +0.471 inside the clock switch (quiet to found_rise);
                                    reg_addr[0] to access_addr[0] (hold)
shift   tt_025C_1v80  +1.957 +0.125 scan_in[5] to its chain's first flop (hold)
shift   ff_n40C_1v95  +2.419 +0.102 err_ready to u_err_stream.head[48] (hold)
======= ============= ====== ====== ======================================================

The output budgets are among the slack check's 72 items, all passed.

Own checks
----------

Every own check ran in the clean clone; only the clock tree check failed (make exit 2).

=================== ======= ==============================================================
Check               Result  Figures
=================== ======= ==============================================================
floorplan           pass    16 chains from scan_in to scan_out, every rule of the plan
check-route         pass    0 misses not listed in signoff/pending, every mode and corner
check-clocks        FAIL    insertion 4.224 ns (rate_a) and 4.245 ns (rate_b) at ss, at
                            u_acc_pw0's clk1; skew 0.881 ns; read margins met at ss, and
                            at ff u_coef0 0.036 ns and u_acc_re1 0.017 ns short
scan-sim            pass    16 of 16 chains shift
xcheck              pass    no control output unknown after reset
switch-skew         pass    every case of the 30 runs (ten seeds, both clocks and either
                            held low)
switch-netlist      pass    every case without delays and with the routed delays at ss and
                            ff, each with both clocks and with either held low
equivalence         pass    the synthesized and the routed netlist equal to the RTL
=================== ======= ==============================================================

The segments of the latest sink at ss, from the clock tree check:

.. code::

   latest 1.096 u_core_clock_mux.u_cell (mux2_8)
   latest 2.374 clk_core_tree_1_6 (buf_16)
   latest 3.208 clk_core_tree_1_2_1_5 (buf_16)
   latest 3.481 u_accumulate.u_acc_pw0.u_macro_clk1_delay_feed (clkbuf_16)
   latest 4.224 u_accumulate.u_acc_pw0.u_macro_clk1_delay_tail6 (clkinv_1)
   segments of the latest sink: root 1.096 ns (1.2), spine and tree 2.112 ns (1.8),
   gates and leaves 1.016 ns (0.6)

The two short read margins at ff are the register port's reads of u_coef0 (port 0, no
tail, 0.179 ns of setup slack at ss on its half-cycle read) and u_acc_re1 (port 0, a tail
of eight, 0.240 ns). The next rung of either tail adds 0.25 or 0.30 ns at ss, more than the
0.15 ns that the tail step keeps back leaves, so the ECO did not lengthen them (figures
from a probe of the flow's ECO timing on the same layout in the working build folder).

Against route-6
---------------

========================= ================= =================
Figure                    route-6           route-7
========================= ================= =================
Verdict                   PASS, 28 passed   PASS, 28 passed  
Setup, worst              +0.068            +0.115           
Hold, worst               +0.097 (shift)    +0.102 (shift)   
Power                     495 mW (estimate) 493 mW (estimate)
IR drop                   0.085% (estimate) check passed     
clk_core insertion (ss)   4.153             4.224
clk_core skew (ss)        0.806             0.881
Read margins missed       0                 2 (at ff)
Switch test, routed       4 cases fail      0
Switch test, skewed       12 runs fail      0
========================= ================= =================

What changed: each side of the clock switch clears a stopped other side during
``rst_core_n``, a longer memory tail, the ECO's slew margin and the switch flops' clock
buffer (runs/trials-7.rst gives each cause).

Open
----

The clock tree's insertion, skew and the two read margins at ff stay in signoff/pending
with their figures and causes. Power and IR drop rest on the memories' typical view and are
estimates, and IR drop is with every met5 pin of the block fed.
