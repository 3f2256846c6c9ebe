route-11: the register port's time-out and the channelizer's read enable, release 1.5
=====================================================================================

The RTL changed in two places (commit 06edeee): a core access on the register port now
ends after 1024 clk_reg cycles when clk_core does not answer, and the tap and coefficient
memories are read only while the sequencer's index is valid. Both faults are caught by the
bench's oneclock and collide runs (commit cb39a88). So the layout was built again from
synthesis. The first build missed derated insertion, the read data delay was changed for
it (commit eed89f8), and ``make signoff`` then ran on a clean clone of eed89f8 with an
empty build folder at six threads. ``make views``, ``make port-budgets`` and ``signoff run
--release`` followed on the same build.

.. image:: route-11.png
   :width: 480

First build: commit 06edeee
---------------------------

Synthesis gave 79,238 cells (78,810 for route-10), and every stage to GDS ran as in
route-10. The flow's timing after the ECO was clean (setup +0.112 ns at ss, hold +0.108 ns
at ff), and the sign-off's antenna, electrical and slack checks passed on it. The clock
tree check did not:

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 4.138 ns at u_channelizer.u_tap1.u_macro/clk1
       skew      0.892 ns, u_channelizer.u_tap1.u_macro/clk1 late 4.138 against
                 u_err_stream.err_valid$_DFF_PP0_/CLK early 3.131
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked

u_tap1's port 1 stood behind its head and a tail of four clkinv_2, 0.365 ns at ss. The
tail was there for the read margin at ff: the read data into tap_word[1] had only the
clkbuf_1 of the read delay, 0.040 ns at ff, so the memory's clock had to trail its read
registers' clock. That read had 1.76 ns of setup slack at ss, so the delay could sit on the
data instead. Commit eed89f8 gives a read with at least 0.8 ns of setup slack a
clkdlybuf4s15_1 in front of its register, and keeps the clkbuf_1 for the others. Rebuilt
from the clock tree on, the memory delay rounds changed 36 tails and heads instead of 53,
and the clock tree check gave the figures below.

Sign-off: commit eed89f8
------------------------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

.. code::

   figures: synth_cells=79224 die_area_um2=6.3789e+06 die_aspect=1.494 power_mw=494.79
            setup_slack_ns=0.2737 hold_slack_ns=0.091203 bench_error_latency_cycles=345

The layout's clean build matched the first build's working copy byte for byte (the ECO's
DEF). Every check passed, DRC (3 of 3), LVS (10 of 10), antenna, routing, electrical (28
of 28, clock slew included), slack (72 of 72, the output budgets included), crossings (19
of 19), mutants (the same three survivors as before, tests/mutants/README.rst), coverage,
gatesim (24 of 24), power and IR among them. Static IR drop is 1.30 mV (0.07%) on VDD and on
VSS, and power 495 mW, both estimates on the memories' typical view. Global routing ended
without overflow, and the router's own check found no violation. ``make signoff`` took 75
minutes, slower than route-10's 48 because a sign-off of the function checks ran beside it
for its first 35 minutes.

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ======= ======= ====================================================
Mode    Corner        Setup   Hold    Worst setup; worst hold
======= ============= ======= ======= ====================================================
rate_a  ss_100C_1v60  +0.2737 +0.3737 head[18] of the stream to err_data[18]; u_reg_reset
                                      to snr_min[1] (removal)
rate_a  tt_025C_1v80  +1.8405 +0.1730 u_coef0's read into coef_rdata[25]; as at ss
rate_a  ff_n40C_1v95  +2.5187 +0.1031 u_coef0's read into coef_rdata[28]; as at ss
rate_b  ss_100C_1v60  +0.3694 +0.3737 reg_addr[11] to dwell[0]; as in rate_a
rate_b  tt_025C_1v80  +2.6248 +0.1730 u_coef0's read into coef_rdata[25]; as in rate_a
rate_b  ff_n40C_1v95  +3.1026 +0.1031 inside the clock switch (quiet[1] to found_rise);
                                      as in rate_a
