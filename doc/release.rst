Release 1.1
===========

Release 1.1 of ``mpt_top`` is the commit that adds this note, the same as commit 29418ca
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of 29418ca in route-6
(runs/route-6.rst). Later commits of the release changed only documents, records and
signoff/pending. The sign-off command passes it, and three of our own checks still fail,
so it is not yet signed off against every target of the specification.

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
``make views`` fails when a view is missing or empty, or when the abstract or a model does
not read back with the block's 188 signal pins. On route-6's build it wrote all 19 views
in 2 min 29 s, and every model read back with 188 pins.

A clean clone of commit 42e55cb, which builds the same layout, ran the CI script
(``.ci/run``, which runs ``make ci``) with an empty HOME and passed in 31 minutes: the
tests, the flow through the ECO, the floorplan and routing gates, ``--early`` and the
equivalence of both netlists.

Sign-off
--------

route-6 gave **SIGNOFF PASS**: 28 checks passed, among them DRC, LVS, antennas, crossings,
parasitics, electrical, setup and hold in every mode and corner (worst +0.068 and
+0.097 ns), the output budgets, power and IR drop, the bench on RTL and both netlists,
coverage, mutants and equivalence. Of our own checks, the floorplan check, the routing gate,
the scan shift through all 16 chains, the four-state check and the equivalence of both
netlists passed. The clock tree check, the switch's test with the routed delays and the
switch's test with skewed resets failed.

``signoff run --release`` was not run on this release.

Open items
----------

Every open item stands in signoff/pending with its figure.

* clk_core insertion 4.153 ns and skew 0.806 ns at ss (targets 4.0 and 0.6), from our own
  clock tree check. Every memory's read margin is met.
* The clock switch at a power-up with one clock held low: with the routed delays, and in
  the RTL test with skewed resets, the dead side's gate enable and ``core_rst_n`` are
  unknown until the switch finds that clock stopped after ``rst_core_n`` rises.
  doc/integration.rst says what the core shows meanwhile.
* Power (495 mW) and IR drop (0.085%, with every met5 pin fed) rest on the memories'
  typical view and are estimates.
* The mutant in the register port's bank decode stays listed, not proved
  (tests/mutants/README.rst).

Release 1.0
-----------

Release 1.0 was commit d817c28, with route-5's layout from commit c8e9456. It gave SIGNOFF
FAIL with 22 checks passed (runs/route-5.rst).
