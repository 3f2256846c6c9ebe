route-3: flow fixes, CI through routing and a recorded sign-off run
====================================================================

The committed stages at commit 09e09e3 (keep-out obstructions on routing layers only, port
buffers on case-analysed ports, hold repair in shift, 0.1 ns setup margin in routing and
ECO, antenna diodes from the open checker) were run from placement at six threads, and the
full sign-off ran on the result with ``--record``. A clean clone of that commit gave the
same routed figures in the flow's own gate (``make check-route``).

.. image:: route-3.png

Verdict
-------

``SIGNOFF FAIL``, 24 checks passed. Failed: antenna, drc and record, each on pending rows
under which nothing failed any more (rows removed since), and npc.2. Open: slack, clocks,
electrical.

.. code::

   fail setup/rate_a/ss_100C_1v60: -0.061343 ns, u_acc_im1 dout0[13] to u_accumulate.bank_rdata[13]
   fail output_setup/rate_a/ss_100C_1v60: -0.18669 ns, u_err_stream.head[22] to err_data[22]
   fail hold/shift/ff_n40C_1v95: -0.11764 ns, err_ready to u_err_stream.head[37]
   fail slew/rate_a/ss_100C_1v60: 100 pins over; worst clk_core_tree_1_2_1/A 0.9664 ns
   fail port_buffers: rst_reg_n
   fail slew/rate_a/tt_025C_1v80: 159.41 ps (at most 150), 24 of 17182 pins
   fail rule/npc.2: 23 markers
   figures: power_mw=459.46 setup_slack_ns=-0.18669 hold_slack_ns=-0.11764

=============================== ================ ================
Item                            route-2          route-3
=============================== ================ ================
setup rate_a ss                 -0.093 ns        -0.061 ns
output setup rate_a ss          -0.130 ns        -0.187 ns
hold shift ss / ff              -3.23 / -1.28 ns met / -0.118 ns
antenna                         1 net            none
DRC ct.1_b, ct.4, m1.4          6 markers        none
DRC npc.2                       11 markers       23 markers
clock slew at typical           166.9 ps         159.4 ps
=============================== ================ ================

A tree with buffers in place of its two inverter levels (tried first) clocked every sink
0.4 ns later and missed the output budget by up to 0.97 ns at the flow's own timing, so the
inverters stay. The flow's results differ between thread counts (-0.44 ns at four threads
against -0.97 at eight for the buffered tree), so the thread count is fixed.

Own checks on this database: the clock tree check fails (insertion 4.22 ns, skew 0.88 ns at
ss, memory read margins missed at 2 memories at ss and 6 at ff); the scan shift simulation
passed on all 16 chains; the four-state check passed. The routing gate was seen to fail on
a database built at four threads (setup in rate_b -0.107 ns, not listed). Equivalence of
the routed netlist was undecided (INCONCLUSIVE after 900 s, clock gate copies without a
partner), also with clock gates taken as enables and in mode settled; it is listed. The
switch's own test on the routed netlist did not run (listed).
