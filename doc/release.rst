Release notes
=============

Since release 1.3
-----------------

No release 1.4 was made. route-9 (runs/route-9.rst), ``make signoff`` on commit 025d55c,
gave SIGNOFF FAIL: the output budget of ``err_data[10]`` in rate A at ss is 0.024 ns short,
and seven clock pins of the tree's second level have 0.910 ns of slew at ss against 0.75.
Seven trials followed (runs/trials-10.rst), and commit 64f8ae2 carries the last of them
(v7), whose layout passed every item of the sign-off command's timing group (setup
+0.181 ns, hold +0.099 ns, clock slew met). A clean build of e13281e in continuous
integration (passed, 10 min 47 s) gave the same ECO database byte for byte, but that
layout has not been signed off, since no ``make signoff`` from a clean checkout ended in
this session. Release 1.3 below remains the last signed-off layout. What changed
since then:

* The clock tree check reads insertion and skew as the timer does under OCV. On that
  reading route-8's layout misses both targets (4.005 and 0.811 ns). Trial v7 meets
  insertion (3.948 and 3.962 ns) and misses skew (0.687 ns), which stays listed.
* The read margins count the read data's own delay; every one is met at ss and ff.
* Each accumulator bank's read registers stand beside their bank, held in a placement
  region that the scan step now keeps.
* Second-level inverters on light nets are clkinv_8, registers that launch outputs keep
  their leaves free of balance delays, clock nets keep the default routing rule, and the
  clk_reg and clk_scan pins get clkbuf_8.
* The register port's bank decode mutant is proved equivalent (tests/mutants/README.rst).

The derated skew stands in signoff/pending. Release 1.4 needs a ``make signoff`` from a
clean checkout of e13281e or later, then ``make views`` and ``signoff run --release``.

Release 1.3
-----------

Release 1.3 of ``mpt_top`` is the commit that adds this note, the same as commit ba4dfa3
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of ba4dfa3 in route-8
(runs/route-8.rst). Later commits of the release changed only documents, records and
signoff/pending. The sign-off command passes it, and every one of our own checks passes.

Hand-off views
--------------

``make views`` builds the views from the routed database of the flow into
``build/mpt_top/handoff``, building the layout first where it is out of date. None of
them is committed.

========================== ==========================================================
File                       Contents
========================== ==========================================================
mpt_top.gds                the merged GDS, as the sign-off reads it
mpt_top.lef                outline, signal pins on their edges and layers, li1 to met4
                           closed over the block, the northwest keep-out closed on every
                           layer, and VDD and VSS on the met5 straps, which the chip's
                           grid joins
mpt_top.v, mpt_top_pg.v    the routed netlist, without and with supply connections
mpt_top_CORNER.spef        parasitics at ss (maximum rules), tt (nominal rules,
                           extracted for the hand-off) and ff (minimum rules)
mpt_top_MODE.sdc           each mode's constraints as signed off, port budgets included
mpt_top_MODE_CORNER.lib    timing models for rate_a, rate_b and shift at ss, tt and ff
========================== ==========================================================

Each model is written in a session of its own, one corner at a time, from the mode's
constraints without the driving cell. The memories have only a typical view, so every
model is marked as an estimate. doc/integration.rst says what the models leave out.
``make views`` ran on route-8's build in 51 s: the abstract has 188 signal pins and VDD
and VSS on met5, with the keep-out closed on 11 layers, and all nine models read back with
188 pins.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean clone of commit
0b2db2e, which has the layout files of ba4dfa3, in 17 minutes.

Sign-off
--------

route-8 gave **SIGNOFF PASS**: 28 checks passed, among them DRC, LVS, antennas, placement,
crossings (19 of 19), parasitics, electrical, clocks, setup and hold in every mode and
corner (worst +0.176 and +0.092 ns), the output budgets, power and IR drop, the bench on
RTL and both netlists, coverage, mutants and equivalence. Every own check passed: the
floorplan check, the routing gate, the clock tree check (insertion 3.815 ns, skew
0.584 ns, every read margin met), the scan shift through all 16 chains, the four-state
check, the switch's tests with skewed resets and with the routed delays, and the
equivalence of both netlists.

``signoff run --release`` ran on the same build afterwards, with signoff/pending empty as in
this release, and gave **SIGNOFF PASS** with 29 checks passed: the 28 above and the record
check, which compared the figures with runs/signoff.csv. It took 45 minutes.

Open items
----------

Nothing stands in signoff/pending.

* A power-up reset shorter than six cycles of the running clock, with the other clock
  held low, still leaves that side unknown until the switch finds the clock stopped
  (doc/integration.rst).
* Power (494 mW) and IR drop (with every met5 pin fed) rest on the memories'
  typical view and are estimates.
* The mutant in the register port's bank decode stays listed, not proved
  (tests/mutants/README.rst).
* The skew and the least read margin have 0.016 and 0.011 ns to spare.
* Insertion and skew are measured without the 5% OCV derate; with it on the unshared
  branches, skew would be 0.78 ns and insertion in rate_b 4.006 ns (design review, T1).
* The register port's read registers of u_acc_re0, u_acc_im1 and u_acc_re1 stand 0.80 to
  1.63 mm from their banks, not beside them as the plan meant (design review, T2).

Release 1.2
-----------

Release 1.2 was commit ef9ec11, with route-7's layout from commit dcc4dac. It gave SIGNOFF PASS with 28 checks passed; the clock tree check failed (insertion
4.245 ns, skew 0.881 ns, two read margins short at ff; runs/route-7.rst).

Release 1.1
-----------

Release 1.1 was commit f206978, with route-6's layout from commit 29418ca.
It gave SIGNOFF PASS with 28 checks passed; the clock tree check and the switch's tests at
a power-up with one clock held low failed (runs/route-6.rst).

Release 1.0
-----------

Release 1.0 was commit d817c28, with route-5's layout from commit c8e9456. It gave SIGNOFF
FAIL with 22 checks passed (runs/route-5.rst).
