Trials r5a to r5g: clock tree, output budget, register port and pin access
==========================================================================

Seven trial layouts led from route-4 to the layout of route-5. Each ran the committed stages
from the floorplan or the clock tree through the ECO at six threads, in a build folder of
its own, and each was judged by the flow's own timing at both corners, the routing gate,
the clock tree check (``scripts/check_clock_tree.tcl``) and, for r5c and r5g, the sign-off
command's slack, electrical and clock checks. None was recorded by the sign-off command, and none ran DRC.
The clock tree's targets are the specification's: insertion within 4.0 ns and skew within
0.6 ns at every sink of clk_core, memories included.

=========== ========================================================= ======= ======= ======== =======
Trial       Change against the one before                             Flow    Flow    Insert.  Skew
                                                                      WNS     hold    (ss)     (ss)
=========== ========================================================= ======= ======= ======== =======
route-4     the first full pass                                       -0.240  +0.099  4.437    1.158
r5a         scan mux mux2_8; read margins count variation below       -0.319  +0.102  4.283    0.855
            the shared point only; an early branch for the
            stream's output registers
r5b         memory heads share a leaf driver with their read          -0.136  +0.101  4.278    0.923
            registers; register port at the southwest corner
r5c         stream's output registers beside their pins               +0.005  +0.101  4.323    0.864
r5d         new clock switch RTL; feed chains with repeaters; no      -0.055  +0.102  4.533    1.150
            early branch
r5e         feeds only within 800 um; pin access obstructions         +0.094  +0.100  not run  not run
r5f         the ECO delays err_ready's endpoints for shift hold       +0.095  +0.100  not run  not run
r5g         a clkbuf_1 first in the ECO's delay cells                 +0.094  +0.100  not run  not run
route-5     scan inputs' hold with 0.25 ns in hand; the ECO's repair  +0.087  +0.136  4.345    0.943
            frees scan_in; ports keep the delay cells
=========== ========================================================= ======= ======= ======== =======

Flow WNS is setup in rate_a at ss after the ECO, and hold is the worst at ff, both in ns
from the flow's own extraction.

Clock tree
----------

Route-4's latest sink was a memory whose head joined the tree at its own pin, behind a
leaf driver of its own, with a tail of inverters that the fast corner's read margin asked
for. Its read registers shared only the spine with it, so 5% of almost the whole tree
counted against the margin, and the tail that covered this at ff cost twice as much at ss.

The scan mux of clk_core was a mux2_4 driving the two spine inverters, with a 0.42 ns edge.
mux2_8 clocks every sink about 0.2 ns sooner (1.10 ns at the mux's output at ss, from
1.22). Its falling edge stays about 0.3 ns slower than its rising one, which the memories'
falling-edge launches feel.

The read margin now counts variation only below the last cell that the memory's and the
register's clock paths share, as static timing does with reconvergence. In r5b each memory's
head moved among its read registers and shared their leaf driver, driving the wire to the
memory itself, and every read margin met at ss, with one 0.001 ns short at ff. One
clkbuf_16 head over 1.9 mm of wire, most of it met2, gave u_acc_re1's clk0 a 1.72 ns edge
at sign-off (r5c). r5d replaced the heads by feed buffers with a repeater every 900 um and
kept small heads at the pins, and every read margin met at both corners, but the register
port's reads of the idle bank then arrived 1 ns after their registers and 0.055 ns past
their half cycle. r5e feeds only memories within 800 um of their read registers, and the
five farther ports (the register port's reads of four accumulator banks and of the bin
table) join the tree at their pins with tails for their margin.

The segments of r5d's latest and earliest sink at ss, from the clock tree check, against
the plan's budget:

==================================== ========= =========== ===========
Segment                              Budget    Latest      Earliest
==================================== ========= =========== ===========
pin to the scan mux's output         1.2       1.091       1.091
spine and the tree's three levels    1.8       2.126       1.878
gates, leaf cells, feeds and tails   0.6       1.316       0.414
total                                3.6       4.533       3.383
==================================== ========= =========== ===========

The root is within its budget. The tree's levels are over by 0.3 ns, mostly in the first
level (0.85 to 0.93 ns), whose buf_16 cells at the middle of the die drive four second-level
inverters through 1.3 mm of wire with the spine's 0.6 ns edge at their input. The memories'
feeds and tails are the rest, and they set both the insertion and the skew: registers are
clocked within 3.4 to 3.8 ns.

Output budget in rate A
-----------------------

In r5a, placement left ``err_valid``'s register 1.2 mm from its pin at the east edge, and
the output missed its budget by 0.32 ns although its clock arrived 0.4 ns sooner than in
route-4. The stream's output registers are now moved beside their pins in the clock tree
stage, as dif_sel's already were, and the outputs met the budget in r5c and r5d. The early
branch of r5a to r5c cost err_ready's endpoints the setup room that the ECO's shift hold
delays need, and shift hold then failed by 0.16 ns at 28 to 32 endpoints at sign-off (r5c),
so it was dropped.

Register port
-------------

The register port's inputs have no minimum input delay, and clk_reg reached the port's
registers 0.98 ns after its pin at ff, from the middle of the west edge to the middle of the
south edge. Hold repair put about 7 ns of delay cells on them at ss, and the flow's own
setup read -0.05 ns in rate_a. With clk_reg's pin at the foot of the west edge, the port's
pins at the west end of the south edge and the register side in a region between them, the
flow's clk_reg setup is +0.325 ns (r5b) and positive in every later trial.

Pin access
----------

The ct.1_b markers of route-4 were on SET_B of sdfstp. The cell's layout joins the li1 of
one of SET_B's ports to its met1 by an mcon that the platform's cell LEF does not draw, so
the router saw bare li1 there and, on five flops, dropped its own contact 0.125 um off the
cell's, which merged into one 0.295 um cut (the rule allows 0.17). Twenty-one masters have
such cuts. The routing stage now adds each to its master as an mcon obstruction. On
route-4's clock tree database the route and ECO then left no router contact within 0.19 um
of a hidden cut over the 1,041 pins that sit on one, where the unchanged flow reproduced
route-4's five, and the kit's deck on 42 windows around every sdfstp found the 10 markers
before and none after. The full DRC of route-5 judges it on the whole die.

Shift hold at the ready input
-----------------------------

r5e's routing gate failed shift hold at ``u_err_stream.count[1]`` by 0.17 ns at ss and
ff. The ECO gives a short input one delay cell at its pin where its setup in rate_a leaves
room, but err_ready's worst path in rate_a already carries the functional modes' hold
delays and left 0.29 ns, less than the smallest cell's 0.44 ns at ss. The ECO now delays
each short endpoint of the ready input on its own where that endpoint's own setup allows.

r5f's gate then left one endpoint 0.02 ns short, which had no room for the smallest delay
cell, so r5g put a plain clkbuf_1 first in the list. Sign-off's slack and electrical
checks on r5g found three faults, which route-5 mends:

* A clkbuf_1 at a port drives the whole fan-out: smp_valid's had a 0.79 ns edge, and the
  sample inputs were 0.052 ns short of shift hold at ff (23 endpoints). Ports keep the
  delay cells, and the clkbuf_1 serves single endpoints only.
* The wire from scan_in[12] to its chain's first flop had a 1.19 ns edge (15 pins over
  0.75 ns): rate_a holds scan_in by case analysis, and the ECO's repair skipped those nets.
  It now lifts the case for its repair_design.
* Shift hold at tt was 0.088 ns short at six first flops of chains, at a corner the flow
  does not load. The scan inputs get a second hold pass in the clock tree stage with
  0.25 ns in hand.