shift   ss_100C_1v60  +0.6020 +0.5420 as in rate_b at ff; err_ready to count[0]
shift   tt_025C_1v80  +1.9323 +0.1641 as at ss; scan_in[10] to its chain's first flop
shift   ff_n40C_1v95  +2.4026 +0.0912 as at ss; err_ready to head[24]
======= ============= ======= ======= ====================================================

Port budgets (``make port-budgets``, worst slack in ns):

==================== ============== ============== ============== ==============
Ports                rate_a setup   rate_a hold    rate_b setup   rate_b hold
==================== ============== ============== ============== ==============
sample inputs        +0.300         +0.609         +1.179         +0.607
stream and dif_sel   +0.274         +1.474         +1.278         +1.475
register port        +0.419         +0.357         +0.369         +0.357
==================== ============== ============== ============== ==============

``make views`` wrote every hand-off view and read back the abstract (188 signal pins, VDD
and VSS on met5, the keep-out closed on 11 layers) and all nine timing models. ``signoff
run --release`` on the same build then gave:

.. code::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpt_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 39 minutes.

Own checks
----------

Every own check passed except the clock tree check: the floorplan check (16 chains of
1,138 to 1,140 flops on clk_core and 267 on clk_reg), the routing gate in all three modes,
the scan shift through every chain, the four-state check, the clock switch's test with
skewed resets and on the routed netlist with and without delays, and the equivalence of
the synthesized and the routed netlist with the RTL.

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 3.936 ns at u_accumulate.u_acc_pw0.u_macro/clk0
       skew      0.729 ns, u_accumulate.u_acc_pw0.u_macro/clk0 late 3.936 against
                 u_err_stream.err_valid$_DFF_PP0_/CLK early 3.093, parting after
                 u_core_clock_mux.u_cell
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
     raw (no derate)
       insertion 3.749 ns at u_accumulate.u_acc_pw0.u_macro/clk0
       earliest  3.263 ns at u_err_stream.err_valid$_DFF_PP0_/CLK
       skew      0.486 ns
   rate_a ff_n40C_1v95: pass
   rate_b ss_100C_1v60: ... insertion 3.947 ns ... skew 0.729 ns ... MISS
   rate_b ff_n40C_1v95: pass

============================== ================ ================ ================ ==============
Figure (ss)                    route-10         route-11, first  route-11         Specification
============================== ================ ================ ================ ==============
insertion, derated, rate_a     3.948 ns         4.138 ns         3.936 ns         4.0 ns at most
insertion, derated, rate_b     3.962 ns         4.145 ns         3.947 ns         4.0 ns at most
skew, derated                  0.687 ns         0.892 ns         0.729 ns         0.6 ns at most
skew, raw                      0.444 ns         0.637 ns         0.486 ns
latest sink, raw               3.760 ns         3.941 ns         3.749 ns
least read margin (ff)         0.054 ns         0.024 ns         0.030 ns         met
setup, worst (sign-off)        +0.181 ns        not run          +0.274 ns        met
hold, worst (sign-off)         +0.099 ns        not run          +0.091 ns        met
============================== ================ ================ ================ ==============

Derated insertion is met with 0.064 ns in hand in rate A and 0.053 ns in rate B, more than
route-10 kept. Skew misses by 0.129 ns, 0.042 ns more than in route-10. The latest sink is
u_acc_pw0's port 0, which hangs on a leaf driver (clk_core_read24) that the balance delayed
by a clkbuf_2 for its registers, behind its own head; the earliest is ``err_valid``'s
register on a leaf beside the output launchers, which the balance holds 0.2 ns ahead. The
pair parts at the scan mux, so 5% of their 4.8 ns of unshared branches adds about 0.24 ns
to the raw 0.486 ns. The miss stays in signoff/pending under ``clock_tree``. Every read
margin is met at ss and ff in both rates, the least 0.030 ns (u_bin, ff), an estimate on
the memories' typical view.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean clone of commit
bd5efd7, which has the layout files of eed89f8, in 16 minutes; its ECO DEF is byte for
byte route-11's.

Not run or not judged here: crosstalk (design review, D10), and the memories' timing and
power beyond their typical view. No trial of a finer skew lever was made for this layout.
