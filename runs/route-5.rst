route-5: make signoff from a clean checkout, the release run of 1.0
===================================================================

``make signoff`` ran on a clean clone of commit c8e9456 with an empty build folder: every
stage to GDS at six threads (16 minutes), the whole sign-off with ``--record`` (about
115 minutes) and then every own check. The clone's lock check was not applicable, since
the clone stands outside the project's working folder. The layout is that of the trials'
last state (runs/trials-5.rst).

.. image:: route-5.png
   :width: 480

Verdict
-------

.. code::

   SIGNOFF FAIL mpt_top (not signed off): 22 passed; failed: crossings, power, ir,
   parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults,
   record

Passed: design, size, bench, structure, antenna, coverage, grid, placement, equiv, macros,
corners, clocks, constrained, exceptions, sdc, lvs, drc, routing, gatesim, mutants, rtl,
goals. The ct.1_b markers of route-4 are gone, and DRC and LVS pass.

.. code::

   fail hold/shift/ff_n40C_1v95: -0.053233 ns, err_ready to u_err_stream.head[12]/D;
        20 of 37998 endpoints miss, by 0.4422 ns in all
   fail slew/rate_a/ss_100C_1v60: 10 pins over; worst _077234_/A 0.7661 ns (at most 0.75)
   fail parasitics ss_100C_1v60: 46 of 116802 loaded nets have no or partial parasitics:
        port_net18143 ... and 41 more
   error power, ir: the parasitics do not fit the layout
        (net smp_dif_i\[0\]_shift_delay58035 not found)
   fail crossings unlisted/rate_a: u_clock_switch.u_side_b.enable and
        u_side_b.u_reset_sync.q to u_core_reset.second; rate_b: u_side_a.enable

Worst path of each mode and corner, from the sign-off's timing reports (ns):

======= ============= ====== ====== ===================================================
Mode    Corner        Setup  Hold   Worst hold path
======= ============= ====== ====== ===================================================
rate_a  ss_100C_1v60  +0.080 +0.502 setup at err_data[11]; hold at reg_rdata[12] (reset)
rate_a  tt_025C_1v80  +1.772 +0.228
rate_a  ff_n40C_1v95  +2.477 +0.132
rate_b  ss_100C_1v60  +0.511 +0.502 setup at reg_addr[2] to ctrl_en
rate_b  tt_025C_1v80  +2.559 +0.228
rate_b  ff_n40C_1v95  +3.129 +0.132
shift   ss_100C_1v60  +0.688 +0.250 err_ready to u_err_stream.count[1]
shift   tt_025C_1v80  +1.969 +0.009 scan_in[8] to the first flop of its chain
shift   ff_n40C_1v95  +2.429 -0.053 err_ready to u_err_stream.head[12]
======= ============= ====== ====== ===================================================

Causes of the misses
--------------------

The three failures of parasitics, power and IR drop have one cause. The ECO names the delay
cell that it puts behind a sample input after the port, so the cell at smp_dif_i[0] is
``smp_dif_i[0]_shift_delay58035``. The sign-off's extraction and its power run do not match
such a name with brackets to the netlist, so the 46 nets at those cells read as open and the
power run stops. The trials before route-5 gave the sample inputs no such cell, or were not
run through these checks. The names must be made plain in the ECO.

Shift hold at ff misses at 20 endpoints behind ``err_ready`` by up to 0.053 ns. The ECO now
delays each short endpoint where its rate_a setup leaves room, and two endpoints had none;
the flow's own timing read them +0.022 and +0.044 ns, 0.075 ns more than the sign-off does.
The ready input's paths carry the functional modes' hold delays, and shift's 0 ns minimum
input delay needs about 0.5 ns more at ff than rate_a's 0.5 ns, which the 3.75 ns input
budget of rate A leaves too little room for.

The slew misses (0.766 ns at 10 pins) are the fan-out of smp_valid, which the ECO's delay
cell clkdlybuf4s15_1 now drives. The cell belongs in front of the port buffer, which would
then drive the fan-out.

The crossing check found the gate enables and side B's local reset reaching the core reset
synchronizer, which the new switch's core reset term exposes. They are listed after route-5
with their reason. ``signoff run --only crossings`` then passed 18 of 18 items on trial
r5g's layout, which has the same RTL and netlist structure; it has not been run on
route-5's own layout.

Own checks
----------

================================ ===========================================================
Check                            Result on route-5
================================ ===========================================================
floorplan (``make check``)       all checks passed: die 6.379 mm2, utilization, keep-out,
                                 pin sides, memory orientation, 16 chains, met1 to met4
routing gate (``check-route``)   0 misses not listed, in rate_a, rate_b and shift
clock tree (``check-clocks``)    fail: insertion 4.345 ns, skew 0.943 ns at ss; read margins
                                 missed at u_acc_im1, u_acc_pw0 (ss, ff; worst -0.184 ns)
                                 and u_acc_re1 (ff); listed
scan shift (``scan-sim``)        16 of 16 chains passed
four-state (``xcheck``)          passed, outputs sampled at 177 clk_reg edges from reset
switch on gates                  without delays 360, 361 and 361 cases passed; with the
(``switch-netlist``)             routed delays both-clocks runs pass, dead-clock runs fail
                                 4 and 1 cases at ss, 1 and 1 at ff; listed
equivalence                      synthesized and routed netlists EQUIVALENT
================================ ===========================================================

The switch's test with delays annotated all 225 cells, 392 paths and 435 wires of the
switch; its 279 timing check violations were all at crossings or at start-up, none inside
one clock. The case added after route-5 (a switch to a clock stopped since the reset) ran
on RTL and on the r5g netlist only.

Figures
-------

================================= =======================================================
Figure                            route-5
================================= =======================================================
Synthesized cells                 78,523 (the sign-off's count)
Placed cells, taps excluded       91,579
Routed cells, fill, decap and     112,737
taps excluded
Die                               3087.06 x 2066.32 um, 6.379 mm2, aspect 1.494
Wire length                       4.93 m
Flow's setup after the ECO        +0.087 ns (rate_a, ss)
Flow's hold after the ECO         +0.136 ns (rate_a, ff)
================================= =======================================================
