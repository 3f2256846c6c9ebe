Release 1.2
===========

Release 1.2 of ``mpt_top`` is the commit that adds this note, the same as commit dcc4dac
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of dcc4dac in route-7
(runs/route-7.rst). Later commits of the release changed only documents, records and
signoff/pending. The sign-off command passes it, and one of our own checks, the clock tree
check, still fails, so it is not yet signed off against every target of the specification.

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
``make views`` was not run on route-7's build; release 1.1's views came from route-6.

Continuous integration was not run on a clean clone of this release before it landed;
release 1.1's commit 42e55cb passed it in 31 minutes.

Sign-off
--------

route-7 gave **SIGNOFF PASS**: 28 checks passed, among them DRC, LVS, antennas, crossings
(19 of 19), parasitics, electrical, clocks, setup and hold in every mode and corner (worst
+0.115 and +0.102 ns), the output budgets, power and IR drop, the bench on RTL and both
netlists, coverage, mutants and equivalence. Of our own checks, the floorplan check, the
routing gate, the scan shift through all 16 chains, the four-state check, the switch's
tests with skewed resets and with the routed delays, and the equivalence of both netlists
passed. The clock tree check failed.

``signoff run --release`` was not run on this release.

Open items
----------

Every open item stands in signoff/pending with its figure.

* clk_core insertion 4.224 ns and skew 0.881 ns at ss (targets 4.0 and 0.6), and the read
  margins of u_coef0 and u_acc_re1 0.036 and 0.017 ns short at ff, from our own clock
  tree check.
* A power-up reset shorter than six cycles of the running clock, with the other clock
  held low, still leaves that side unknown until the switch finds the clock stopped
  (doc/integration.rst).
* Power (493 mW) and IR drop (with every met5 pin fed) rest on the memories'
  typical view and are estimates.
* The mutant in the register port's bank decode stays listed, not proved
  (tests/mutants/README.rst).

Release 1.1
-----------

Release 1.1 was commit f206978, with route-6's layout from commit 29418ca.
It gave SIGNOFF PASS with 28 checks passed; the clock tree check and the switch's tests at
a power-up with one clock held low failed (runs/route-6.rst).

Release 1.0
-----------

Release 1.0 was commit d817c28, with route-5's layout from commit c8e9456. It gave SIGNOFF
FAIL with 22 checks passed (runs/route-5.rst).
