Release notes
=============

Release 1.6
-----------

Release 1.6 of ``mpt_top`` is the commit that adds this section, the same as commit 160c827
in every file that builds the layout (RTL, constraints, flow, tools and Makefile). Its
layout is the one that ``make signoff`` built from a clean checkout of 160c827 in route-12
(runs/route-12.rst). Later commits of the release changed only documents, records and
signoff/pending. The sign-off command passes it; of our own checks, all pass but the
clock tree check, which fails on the listed skew alone.

What changed against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock tree's balance tries each delay cell it places as each of nine buffers and
  delay cells and keeps the one that brings its sinks nearest the latest, where it used
  one clkbuf_2 or larger cell from a table. A leaf more than 0.15 ns ahead now gets one.
* A read leaf is timed by its memories' clock pins as well as by its registers, so no
  memory is lifted past the latest register.
* After repair, a leaf or gate copy above registers that launch outputs takes a delay cell
  where every path from its registers keeps 0.1 ns of setup slack at ss on the placed
  estimate, in place of the fixed 0.2 ns lead alone.
* Derated skew 0.617 ns (0.729 ns in release 1.5), still listed; derated insertion 3.953
  and 3.963 ns (3.936 and 3.947 ns); least read margin 0.055 ns (0.030 ns).
* Setup +0.050 ns and hold +0.101 ns at sign-off (+0.274 and +0.091 ns in release 1.5).
  The worst setup path is now the recovery of the core's reset at a register of the
  weighting unit. The stream's output budget in rate A keeps +0.188 ns (+0.274 ns) and
  the register port's hold +0.281 ns (+0.357 ns). Power 503 mW (495 mW).
* The interface and the plan say that a write cut off by rst_reg_n may already be done.
* The RTL is that of release 1.5.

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
``make views`` ran on route-12's build: the abstract has 188 signal pins and VDD and VSS
on met5, with the keep-out closed on 11 layers, and all nine models read back with 188
pins.

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean clone of commit
160c827 in 14 minutes, and built an ECO database byte for byte the same as route-12's.

Sign-off
~~~~~~~~

route-12 gave **SIGNOFF PASS**: 28 checks passed, among them DRC, LVS, antennas, placement,
crossings (19 of 19), parasitics, electrical (clock slew included), clocks, setup and hold
in every mode and corner (worst +0.050 and +0.101 ns), the output budgets, power and IR
drop (0.07% on each rail), the bench on RTL and both netlists, coverage, mutants and
equivalence. The own checks passed, the floorplan check, the routing gate, the scan shift
through all 16 chains, the four-state check, the switch's tests with skewed resets and with
the routed delays, and the equivalence of both netlists among them, except the clock tree
check, which fails on the derated skew alone (0.617 ns against 0.6).

``signoff run --release`` ran on the same build afterwards and gave **SIGNOFF PASS** with
29 checks passed: the 28 above and the record check, which compared the figures with
runs/signoff.csv (20 of 20). It took 36 minutes.

Open items
~~~~~~~~~~

signoff/pending holds one row, ``clock_tree``, an own check's item: clk_core's derated skew,
0.617 ns against 0.6, after 37 recorded attempts (runs/trials-9.rst, runs/trials-10.rst and
runs/route-12.rst). The pair that sets it parts at the scan mux, so 5% of 5.0 ns of
unshared branches comes on top of a raw window of 0.365 ns. That window runs from the
stream's head registers, which keep their 0.2 ns lead for the output budget of rate A, to
an FFT register whose fitted delay cells came out 0.02 ns late on the routed wires. The
balance works on the placed estimate, whose error from leaf to leaf (0.035 ns either way
in route-11) is now most of the window that is left.

* The least read margin is 0.055 ns (u_bin at ff), an estimate on the memories' typical
  view.
* A power-up reset shorter than six cycles of the running clock, with the other clock
  held low, still leaves that side unknown until the switch finds the clock stopped
  (doc/integration.rst).
* A timed-out table write is done later or dropped, and software cannot tell which; the
  interface asks software to write it again.
* Power (503 mW) and IR drop (with every met5 pin fed) rest on the memories' typical view
  and are estimates.
* Crosstalk is analysed neither by our checks nor by the sign-off's timing (design
  review, D10).

Release 1.5
-----------

Release 1.5 was the commit that added its section to this note (4d1bfa4), with route-11's
layout from a clean checkout of commit eed89f8 (runs/route-11.rst). It gave SIGNOFF PASS
with 28 checks passed, and ``signoff run --release`` passed with 29; every own check passed
but the clock tree check, on derated skew (0.729 ns; insertion 3.936 and 3.947 ns met).
Continuous integration passed on a clean clone of commit bd5efd7, which has the layout
files of eed89f8, in 16 minutes. It closed the register port's hang on a stopped clock and
the stale tap address after a stop; its open items were the derated skew and a least read
margin of 0.030 ns.

Release 1.4
-----------

Release 1.4 was the commit that added its section to this note (f02b4a0), with route-10's
layout from a clean checkout of commit b7e669d (runs/route-10.rst). It gave SIGNOFF PASS
with 28 checks passed, and ``signoff run --release`` passed with 29; every own check passed
but the clock tree check, on derated skew (0.687 ns; insertion 3.948 and 3.962 ns met).
Continuous integration passed on a clean clone of commit ec2a0d3, which has the layout
files of b7e669d, in 16 minutes. Its open items were the derated skew, 0.038 ns in hand on
insertion in rate B.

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
