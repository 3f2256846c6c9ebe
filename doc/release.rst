Release notes
=============

Release 1.4
-----------

Release 1.4 of ``mpt_top`` is the commit that adds this section, the same as commit b7e669d
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of b7e669d in route-10
(runs/route-10.rst). Later commits of the release changed only documents, records and
signoff/pending. The sign-off command passes it; of our own checks, all pass but the
clock tree check, which fails on the listed skew alone.

What changed against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock tree check reads clk_core's insertion and skew as the timer does under the 5%
  OCV: insertion is the late-derated arrival, and skew the late arrival at one sink less
  the early arrival at another, less the pessimism of the path the two share. On that
  reading route-8's layout (release 1.3) misses both targets (4.005 and 0.811 ns).
  Release 1.4 meets insertion (3.948 ns in rate A, 3.962 ns in rate B) and misses skew
  (0.687 ns against 0.6), which stays listed.
* The read margins count the read data's own early delay; every one is met at ss and ff,
  the least with 0.054 ns (0.011 ns in release 1.3).
* Each accumulator bank's read registers stand beside their bank, held in a placement
  region that the scan step keeps, and every read port is fed; the floorplan check holds
  them within 100 um of the bank.
* The clock tree: second-level inverters on light nets are clkinv_8, registers that launch
  outputs are balanced 0.2 ns ahead of the latest sink, memories stand level with their
  read registers, clock nets keep the default routing rule, and the clk_reg and clk_scan
  pins get a clkbuf_8 (design review, rows D1 to D12).
* The ECO sizes memory tails and adds read data delays in three rounds, and repairs
  antennas at the pins that break a rule, with a buffer of its own beside a memory input.
* The register port's bank decode mutant is proved equivalent (tests/mutants/README.rst).
* Setup +0.181 ns and hold +0.099 ns at sign-off (+0.176 and +0.092 ns in release 1.3);
  power 497 mW (494 mW).

Hand-off views
~~~~~~~~~~~~~~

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
``make views`` ran on route-10's build in 40 s: the abstract has 188 signal pins and VDD
and VSS on met5, with the keep-out closed on 11 layers, and all nine models read back with
188 pins.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean clone of commit
ec2a0d3, which has the layout files of b7e669d, in 16 minutes, and built an ECO database
byte for byte the same as route-10's.

Sign-off
~~~~~~~~

route-10 gave **SIGNOFF PASS**: 28 checks passed, among them DRC, LVS, antennas, placement,
crossings (19 of 19), parasitics, electrical (clock slew included), clocks, setup and hold
in every mode and corner (worst +0.181 and +0.099 ns), the output budgets, power and IR
drop (0.07% on each rail), the bench on RTL and both netlists, coverage, mutants and
equivalence. The own checks passed, the floorplan check, the routing gate, the scan shift
through all 16 chains, the four-state check, the switch's tests with skewed resets and with
the routed delays, and the equivalence of both netlists among them, except the clock tree
check, which fails on the derated skew alone (0.687 ns against 0.6).

``signoff run --release`` ran on the same build afterwards and gave **SIGNOFF PASS** with
29 checks passed: the 28 above and the record check, which compared the figures with
runs/signoff.csv (20 of 20). It took 38 minutes.

Open items
~~~~~~~~~~

signoff/pending holds one row, ``clock_tree``, an own check's item: clk_core's derated skew,
0.687 ns against 0.6, after 27 recorded attempts (runs/trials-9.rst and
runs/trials-10.rst). The pair that sets it parts at the scan mux, so 5% of 4.9 ns of
unshared branches comes on top of a raw window of 0.44 ns, which runs from the stream
registers beside the output launchers (held early for the output budget) to u_bin's port
1 (held late by its tail for the read margin at ff). The balance raises a leaf by whole delay
cells of 0.25 ns or more, coarser than the 0.2 ns lead, so the earliest leaf keeps none
(runs/route-10.rst). Design review row D7 names the next fix to try: a lead per output
path, taken from its routed clock-to-pin delay.

* Derated insertion in rate B has 0.038 ns in hand, against the 0.05 ns aimed at.
* A power-up reset shorter than six cycles of the running clock, with the other clock
  held low, still leaves that side unknown until the switch finds the clock stopped
  (doc/integration.rst).
* Power (497 mW) and IR drop (with every met5 pin fed) rest on the memories' typical view
  and are estimates.
* Crosstalk is analysed neither by our checks nor by the sign-off's timing (design
  review, D10).

Release 1.3
-----------

Release 1.3 was the commit that added its section to this note, with route-8's layout
from a clean checkout of commit ba4dfa3 (runs/route-8.rst). It gave SIGNOFF PASS with 28
checks passed, and ``signoff run --release`` passed with 29 (the record check among them);
every own check passed on the raw reading of the clock tree (insertion 3.815 ns, skew
0.584 ns). Continuous integration passed on a clean clone of commit 0b2db2e, which has the
layout files of ba4dfa3, in 17 minutes. Its open items were the bank decode mutant, 0.016
and 0.011 ns to spare on skew and the least read margin, the targets on the derated
reading (design review, T1) and the read registers far from their banks (T2), all since
closed except the derated skew.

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
