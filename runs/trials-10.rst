Trials v1 to v7: route-9's sign-off misses, and the trunks' load
===============================================================

route-9 (commit 025d55c) failed the sign-off on two items: the output budget of
``err_data[10]`` in rate A at ss (-0.024 ns) and clock slew at ss on seven inputs of the
tree's upper levels (0.910 ns against 0.75). Each trial below ran in a folder of its own
at six threads, from the clock tree or the routing stage of route-9's build, and was judged
by ``make check-clocks`` and by the sign-off command's timing group alone
(``signoff run --only timing``), which is no sign-off.

Causes
------

The stream register behind ``err_data[10]`` hangs on a leaf driver with a balance delay
cell in front (a clkbuf_2, 0.34 ns at ss), because the leaf is reached sooner than the
latest sink. Its path then needs 3.84 ns of clock, 0.86 ns of clock-to-output and 0.51 ns
to the pin, against 5.18 ns:

.. code::

   0.3353    3.1215 ^ clk_core_tree_1_3_1_2_delay20033/X (sky130_fd_sc_hd__clkbuf_2)
   0.4503    3.8343 ^ u_err_stream.u_datapath_gate.u_cell_leaf19/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.8628    4.6981 v u_err_stream.head[10]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
             5.2073 v err_data[10] (out)
            -0.0243   slack (VIOLATED)

The slew miss is on two trunks from the middle of the die that route-9 routed at twice the
spacing. The router took them down to met1 near the middle, where the 40 trunks leave
together: ``clk_core_tree_1_2_net`` had 445 um of met1 and 1.19 kohm, against no met1 and
0.44 kohm in route-8, for about the same capacitance (0.257 against 0.252 pF).

Every trunk ends on up to four clkinv_16 inputs of 0.038 pF, half of its load. Without
the wider spacing (v1) the same trunk's ends still read 0.773 ns, and with it on the spine
alone (v3) or on the spine and the trunks (v4), 0.798 and 0.763 ns, with met1 detours of
up to 319 um again in v4. The second-level inverters' own nets are 0.03 to 0.29 pF, so a
clkinv_8 serves the light ones within 0.07 ns.

Trials
------

================================================= ====== ========= ========= ====== ====== ==============
Trial and change                                  Setup  Insertion Insertion Skew   Skew   Slew at ss
                                                  (ss)   rate_a    rate_b    raw    derated (sign-off)
================================================= ====== ========= ========= ====== ====== ==============
route-9 (025d55c), as signed off                  -0.024 4.082     4.096     0.533  0.789  0.910 ns
v1: output launchers 0.2 ns ahead in the          +0.100 4.136     4.149     0.612  0.859  0.773 ns
balance, no wider spacing
v2: no wider spacing alone                        -0.158 4.131     4.144     0.565  0.825  not run
v3: v1 with the spine at twice the spacing        +0.053 4.141     4.155     0.604  0.842  0.798 ns
v4: v1 with the spine and trunks at twice the     +0.106 4.136     4.149     0.620  0.845  0.763 ns
spacing
v5: v1 with light second-level inverters as       +0.109 4.056     4.070     0.462  0.703  met
clkinv_8 and a spine of three inverters
v6: v1 with light second-level inverters as       +0.100 3.955     3.968     0.448  0.669  0.769 ns on
clkinv_8                                                                                  clk_scan's net
v7: v6 with clkbuf_8 on the clk_reg and clk_scan  +0.105 3.948     3.962     0.444  0.687  met
pins
================================================= ====== ========= ========= ====== ====== ==============

Setup is the flow's own worst slack at ss after the ECO, and every trial's sign-off timing
group passed every slack item. Insertion and skew are the clock tree check's derated
figures at ss. Every read margin was met at ss and ff in every trial.

The lighter trunk ends (v6) took 0.18 ns off derated insertion, which is then met in both
rates with 0.03 ns in hand, and 0.19 ns off derated skew. 42 of the 133 second-level
inverters became clkinv_8. A third spine inverter (v5) clocked every sink 0.1 ns later,
since the scan mux then drives three inputs, so it was not kept. The output launchers'
lead makes them the earliest sinks: with it, skew rose by 0.034 ns (v1 against v2), and
``err_data[10]``'s path went from 0.158 ns short to met.

v6's one slew miss is on the net from the clk_scan pin's clkbuf_4 to both scan muxes,
1 mm of met4 that the ECO also gave an antenna load (0.769 ns at ``antload124/A``).

With a clkbuf_8 on the clk_reg and clk_scan pins (v7), the sign-off command's timing
group passed every item at ss, tt and ff in every mode:

.. code::

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=8.333 setup_slack_ns=0.18083 hold_slack_ns=0.099486
   SIGNOFF PARTIAL mpt_top (not signed off): 8 passed; not run: lock, design, ...

and the clock tree check read:

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 3.948 ns at u_weight.u_bin.u_macro/clk1
       skew      0.687 ns, u_weight.u_bin.u_macro/clk1 late 3.948 against
                 u_err_stream.second[8]/CLK early 3.147, parting after u_core_clock_mux.u_cell
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
     raw (no derate)
       insertion 3.760 ns at u_weight.u_bin.u_macro/clk1
       skew      0.444 ns
   rate_b ss_100C_1v60: ... insertion 3.962 ns ... skew 0.687 ns ... MISS

Derated insertion is met in both rates with 0.04 ns in hand, short of the 0.05 ns aimed
at. Derated skew still misses by 0.087 ns, and the row in signoff/pending now names skew
alone. Every read margin is met at ss and ff.

The changes of v7 are commit 64f8ae2, and the pending rows of route-9's two sign-off misses
were removed in e13281e. A ``make signoff`` from a clean checkout of e13281e was started
and stopped during synthesis, because it could not end within the session's time, so v7's
layout is not signed off, and neither ``make views`` nor ``signoff run --release`` ran.
Continuous integration (``.ci/run`` with an empty HOME) then passed on a clean clone of
e13281e in 10 min 47 s, the routing gate and both equivalence proofs included, and the ECO
database that it built from nothing (eco.def) is byte for byte v7's, so v7's layout is
what a clean build of that commit gives.

.. image:: trial-v7.png
   :width: 480
