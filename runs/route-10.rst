route-10: the tree of trial v7 from a clean checkout, release 1.4
=================================================================

Two ``make signoff`` runs, each on a clean clone with an empty build folder, at six
threads: the first on commit 19a1053 (the tree of trial v7, runs/trials-10.rst), which
failed on one antenna, and the second on commit b7e669d, which changes only the ECO's
antenna repair. Each built every stage from synthesis to GDS, then ran the whole sign-off
with ``--record`` and every own check. ``make views``, ``make port-budgets`` and
``signoff run --release`` then ran on the second build.

.. image:: route-10.png
   :width: 480

What changed against route-9
----------------------------

* Second-level inverters whose own net is light (at most 0.12 pF on the placed estimate)
  are clkinv_8 (42 of 133).
* The registers that launch outputs are balanced 0.2 ns ahead of the latest sink, in both
  passes of the balance.
* Clock nets keep the default routing rule, and the clk_reg and clk_scan pins get a
  clkbuf_8.
* The ECO repairs antennas at the pins that break a rule, and gives a memory's flagged input
  a buffer of its own beside it (commit b7e669d, below).

First sign-off: commit 19a1053
------------------------------

.. code::

   SIGNOFF FAIL mpt_top (not signed off): 27 passed; failed: antenna; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   fail nets: 1 nets break an antenna rule: net23634 on met4 at
        u_channelizer.u_tap1.u_macro/din0[28] (ratio 2380.80, at most 400.00)

Every other check passed, the whole timing group among them, with the figures of trial v7
(setup +0.181 ns, hold +0.099 ns). The net runs from a driver 270 um away through 87 um of
met4 into the memory's write data pin. The layout tool's own checker, with the memory's
run-time gate area, found nothing; the open checker that the sign-off runs found it on the
routed DEF and after each of the three ECO rounds. The ECO put its diode beside the first
pin that the report names for the net, an antenna load buffer's input beside the memory,
so the memory's pin stayed over the limit. The release run that followed was stopped.

Two trials on that build's routed database, each judged by the sign-off's antenna check:

=================================================== ============================================
ECO change                                          Result
=================================================== ============================================
w1: a diode beside each pin with a VIOLATED line,   FAIL, the same net at 2380.80: the checker
below the memory's edge for a memory's pin          counts no diode or driver at a memory's pin
                                                    (its required ratio stays 400)
w2: w1, with a buffer (buf_2) of the memory's own   PASS; the first round clears the net, and
beside a flagged memory input                       the open checker finds nothing after it
=================================================== ============================================

w2 is commit b7e669d. Its flow's slack after the ECO is that of v7 (+0.105 ns at ss, +0.104 ns
hold at ff), and the clock tree check's figures are v7's to the picosecond.

Second sign-off: commit b7e669d
-------------------------------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

.. code::

   figures: synth_cells=78810 die_area_um2=6.3789e+06 die_aspect=1.494 power_mw=497.01
            setup_slack_ns=0.18083 hold_slack_ns=0.099486 bench_error_latency_cycles=345

``make signoff`` took 48 minutes, the layout's stages from synthesis to GDS about 7 of
them. Every check passed, DRC (3 of 3), LVS (10 of 10), antenna, routing, electrical
(28 of 28, clock slew included), slack (72 of 72, the output budgets included), crossings
(19 of 19), power and IR among them. Static IR drop is 1.30 mV (0.07%) on VDD and on VSS,
and power 497 mW, both estimates on the memories' typical view.

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ======= ======= ====================================================
Mode    Corner        Setup   Hold    Worst setup; worst hold
======= ============= ======= ======= ====================================================
rate_a  ss_100C_1v60  +0.1808 +0.3565 pw2[20] into u_acc_im0's memory; u_reg_reset to
                                      phase_sin[1] (removal)
rate_a  tt_025C_1v80  +2.1551 +0.1672 u_coef0's read into coef_rdata[23]; as at ss
rate_a  ff_n40C_1v95  +2.7566 +0.0995 u_coef0's read into coef_rdata[31]; as at ss
rate_b  ss_100C_1v60  +0.9290 +0.3565 reg_addr[11] to phase_sin[1]; as in rate_a
rate_b  tt_025C_1v80  +2.6846 +0.1672 inside the clock switch (quiet[1] to found_rise);
                                      as in rate_a
rate_b  ff_n40C_1v95  +3.1390 +0.0995 as at tt; as in rate_a
shift   ss_100C_1v60  +0.7240 +0.5438 as in rate_b at tt; reg_addr[0] to access_addr[0]
shift   tt_025C_1v80  +1.9846 +0.1862 as at ss; scan_in[7] to its chain's first flop
shift   ff_n40C_1v95  +2.4390 +0.1120 as at ss; smp_sum_i[1] to sample[25]
======= ============= ======= ======= ====================================================

