route-4: flow timing as sign-off reads it, a lighter clock tree and a proved routed netlist
=========================================================================================

The committed stages at commit 79ad7a6 were run from placement at six threads, and the
full sign-off ran on the result with ``--record``. Route-3's database was first rebuilt from
its own commit on this machine and gave the same figures in the routing gate. A clean clone
of commit 79ad7a6 ran the CI script (``make ci``, the flow through the ECO with its gates
and the equivalence of both netlists) in 27 min 51 s and passed; a clean clone of 747a897,
before the flow changes, passed in 29 min 44 s.

.. image:: route-4.png

Equivalence and the switch test
-------------------------------

With registers paired by behaviour, the equivalence checker left the routed netlist
undecided after its 900 s budget, since the clock tree stage copies each clock gate once
for every group of its registers and the copies had no partner. Paired register by
register, with those copies allowed, the synthesized and the routed netlist both prove
equal to the RTL (tools/README.rst gives the job's settings, the run times and the
corrupted copies on which the check fails). The clock switch's own test did not run on the routed netlist, because its
extraction stopped at the scan bypass mux in front of the core reset synchronizer, which
routing's repair had turned into an inverting mux behind inverter pairs. The extraction now
follows that path, and the test passes 262 cases on the routed netlist.

Diagnosis and fixes
-------------------

The flow extracted with the platform's single set of rules and read 0.17 ns less than
sign-off on the output paths, so its repairs stopped short. Routing and the ECO now extract
each corner with the kit's rules (maximum at the slow corner, minimum at the fast one), and
the flow's slack then stands within about 0.03 ns of sign-off's on the paths that decide.

Route-3's worst setup path read its memory on a branch of the tree that parted from the
read register's branch at the spine:

.. code::

   clk_core_tree_1_4/X (buf_16)      slew 0.937  delay 1.167   memory side, rising
   clk_core_tree_1_4/X (buf_16)      slew 0.454  delay 0.903   register side, falling
   clock reconvergence pessimism              0.303
   slack                                     -0.170

Two faults show there. The cells at the middle of the die each drove eight second-level
inverters through a 1.3 mm wire, and their slow rising edge (0.99 ns at the second level,
the electrical miss of route-3) lengthened the memory's falling-edge launch. The memory's
clock head also joined the tree by the memory's own position, so 5% of variation fell on
almost the whole of both branches. The tree now has four second-level cells per first-level
cell and a spine of two inverters, and each memory head gets a leaf driver of its own among
its read registers, outside the balance. A shared leaf driver was tried first and clocked
every register on it 0.45 ns later because of the head's long wire.

The other fixes, each from a report line of route-3 or of a trial:

- Every npc.2 marker stood beside an and2_0 (next to o21ai, buffers and decaps), not beside a
  tie cell. and2_0 is left out of the repairs and the placed ones become and2_1.
- rst_reg_n had no port buffer, because the one that placement's repair put there was not
  kept. Such a buffer now becomes the kept port buffer, at buf_4.
- Clock slew at typical (159 ps at the stream's registers) came from gate copies with twelve
  registers within 60 um. Groups are now ten within 50 um.
- Shift hold at the ready input (-0.118 ns at ff). Hold repair in shift in the ECO put 2 to 4
  ns of delay cells on the input's fan-out and cost rate_a 1.5 ns of setup, so the ECO now
  delays a short sample or ready input at its pin where rate_a setup leaves room, and the
  clock tree stage's repair in shift leaves the ready input out.
- scan_mode reached the clock muxes with 1.01 ns edges once its port buffer was kept, since
  repair leaves a case-analysed net alone. The clock tree stage and the ECO lift the case
  analysis while repair_design builds its tree.

Trials at the flow's own timing after the ECO (rate_a, ss, maximum RC), each from placement:

================================================= ========== ========= ====================
Tree and repair                                   WNS (ns)   Failing   Second-level edges
================================================= ========== ========= ====================
four per first-level cell, one spine, shift hold  -2.32      444       not read
repair in the ECO
eight, groups of twelve                           -0.279     23        0.94 ns (flow)
eight, groups of ten                              -0.265     37        0.98 ns (sign-off)
eight, groups of ten, repair pricing area at 20   -0.261     120       not read
eight, memory heads with own leaf drivers         -0.140     13        0.99 ns (sign-off)
four, two spines, memory heads (this run's tree)  -0.257     32        0.71 ns (flow)
this run                                          -0.240     25        within 0.75 ns
================================================= ========== ========= ====================

The pricing of area in repair was dropped. The trial with eight cells per first-level cell
and its own memory leaf drivers had the best flow slack, but failed the slew limit at 126
pins and setup on the memory read path by 0.170 ns at sign-off.

Verdict
-------

``SIGNOFF FAIL``, 26 checks passed. Failed: slack (the output budget of rate A), drc (a new
rule, ct.1_b) and electrical and slack once more on two pending rows under which nothing
failed any more (setup in rate_a and slew, rows removed since). Setup, hold, slew,
capacitance, clock slew, port buffers, crossings, LVS, antennas, IR drop and npc.2 pass.

.. code::

   fail output_setup/rate_a/ss_100C_1v60: -0.24475 ns, u_err_stream.err_valid to err_valid;
        21 of 68 endpoints miss, by 2.349 ns in all
   fail rule/ct.1_b: 10 of 'ct.1_b : maximum length of mcon : 0.17um' at (1729.03, 292.31) and 9 more
   figures: power_mw=484.14 setup_slack_ns=-0.24475 hold_slack_ns=0.099188
   SIGNOFF FAIL mpt_top (not signed off): 26 passed; failed: drc, slack, electrical

=============================== ================ ================
Item                            route-3          route-4
=============================== ================ ================
setup rate_a ss                 -0.061 ns        met
output setup rate_a ss          -0.187 ns        -0.245 ns
hold shift ff                   -0.118 ns        met (worst hold +0.099 ns)
slew, second level of the tree  100 pins, 0.97   met
clock slew at typical           159.4 ps         met
port buffers                    rst_reg_n        met
DRC npc.2                       23 markers       none
DRC ct.1_b                      none             10 markers
power (estimate)                459 mW           484 mW
=============================== ================ ================

The ct.1_b markers lie in pairs inside five sdfstp flops of the register block. Read from
the checked GDS, each is a contact of the router's, at the top level, that overlaps the
cell's own contact 0.125 um off, so that the merged shape is 0.295 um long against 0.17.
Rerouting those pins in an ECO stage has not been tried, and the markers are listed. The
output budget is now the one timing miss. The east output registers are clocked about
3.9 ns after the clk_a pin at ss, and the tree gained no insertion here, since the stream's
registers stand on its latest branch.

Own checks on this database: equivalence of the synthesized and the routed netlist passed;
the routing gate passed in all three modes, with the register port's setup in rate_a
(-0.050 ns) and rate_b (-0.100 ns) listed as misses that only the flow's timing sees; the
scan shift simulation passed on all 16 chains (after the chain trace learned to follow
scan_mode through inverter pairs); the four-state check passed; the switch test passed. The
clock tree check fails: insertion 4.44 ns and skew 1.16 ns at ss, both set by memories
clocked after their read registers, and the memory read margin at ff is missed at 9
memories by up to 0.074 ns, while sign-off passes hold in every mode and corner.
