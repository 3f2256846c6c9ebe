Trials t8a to t8l: clk_core insertion and skew with the memories' offsets
=========================================================================

Route-7 passed sign-off but not our clock tree check: clk_core insertion 4.224 ns
(rate_a) and 4.245 ns (rate_b) at ss, skew 0.881 ns, and two read margins short at ff.
Route-7's layout was built again in the working build folder first, and ``make
check-clocks`` gave the same figures. Eleven trial layouts followed, each in a folder of
its own at six threads: t8a to t8g, t8i and t8j from the clock tree stage on (on route-7's
placed database), t8h, t8k and t8l from the ECO on. Each was judged by the flow's own
timing after the ECO and by ``make check-clocks``. None was recorded by the sign-off
command. Sign-off runs on the commits of t8d and t8k were stopped; they are described
below.

===== =============================================================== ======= ====== ========= =========== ======= =========
Trial Change against the one before                                   Setup   Hold   Insertion Insertion   Skew    Read
                                                                      (ss)    (ff)   rate_a    rate_b      (ss)    margins
===== =============================================================== ======= ====== ========= =========== ======= =========
t8a   read registers left out of the balance (no effect, see below)   +0.020  +0.138 4.190     4.203       0.838   met
t8b   t8a with the tails sized both ways from measured rungs          +0.101  +0.139 4.185     4.199       0.846   met
t8c   t8b with the read registers found by their database names       +0.065  +0.142 3.871     3.895       0.742   met
t8d   t8c, read registers balanced 0.3 ns ahead; 0.02 ns in hand at   +0.054  +0.142 3.840     3.865       0.712   met
      the ECO's tails (commit 340c64e)
t8e   t8d with each feed as a leaf driver for its read registers      -0.159  +0.140 4.240     4.262       0.870   met
t8g   t8d with read groups on leaf drivers of their own               -0.003  +0.167 3.905     3.921       0.762   met
t8h   t8d's routed database, early leaves lifted at the ECO           +0.072  +0.142 3.928     3.952       0.791   met
t8i   t8g with each fed memory's head at its read registers           +0.128  +0.150 3.852     3.868       0.686   met
t8j   t8i, memories fed up to 1.1 mm, early leaves lifted after the   -0.506  +0.145 3.796     3.815       0.584   met
      tails are trimmed
t8k   t8j's routed database, ECO in two rounds (commit 1879576)       +0.075  +0.145 3.797     3.815       0.584   met
t8l   t8k's routed database, the taps kept fixed (commit ba4dfa3)     +0.083  +0.145 3.796     3.815       0.584   met
===== =============================================================== ======= ====== ========= =========== ======= =========

Setup is the flow's own worst slack in rate_a at ss after the ECO, hold at ff, in ns.
Insertion and skew are the clock tree check's at ss. "Met" means every read margin at ss and
ff; route-7 missed two at ff. t8k is the first layout on which the clock tree check passes,
and t8l the one that route-8 signs off.

The tails cost more than the table said
---------------------------------------

On route-7 each memory trails its latest read register by 0.14 to 0.63 ns at ss and by 0.05
to 0.23 ns at ff, 2.2 to 3.0 times as much at ss. From the kit's Liberty tables at the tails'
loads, every rung of clkinv_1 or clkinv_2 adds about 2.7 times as much at ss as at ff, and a
head of clkbuf_1, clkbuf_2 or clkbuf_4 the same, so no cell buys margin at ff more cheaply at
ss. The routed tails added 0.16/0.06 ns (two clkinv_2), 0.19/0.07 ns (two clkinv_1),
0.31/0.115 ns (four clkinv_2) and so on at ss/ff, where the tails' table gave 0.25/0.12,
0.30/0.17 and 0.50/0.24. The table overstated the fast corner about twice, and the tails
only grew, so each round lengthened a tail by too little and the next lengthened it again,
up to 0.1 ns past what the margin asks at ff. From t8b the table holds the measured delays,
and the clock tree stage and the ECO size every tail to the shortest one that meets both
corners. That met every read margin but moved insertion and skew little, since the read
registers themselves stood late.

The read registers had delay cells
----------------------------------

On route-7 the balance step had put delay cells of 0.19 to 0.36 ns in front of many read
registers' gate copies and leaf buffers, lining them up with the latest register, and their
memories then trailed them by their offsets on top. t8a meant to leave the read registers as
the tree clocks them, but matched the timer's names (``bank_word[0][4]``) against the
database's (``bank_word\[0\]\[4\]``), found none, and changed nothing. With the names
fixed (t8c) the memories came down by up to 0.35 ns and insertion met its target. The
earliest sinks were then read registers themselves, at 3.13 ns, where the tree left them.
t8d balances them 0.3 ns ahead of the latest register instead; at the clock tree stage's
estimate none of them was that early, so the layout was t8c's, with 0.02 ns in hand at the
ECO's tails in place of 0.03.

Sharing the tree with the read registers
----------------------------------------

On t8d the memories with the largest offsets shared only the scan mux with their latest read
register, since the feed buffer sat under one leaf driver and the registers' gate copies
under others. The check then asks 5% of both clock paths below the scan mux, about 0.1 ns at
ff, and u_acc_pw0's port 1 trailed its latest read register by 0.47 ns at ss. Three ways were tried:

