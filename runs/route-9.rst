route-9: the tree on the derated reading, make signoff
=======================================================

``make signoff`` ran on a clone of commit 025d55c. The clone was made of commit 6d777b5
with an empty build folder and built through routing at six threads; the three commits
after it changed only the ECO stage, the Makefile's ECO rounds and documents, so every
stage from the ECO on was built again for 025d55c and the earlier ones were reused by
their content. Then came the whole sign-off with ``--record`` and every own check.

.. image:: route-9.png
   :width: 480

What changed against route-8
----------------------------

* The clock tree check judges the derated reading (late insertion, skew less the shared
  path's pessimism) and counts the read data's own early delay in every read margin.
* Memories stand level with their read registers, read registers are balanced as every
  other, and read data that reaches its register within 0.1 ns at ff gets a clkbuf_1.
* Each accumulator bank's port 0 read registers and their muxes are held in a region
  beside the bank, and the scan step keeps them there. All 23 read ports are fed.
* The spine and the two upper levels are routed at twice the spacing.
* The ECO sizes tails and adds read data delays in three rounds, and repairs setup again
  after its shift hold delays.

Clock tree check
----------------

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 4.082 ns at u_accumulate.u_acc_pw0.u_macro/clk0
       skew      0.789 ns, u_accumulate.u_acc_pw0.u_macro/clk0 late 4.082 against
                 u_fft_dif.g_stage[2].g_twiddle.u_twiddle.u_multiply.re_im_low[19]/CLK early 3.179,
                 parting after u_core_clock_mux.u_cell
                 shared path 1.137 ns late, 1.023 early; branches 2.805 and 2.269 ns as drawn
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
     raw (no derate)
       insertion 3.887 ns at u_accumulate.u_acc_pw0.u_macro/clk0
       skew      0.533 ns
   rate_b ss_100C_1v60: ... insertion 4.096 ns ... skew 0.789 ns ... MISS

============================== ================ ================ =====================
Figure (ss)                    route-8          route-9          Specification
============================== ================ ================ =====================
insertion, derated, rate_a     3.986 ns         4.082 ns         4.0 ns at most
insertion, derated, rate_b     4.005 ns         4.096 ns         4.0 ns at most
skew, derated                  0.811 ns         0.789 ns         0.6 ns at most
skew, raw                      0.584 ns         0.533 ns
earliest sink, raw             3.213 ns         3.355 ns
latest sink, raw               3.796 ns         3.887 ns
least read margin (ff)         0.011 ns         0.044 ns         met
============================== ================ ================ =====================

route-8's figures are its own layout under the derated check. The window's bottom rose by
0.14 ns, because the read registers no longer lead the others, but its top rose by 0.09 ns:
the latest sink is the south bank's register-port read (u_acc_pw0 clk0), whose head now
stands above the bank beside its registers and whose data reaches them within 0.1 ns, so
it keeps a tail (0.99 ns of gates, head and tail against 0.6 in the plan). The pair that
sets the skew parts at the scan mux, and 5% of its 5.07 ns of unshared branches adds
0.26 ns. Every read margin is met at ss and ff in both rates, the least 0.044 ns (u_bin and
u_fft_dif at ff). The miss stands in signoff/pending with the trials' best figures.

The floorplan check holds every accumulator bank's read registers within 100 um of the
bank on route-9's placed layout. On route-8's it failed:

.. code::

   FAIL  port 0 read data of 6 accumulator banks taken within 100 um of the bank
         (u_accumulate.u_acc_im1.u_macro 619 um, u_accumulate.u_acc_pw1.u_macro 401 um,
         u_accumulate.u_acc_re0.u_macro 594 um, u_accumulate.u_acc_re1.u_macro 1263 um)

Verdict
-------

.. code::

   SIGNOFF FAIL mpt_top (not signed off): 26 passed; failed: slack, electrical; not
   applicable: lock, frozen, rebuilt, levels, faults, record
   fail output_setup/rate_a/ss_100C_1v60: -0.024275 ns (at least 0),
        u_err_stream.head[10]$_DFFE_PP0P_/Q to err_data[10]; 2 of 68 endpoints miss
   fail slew/rate_a/ss_100C_1v60: 7 pins over; worst clk_core_tree_1_0_5/A 0.9104 ns
        (at most 0.75), clk_core_tree_1_0_7/A 0.909 ns (at most 0.75)
        (the same in rate_b and shift)

The output miss is the stream register behind ``err_data[10]``, clocked 0.19 ns later after
the ECO than on the routed database; the third ECO round took the flow's own reading of it
from 0.155 to 0.042 ns short, and the sign-off reads 0.024 ns. An earlier build of this
commit's parent gave that register the kit's strongest size, which is slower (1.07 against
0.80 ns clock-to-output at ss) and left it 0.28 ns short, so that rule was taken out. The
slew miss is at the inputs of seven second-level cells, on nets from the middle of the die
that are routed at twice the spacing since this layout; route-8, without that rule, met the
limit there. That cause was not tested before the session's time ran out. Both items stand
in signoff/pending with their figures.

Every other check passed, DRC and LVS among them: worst setup elsewhere +0.088 ns (rate_a,
ss), worst hold +0.077 ns (shift, ff), IR drop 0.072% on each rail and power 496 mW (both
estimates on the memories' typical view).

Own checks
----------

=================== ======= ==============================================================
Check               Result  Figures
=================== ======= ==============================================================
floorplan           pass    every rule, and each bank's read registers within 100 um
check-route         fail    err_data[10] 0.042 ns short in rate_a at ss, now listed
check-clocks        fail    derated insertion 4.082 / 4.096 ns, skew 0.789 ns (listed);
                            every read margin met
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
sample inputs       rate_a +0.254           +0.697
stream and dif_sel  rate_a -0.024           +1.526
register port       rate_a +0.461           +0.360
sample inputs       rate_b +1.139           +0.693
stream and dif_sel  rate_b +0.973           +1.530
register port       rate_b +0.411           +0.360
=================== ====== ================ ================

Not run
-------

``make views`` and ``signoff run --release`` were not run on this build, since the sign-off
failed and no release was made from it. runs/signoff.csv keeps route-8's figures, the last
signed-off layout's; this run's recorded figures were not committed. Continuous integration
was not run in this session on these commits.
