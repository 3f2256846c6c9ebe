route-12: the clock tree balance, release 1.6
=============================================

route-11 (release 1.5) missed clk_core's skew on the derated reading by more than route-10
had, 0.729 ns against 0.687 ns, with 0.6 ns as the specification's limit. The flow's clock
tree balance was changed (commit 160c827), and ``make signoff`` then ran on a clean clone
of 160c827 with an empty build folder at six threads. ``make views``, ``make
port-budgets`` and ``signoff run --release`` followed on the same build. The RTL,
constraints and every stage up to placement are those of route-11.

.. image:: route-12.png
   :width: 480

Cause
-----

The clock tree check on route-11 (``make check-clocks``, rate A at ss):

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

Three things set that window, and each of them was a rule of the balance, not a property
of those two sinks:

* The latest register stood at 3.689 ns. Four memories stood above it (u_acc_pw0's two
  ports, u_acc_pw1's port 1 and u_tap1's port 1, 3.714 to 3.749 ns), each on a read leaf
  that the balance had lifted with a clkbuf_2 until its registers were level with the
  latest. The memory trails those registers by its head (a clkbuf_16 driving the wire to
  the memory's pin), which the balance did not count.
* ``dif_sel`` and ``err_valid`` are launched by registers that the balance held 0.2 ns
  ahead of the latest for the output budget of rate A. They had 0.51 and 0.54 ns of slack
  at their pins, and were the three earliest sinks (3.263 and 3.315 ns).
* The smallest delay cell of the balance was a clkbuf_2 (0.25 ns on the placed estimate),
  so a leaf up to that far ahead of the latest got none. Below the launchers, six
  registers of one fft_sum gate copy stood 0.42 ns ahead of the top on the routed wires.

On the placed estimate, from which the balance works, every sink of route-11 was clocked
0.117 ns later than on the routed wires, with 0.035 ns of spread (17,126 sinks).

Fix
---

* Each delay cell that the balance places is tried as each of nine buffers and delay
  cells, from a buf_8 (about 0.15 ns) to a clkdlybuf4s50_1, and keeps the one that brings
  its sinks nearest the latest without passing it. A leaf more than 0.15 ns ahead now gets
  one.
* A leaf driver is timed by the clock pins of the memories whose heads it drives as well
  as by its registers. A head that stands in the tree by its memory's pin is balanced at
  that pin, within the setup slack of its reads less 0.15 ns.
* After repair, each leaf buffer or gate copy above registers that launch outputs takes a
  fitted delay cell where every path from its registers keeps 0.1 ns of setup slack at ss
  on the placed estimate (flow/cts_outputs.tcl). On route-12 that lifted the gate of the
  ``dif_sel`` registers and one gate copy of the stream's head registers. The other five
  gate copies of the stream kept their lead, since their paths had less than 0.15 ns to
  give on the estimate. ``err_valid``'s leaf took a fitted cell in the balance itself,
  since the smaller step now fits under the lead.

Sign-off: commit 160c827
------------------------

.. code::

   SIGNOFF PASS mpt_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
   record

.. code::

   figures: synth_cells=79224 die_area_um2=6.3789e+06 die_aspect=1.494 power_mw=502.61
            setup_slack_ns=0.04985 hold_slack_ns=0.10065 bench_error_latency_cycles=345

The layout's clean build matched trial a7's byte for byte (the ECO's DEF). Every check
passed, DRC (3 of 3), LVS (10 of 10), antenna, routing, electrical (28 of 28, clock slew
included), clocks (21 of 21), slack (72 of 72, the output budgets included), crossings (19
of 19), mutants, coverage, gatesim (24 of 24), power and IR among them. Static IR drop is
1.30 mV (0.07%) on VDD and on VSS, and power 503 mW, both estimates on the memories' typical
view. Global routing ended without overflow, and the router's own check found no violation.
``make signoff`` took 67 minutes, with continuous integration running beside it for its
first 15.

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ======= ======= ====================================================
Mode    Corner        Setup   Hold    Worst setup; worst hold
======= ============= ======= ======= ====================================================
rate_a  ss_100C_1v60  +0.0498 +0.3666 u_core_reset to u_weight.u_sum_a.high_valid
                                      (recovery); u_reg_reset to snr_min[1] (removal)
rate_a  tt_025C_1v80  +1.7130 +0.1690 u_coef0's read into coef_rdata[23]; as at ss
rate_a  ff_n40C_1v95  +2.4337 +0.1007 u_coef0's read into coef_rdata[23]; as at ss
rate_b  ss_100C_1v60  +0.6375 +0.3666 reg_addr[3] to config_dirty; as in rate_a
rate_b  tt_025C_1v80  +2.4979 +0.1690 u_coef0's read into coef_rdata[23]; as in rate_a
rate_b  ff_n40C_1v95  +3.1080 +0.1007 inside the clock switch (quiet[1] to found_rise);
                                      as in rate_a
shift   ss_100C_1v60  +0.6226 +0.6426 as in rate_b at ff; reg_wdata[13] to access_wdata[13]
shift   tt_025C_1v80  +1.9422 +0.1619 as at ss; scan_in[11] to reg_rdata[7]
shift   ff_n40C_1v95  +2.4080 +0.1062 as at ss; smp_dif_q[0] to sample[0]
======= ============= ======= ======= ====================================================

The worst setup is now the release of the core's reset into a register of the weighting
unit, whose gate copy the balance lifted to 3.75 ns. In route-11 it was the stream's output
``err_data[18]`` (+0.274 ns), which now has more slack than the recovery path.

Port budgets (``make port-budgets``, worst slack in ns):

==================== ============== ============== ============== ==============
Ports                rate_a setup   rate_a hold    rate_b setup   rate_b hold
==================== ============== ============== ============== ==============
sample inputs        +0.304         +0.618         +1.185         +0.615
stream and dif_sel   +0.188         +1.464         +1.190         +1.466
register port        +0.688         +0.281         +0.638         +0.281
==================== ============== ============== ============== ==============

The stream's budget in rate A has 0.086 ns less than in route-11 (now at ``err_data[1]``),
since its gate copies were balanced closer to the latest, and the register port's hold
0.076 ns less. Every budget is met.

``make views`` wrote every hand-off view and read back the abstract (188 signal pins, VDD
and VSS on met5, the keep-out closed on 11 layers) and all nine timing models, each
written in a session of its own. ``signoff run --release`` on the same build then gave:

.. code::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mpt_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 36 minutes. Continuous integration (``.ci/run`` with an empty HOME) passed on a
clean clone of 160c827 in 14 minutes, and its ECO DEF is byte for byte route-12's.

Own checks
----------

Every own check passed except the clock tree check: the floorplan check (16 chains of
1,138 to 1,140 flops on clk_core and 267 on clk_reg), the routing gate in all three modes,
the scan shift through every chain, the four-state check, the clock switch's test with
skewed resets and on the routed netlist with and without delays, and the equivalence of
the synthesized and the routed netlist with the RTL. The clock tree check on route-12:

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 3.953 ns at u_fft_dif.g_stage\[0\].g_twiddle.u_twiddle.u_multiply.im_re_low\[10\]$_DFF_P_/CLK
       skew      0.617 ns, u_fft_dif.g_stage\[0\]...im_re_low\[10\]$_DFF_P_/CLK late 3.953 against
                 u_err_stream.head\[16\]$_DFFE_PP0P_/CLK early 3.222, parting after
                 u_core_clock_mux.u_cell
                 shared path 1.144 ns late, 1.029 early; branches 2.676 and 2.308 ns as drawn
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
     raw (no derate)
       insertion 3.765 ns at u_fft_dif.g_stage\[0\].g_twiddle.u_twiddle.u_multiply.im_re_low\[10\]$_DFF_P_/CLK
       earliest  3.400 ns at u_err_stream.head\[16\]$_DFFE_PP0P_/CLK
       skew      0.365 ns
   rate_b ss_100C_1v60: ... insertion 3.963 ns ... skew 0.617 ns ... MISS

Before and after, at ss:

============================================= ============ ============ =================
Figure                                        route-11     route-12     Specification
============================================= ============ ============ =================
derated skew, rate A and rate B               0.729 ns     0.617 ns     0.6 ns at most
raw window                                    0.486 ns     0.365 ns
derated insertion, rate A / rate B            3.936 /      3.953 /      4.0 ns at most
                                              3.947 ns     3.963 ns
latest sink (raw)                             3.749 ns,    3.765 ns,
                                              u_acc_pw0    an FFT
                                              port 0       register
earliest sink (raw)                           3.263 ns,    3.400 ns,
                                              err_valid    stream head
                                              register     registers
least read margin (ff)                        0.030 ns     0.055 ns     met
                                              (u_bin)      (u_bin)
============================================= ============ ============ =================

Derated skew is 0.112 ns better than in route-11 and 0.070 ns better than route-10's
0.687 ns, and still 0.017 ns over the limit, so the row in signoff/pending stays with the
new figure. The window now runs between registers: the stream's head registers, held
early by their output budget, and an FFT register behind two delay cells whose fit on the
placed estimate came out 0.02 ns late on the routed wires. Every memory stands below
3.76 ns.

Trials a1 to a10
----------------

Each trial ran at six threads in a folder of its own, from route-11's placement (which the
commits here do not change) through the clock tree, routing and the ECO, and was judged by
``make check-clocks`` on the ECO's DEF. Setup and hold are the flow's own worst slack after
the ECO (ss and ff). The output slack is the least of the stream and dif_sel outputs in
rate A at ss, read on the ECO's DEF and SPEF with the sign-off's constraints. None of the
trials was signed off.

======================================================== ====== ====== ========= ====== ======= ====== =======
Trial and change                                         Setup  Hold   Insertion Skew   Skew    Read   Output
                                                                       rate_a    raw    derated margin slack
======================================================== ====== ====== ========= ====== ======= ====== =======
route-11 (eed89f8)                                       +0.121 +0.108 3.936     0.486  0.729   0.030  0.280
a1: launchers' room from their slack before repair       +0.103 +0.105 3.955     0.509  0.718   0.030  0.257
a2: launchers lifted after repair, by their slack        +0.181 +0.110 3.945     0.439  0.686   0.032  0.241
a3: a2 with every delay cell fitted                      +0.101 +0.136 4.052     0.513  0.720   0.059  0.173
a4: a3 with memory pins counted on their leaves, and     +0.062 +0.109 3.976     0.438  0.688   0.051  0.062
the memory delays ahead of the balance
a5: a4 with heads in the tree balanced at their memory   +0.062 +0.109 3.976     0.438  0.688   0.051  0.062
a6: a5 with every delay cell fitted again in the first   -0.085 +0.109 4.134     0.550  0.810   0.021  0.065
ECO round, on the routed wires
a7: a5 with the memory delays after the balance          +0.080 +0.105 3.953     0.365  0.617   0.055  0.178
a8: a2 with fitted cells and memory pins on read leaves  +0.104 +0.110 3.938     0.432  0.679   0.032  0.116
only
a9: a7 with the fit's target 0.03 ns under the latest    +0.100 +0.104 3.985     0.429  0.643   0.031  0.103
a10: a7 with the fit's target 0.06 ns under the latest   +0.120 +0.116 4.093     0.500  0.711   0.036  0.121
======================================================== ====== ====== ========= ====== ======= ====== =======

Insertion and skew are the derated figures at ss; rate_b read 0.009 to 0.011 ns more
insertion and the same skew in every trial. The read margin is the least of every memory
at ss and ff.

Before repair the launchers' output paths are not yet buffered, and every one of them
read a negative room (err_valid's -0.57 ns), so a1 lifted none. After repair (a2) the
dif_sel and err_valid registers took a clkbuf_2 each and left the bottom of the window;
the six registers of one fft_sum gate copy, 0.44 ns ahead, then set it. Fitting every
delay cell (a3) drew the registers together (3.41 to 3.76 ns), but lifted the read leaves
until their memories stood 0.1 ns above them, and derated insertion was missed at
u_acc_pw0's port 1. Counting the memory pins on their leaves (a4, a7) keeps them within
the top. With the memory delays ahead of the balance (a4), the ECO lengthened the tails
that the balance had made short, and u_bin's port 1 came 0.09 ns later than on the placed
estimate. With the memory delays after the balance, as before, the window is 3.400 to
3.765 ns (a7), from the stream's head registers, which keep their lead for the output
budget, to an FFT register.

A target under the latest (a9, a10) did not narrow the window: the tails that the memory
delays then gave lifted memories past the registers, and in a10 derated insertion was
missed at u_acc_pw1's port 1. Fitting the delay cells again on the routed wires (a6) took
the sinks 0.1 to 0.2 ns past the top once the ECO's repair and routing had moved them, as
in trials u8 to u16. a7's changes are commit 160c827.

What was not checked
--------------------

Crosstalk is analysed neither by the flow nor by the sign-off's timing (design review,
D10). Setup, hold, the read margins, power and IR drop rest on the memories' typical view.
The trials were judged by the clock tree check and the flow's own timing, not by the
sign-off command.
