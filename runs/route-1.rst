route-1: first routed database and the first full sign-off run
==============================================================

This run took the full-size design through the clock tree, routing, the ECO stage and the
GDS merge, and then through every check of the sign-off command, in rate_a, rate_b and
shift at ss, tt and ff. It is the first full pass, so it was expected to be dirty, and its
job was to show where the layout stands.

The layout came from the flow's stages as they stood at 04:27 on the day, from the RTL of
commit e781094 with the reset synchronizer change that followed it. The database was copied
aside before the stages were tuned further, and the sign-off ran on that copy. The
committed stages (commit 4f7ac56) differ from it in the clock tree and memory delay
settings, so a rebuild gives a similar but not identical database.

.. image:: route-1.png

Verdict
-------

``SIGNOFF FAIL``, 24 checks passed. Failed: crossings, drc, slack, clocks, electrical and
record. Not applicable: frozen, rebuilt, levels, faults. Excerpt of the report:

.. code::

   PASS  bench        17 of 17 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  slack        65 of 72 items passed
           setup/rate_a/ss_100C_1v60: -1.3175 ns, u_sequencer.permit to u_clock_switch.u_side_a.u_sync.first[2]
           output_setup/rate_a/ss_100C_1v60: -0.12963 ns, u_err_stream.err_valid to err_valid
           setup/rate_b/ss_100C_1v60: -0.55566 ns, u_sequencer.permit to u_clock_switch.u_side_b.u_sync.first[2]
           recovery/shift/ss_100C_1v60: -1.8055 ns, rst_core_n to u_sequencer.dif_sel[1]
           hold/shift/ss_100C_1v60: -3.0783 ns, scan_in[6] to the first flop of its chain
   FAIL  drc          3 of 7 items passed (ct.1_b 4, ct.4 1, m1.4 1, npc.2 6)
   FAIL  clocks       18 of 21 items passed (slew at typical 166.92 ps, at most 150)
   FAIL  electrical   21 of 28 items passed (clock tree slew 0.984 ns, at most 0.75)
   figures: synth_cells=78245 die_area_um2=6.3789e+06 cell_area_um2=1.0474e+06
            wire_length_um=4.5947e+06 power_mw=457.49

The IR drop was 0.07% on VDD and 0.08% on VSS, with the supplies fed at every one of the
75 and 76 met5 pin shapes. That is the best case. The drop with the receiver's own bumps is
not known yet and will be larger. Power (457 mW) rests on the memories' typical view and is
an estimate.

Causes and fixes
----------------

The setup misses in both rates were one path. The core's permit level reaches the running
side of the clock switch through a falling-edge synchronizer, which the other rate needs
because there permit is asynchronous. In the rate where both are the same clock, the timer
checks it as a half-cycle path, and the sequencer sits far from the switch. A late sample
only moves a handover by one edge, which the switch's own test shows at every phase, so the
constraints now give that path its whole cycle. The reset pins were bounded to 8.333 ns in
every mode, but in shift they drive every scanned flop through the test bypass, so shift
now has its own bound of 20 ns. The crossing check wanted entries for the switch's running
level and the core reset that the switch asserts, and the switch's reset synchronizer
holds its own output (it releases only after the enable is low), which the reset scheme
does not take, so that pin is listed as "other" with its reason.

With those changes the same database gave, in a partial rerun of crossings, slack, sdc,
exceptions and constrained:

=============================== ========================== ==========================
Item                            Full run                   After fixes
=============================== ========================== ==========================
setup rate_a ss                 -1.318 ns                  -0.315 ns
setup rate_b ss                 -0.556 ns                  met
recovery shift ss               -1.806 ns                  met
output setup rate_a ss          -0.130 ns                  -0.130 ns
hold shift ss, tt, ff           -3.08, -1.78, -1.23 ns     unchanged
crossings                       3 items fail               met (13 of 13)
=============================== ========================== ==========================

The setup miss left in rate_a is the memory read path into the register port's read
registers in accumulate (31 endpoints). The memories are clocked after the registers that
take their read data, as the second review asks, and that delay comes out of the half cycle
that the read data has.

Clock tree
----------

``scripts/check_clock_tree.tcl`` on this database:

=============================== ============ ============ ============
Figure                          rate_a ss    rate_b ss    both ff
=============================== ============ ============ ============
insertion, max                  4.316 ns     4.331 ns     1.756 ns
insertion, min                  3.583 ns     3.598 ns     1.451 ns
skew                            0.732 ns     0.732 ns     0.305 ns
worst memory read margin slack  met          met          -0.011 ns
=============================== ============ ============ ============

Against the plan's budget, the root path (pin, switch gate, switch logic and scan mux) took
1.09 ns of its 1.2 ns and the spine, branches and leaves about 2.7 ns of their 2.4 ns. The
targets of 4.0 ns and 0.6 ns are missed at ss by 0.33 ns and 0.13 ns.

Own netlist checks
------------------

On the routed netlist of this database, the scan shift simulation moved all 16 chains
(15 of 1,121 to 1,127 flops and one of 256) once its chain trace was taught to follow the
port buffer on scan_mode, and the four-state check found no unknown output after reset.
The clock switch's own test could not run on it: the script that cuts the switch's gates
out of the flat netlist looks for the core reset's driver by name, and repair renamed it
("core_rst_n (_027003_) does not come from the switch"). It passed on the placed netlist.

Left open
---------

Every miss above stands in signoff/pending with its figure. The next work is hold repair in
shift, port buffers on the case-analysed scan inputs, the clock tree's first-level slew and
the spine, tie-cell padding, a keep-out without cut-layer shapes in the GDS, and a sign-off
run with ``--record``.

Second run on the tuned stages
------------------------------

A second full sign-off ran on the database that the committed stages gave at 05:50 on the
day (route-2), with the committed constraints and signoff/pending. Setup in rate_a at ss
came to -0.093 ns, hold in shift to -3.23 ns, power to 458 mW and the IR drop to 0.077%.
Crossings, capacitance and the rest of the passing checks passed. One net broke the
antenna rule (into u_channelizer.u_tap1's din0[30] on met4, ratio 2066.5 against 400),
which route-1 had not shown, and it is listed. The verdict was SIGNOFF FAIL on antenna and
electrical's port buffers and slew, with slack, clocks, DRC and record open.
