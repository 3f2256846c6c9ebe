Release 1.0
===========

Release 1.0 of ``mpt_top`` is the commit that adds this note, the same as commit c8e9456
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of c8e9456 in route-5
(runs/route-5.rst). Later commits of the release changed only documents, records, the
switch's testbench, the mutant re-checks and the sign-off configuration's crossing entry.
The block is **not signed off**.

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
not read back with the block's 188 signal pins. On route-5's results (``HANDOFF_COPY=1``,
which takes a copied build as it stands) it wrote all 19 views in 1 min 36 s, and every
model read back with 188 pins.

A clean clone of the release's documents commit ran the CI script (``.ci/run``, which
runs ``make ci``) with an empty HOME and passed in 24 minutes: the tests, the flow through
the ECO, the floorplan and routing gates, ``--early`` and the equivalence of both netlists.

Sign-off
--------

route-5 gave SIGNOFF FAIL: 22 checks passed (DRC, LVS, antennas, setup in every mode and
corner, the output budgets, the bench on RTL and both netlists, coverage, mutants,
equivalence and the rest) and crossings, power, IR drop, parasitics, slack and electrical
failed, each with its cause in runs/route-5.rst. Of the own checks, the floorplan check,
the routing gate, the scan shift through all 16 chains, the four-state check and the
equivalence of both netlists passed, and the clock tree check and the switch's test with
routed delays failed.

``signoff run signoff/mpt_top.toml --release`` was started once on this release. It runs
every check, as a full run does, and passed lock, design, bench, size, coverage, structure
and antenna in its first 4 minutes before it was stopped, so it reached no verdict. It
ran in the working folder, whose build then held trial r5g's layout rather than route-5's.
With seven rows in signoff/pending it cannot pass, since the release bars allow nothing
open.

Open items
----------

Every open item stands in signoff/pending with its figure.

* Shift hold at ff: -0.053 ns at 20 endpoints behind ``err_ready``.
* Slew: 10 pins at up to 0.766 ns against 0.75, the fan-out behind the ECO's delay cell at
  ``smp_valid``.
* Parasitics, power and IR drop: the ECO's delay cells behind the sample inputs carry the
  ports' brackets in their names, which the sign-off's extraction does not match, so 46 nets
  read as open and the power and IR runs stop. Power (484 mW) and IR drop (0.08%) were last
  measured in route-4, on the typical memory view, and are estimates.
* Crossings: the gate enables and side B's local reset into the core reset had no entry in
  route-5. With the entry added since, ``signoff run --only crossings`` passes 18 of 18 on
  trial r5g's layout, which has the same RTL; not yet on route-5's own.
* clk_core insertion 4.345 ns and skew 0.943 ns at ss (targets 4.0 and 0.6), and the read
  margins of the register port's reads of u_acc_im1, u_acc_pw0 and u_acc_re1 (worst
  -0.184 ns), from our own clock tree check.
* The clock switch with the routed delays: a reset during a handover can leave both sides
  running and give ``core_rst_n`` a short pulse, and ``core_rst_n`` is unknown for about
  120 ns at a power-up with one clock dead. doc/integration.rst says how to avoid both.
* The mutant in the register port's bank decode stays listed, not proved
  (tests/mutants/README.rst).