Clock tree check
----------------

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 3.948 ns at u_weight.u_bin.u_macro/clk1
       skew      0.687 ns, u_weight.u_bin.u_macro/clk1 late 3.948 against
                 u_err_stream.second[8]/CLK early 3.147, parting after u_core_clock_mux.u_cell
                 shared path 1.136 ns late, 1.023 early; branches 2.678 and 2.236 ns as drawn
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
     raw (no derate)
       insertion 3.760 ns at u_weight.u_bin.u_macro/clk1
       earliest  3.316 ns at u_err_stream.err_valid/CLK
       skew      0.444 ns
     segments of the latest sink: root 1.082 ns (1.2), spine and tree 1.554 ns (1.8),
       gates and leaves 1.124 ns (0.6)
   rate_a ff_n40C_1v95: pass
   rate_b ss_100C_1v60: ... insertion 3.962 ns ... skew 0.687 ns ... MISS
   rate_b ff_n40C_1v95: pass

============================== ================ ================ =====================
Figure (ss)                    route-9          route-10         Specification
============================== ================ ================ =====================
insertion, derated, rate_a     4.082 ns         3.948 ns         4.0 ns at most
insertion, derated, rate_b     4.096 ns         3.962 ns         4.0 ns at most
skew, derated                  0.789 ns         0.687 ns         0.6 ns at most
skew, raw                      0.533 ns         0.444 ns
earliest sink, raw             3.355 ns         3.316 ns
latest sink, raw               3.887 ns         3.760 ns
least read margin (ff)         0.044 ns         0.054 ns         met
setup, worst (sign-off)        -0.024 ns        +0.181 ns        met
hold, worst (sign-off)         +0.077 ns        +0.099 ns        met
clock slew at ss (sign-off)    0.910 ns         met              0.75 ns at most
============================== ================ ================ =====================

Derated insertion is met in both rates, with 0.052 ns in hand in rate A and 0.038 ns in
rate B, against the 0.05 ns that the aim asks. Skew misses by 0.087 ns: the latest sink is
u_bin's port 1 (a head and a tail of two clkinv_2 for its read margin at ff), the earliest
are the stream registers beside the output launchers, which the balance holds 0.2 ns ahead,
and the pair parts at the scan mux, so 5% of their 4.9 ns of unshared branches adds 0.24
ns to the raw 0.44 ns. The miss stands in signoff/pending under ``clock_tree``, with the
attempts of runs/trials-9.rst (u1 to u20) and runs/trials-10.rst (v1 to v7). Every read
margin is met at ss and ff in both rates, the least 0.054 ns (u_coef1, ff).

Why the early end stays where it is, read from this run's arrivals and the balance (not
tried in a layout): the balance raises a leaf only by whole delay cells, the least of which
it counts as 0.25 ns (a clkbuf_2; the kit's Liberty gives a clkbuf_1 or buf_1 0.28 ns at ss
with a light load, so no smaller clock cell exists). The leaf of ``err_valid`` and its
neighbours is targeted 0.2 ns below the latest sink, and on the routed arrivals it stands
0.244 ns below that target, less than one step; its path in the check shows no delay cell
(clk_core_leaf168 hangs straight on its trunk). Narrowing the
window below 0.44 ns raw therefore needs a finer lever than a delay cell, such as a weaker
leaf driver, or a lead per output path (design review, D7).

Own checks
----------

=================== ======= ==============================================================
Check               Result  Figures
=================== ======= ==============================================================
floorplan           pass    every rule, 16 chains, each bank's read registers within
                            100 um of it
check-route         pass    0 misses not listed in signoff/pending, every mode and corner
check-clocks        fail    derated skew 0.687 ns in both rates (listed); derated
                            insertion 3.948 / 3.962 ns met; every read margin met
scan-sim            pass    16 of 16 chains shift
xcheck              pass    no control output unknown after reset
switch-skew         pass    every case of the 30 runs
switch-netlist      pass    every case, without delays and with the routed delays
equivalence         pass    the synthesized and the routed netlist equal to the RTL
=================== ======= ==============================================================

``make port-budgets`` on the same build gave the worst slack of each port budget (ns):

=================== ====== ================ ================
Ports               Mode   Setup            Hold
=================== ====== ================ ================
sample inputs       rate_a +0.289           +0.634
stream and dif_sel  rate_a +0.260           +1.461
register port       rate_a +0.979           +0.290
sample inputs       rate_b +1.175           +0.630
stream and dif_sel  rate_b +1.256           +1.465
register port       rate_b +0.929           +0.290
=================== ====== ================ ================

The sample inputs' setup row is ``err_ready``, the stream's ready input, which the
port-budget script counts with the sample inputs.

Views and release run
---------------------

``make views`` ran on the same build in 40 s: the abstract has 190 pins (188 signal pins,
and VDD and VSS on met5), with the keep-out closed on 11 layers, and all nine timing models
read back with 188 pins.

``signoff run --release`` then ran on the same build, with signoff/pending as of b7e669d,
in 38 minutes:

.. code::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpt_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the figures with the runs/signoff.csv that ``--record`` had
written in the clone, which is the one committed here. The lock check is not applicable in
a clone outside the project's checkout; in the checkout, ``signoff run --only lock`` passed
(2 of 2 items) on this commit's limits.

Continuous integration
----------------------

``.ci/run`` with an empty HOME passed on a clean clone of commit ec2a0d3, which has the
layout files of b7e669d, in 16 min 6 s, and its ECO database (eco.def) was byte for byte
route-10's.