* t8e hung each memory's gate copies and leaf buffers on its feed, and the feed in the tree
  as a leaf driver. The feed also drives the long wire to the head, every register on it
  came late (4.04 ns at the clock tree stage), and setup missed. Not kept.
* t8g gave each group of read ports that share cells leaf drivers of their own (13 groups
  on 24 drivers), with the feed and the cells beside each other. The margins that the check
  asks at ff fell to 0.02 to 0.09 ns, but the memories still stood 0.07 to 0.15 ns after
  their registers there, since each fed memory is one cell, the head, after its feed.
* t8i then moved each fed memory's head to its read registers as a clkbuf_16, in place of
  the feed, so the head drives the wire to the memory's pin and the tail stands at the pin.
  Offsets fell to 0.13 to 0.33 ns at ss for the fed memories. The latest sink was then the
  register port's read of u_acc_re1, which is not fed, at 3.852 ns; skew was 0.686 ns.

Early leaves, and a second ECO round
------------------------------------

Routed, some leaves came earlier than the clock tree stage's estimate: the earliest register
stood at 3.13 ns on t8d, where the balance had seen 3.25 ns, and the balance adds no delay
cell for less than its smallest, 0.25 ns. t8h lifted every leaf below the window under
the latest memory at the ECO, before the tails were trimmed, and so lifted the memories
behind them too; skew rose to 0.791 ns. In t8j the ECO trims the tails first, then puts a
delay cell in front of each gate copy or leaf buffer whose registers are clocked more than
0.6 ns (with the constraints' 5% derate) ahead of the latest memory, where the memories that
trail those registers can move as far and stay within the latest, and sizes the tails again.
It lifted 14 leaves. t8j also feeds memories up to 1.1 mm from their read registers, which
takes in the register port's reads of u_acc_re0 and u_acc_im1 (0.80 and 1.02 mm); that of
u_acc_re1 is 1.63 mm away and keeps its head in the tree. Skew fell to 0.584 ns.

But t8j's ECO left setup 0.506 ns short at ss, on a path into u_weight's threshold multiply
whose last gate, an xnor2_1, drove 0.032 pF with a 1.15 ns edge after the ECO's rerouting.
The repairs run before the ECO routes its changed nets again, and nothing looked at the
timing after. The ECO now runs twice: the second round starts from the first's database,
with its extracted wires and the open antenna checker's findings on its DEF, only lengthens
tails, and repairs again. On t8j's routed database (t8k) the second round changed 30 cells
and routed 83 nets again, and setup ended at +0.075 ns.

Segments at ss (t8k)
--------------------

From ``make check-clocks`` on t8k, rate_a (t8l gives the same to 0.001 ns):

============================== ======== ============================== ==============================
Part of the path               Budget   Latest sink (u_acc_re1 clk0)   Earliest sink (coef_word[0][5])
============================== ======== ============================== ==============================
pin to the scan mux's output   1.2 ns   1.094 ns                       1.094 ns
spine and tree levels          1.8 ns   1.810 ns                       1.548 ns
gates, leaves, heads, tails    0.6 ns   0.893 ns (head and 8 clkinv_1)  0.571 ns
insertion                      4.0 ns   3.797 ns                       3.213 ns
============================== ======== ============================== ==============================

The latest sink's last segment is over the plan's 0.6 ns, as the tail that its read margin
asks for adds to it; its insertion and the skew meet their targets. The tightest read
margin is u_coef0's at ff, 0.011 ns to spare.

The stopped sign-off on 340c64e
-------------------------------

``make signoff`` started on a clean clone of 340c64e (t8d's layout) and was stopped after its
IR check, once t8k had passed the clock tree check. Design, size, bench, structure, grid,
crossings (19 of 19), placement, coverage, equiv, parasitics, electrical, macros, slack
(72 of 72), corners, clocks, constrained, exceptions, sdc, LVS, routing, power and IR passed.
One check failed:

.. code::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net5070 on met4 at
              u_channelizer.u_tap1.u_macro/din0[20] (ratio 963.07, at most 400.00)

The layout tool's own check after the ECO found no violation on that net; the ECO had routed
it again, and the open checker's findings were read only before the ECO. The second ECO
round takes the open checker's findings on the first round's DEF, and puts a diode beside
each pin that it names. DRC, gatesim, mutants, goals and the own checks had not run.

The stopped sign-off on 1879576
-------------------------------

``make signoff`` on a clean clone of 1879576 built t8k's layout exactly (the same DEF) and
was stopped after its DRC check. Every check that had run passed (design, size, bench,
structure, antenna, equiv, grid, crossings, macros, coverage, parasitics, electrical, slack,
corners, constrained, clocks, exceptions, sdc, routing, LVS, power, IR, rtl and DRC), but
one:

.. code::

   FAIL  placement    3 of 4 items passed
         fail taps: 138 um (at most 15), from FILLER_370_0 at (10.12, 1017.28) to a tap;
              646 cells are too far

The ECO locks every placed cell that it has not changed around its legalization, and then
unlocked every locked cell, the taps from the floorplan among them. With one round that
only turned them from fixed to placed; with two, the second round's repairs moved 147 of
them, leaving the west end of row 370 without a tap. The ECO now unlocks only the cells
that it locked. t8l ran both rounds again on t8k's routed database with that fix: every
tap stays fixed, the clock tree check passes with the same figures, and setup is +0.083 ns.
