Trials t6a to t6h: shift hold, clock switch resets and read margins
===================================================================

Eight trial layouts followed route-5, and the first six led to the layout of route-6. Each
ran the stages at six threads in the working build folder, t6a and t6b from route-5's
routed database and the others from synthesis or the clock tree. Each was judged by the flow's own
timing after the ECO, and most by some of the sign-off command's checks (slack, electrical,
parasitics, clocks, crossings, power and IR drop) and by our own clock tree and switch
tests. None was recorded by the sign-off command, and none ran DRC or LVS.

===== ================================================================ ======= ========= =========
Trial Change against the one before                                    Flow    Insertion Skew
                                                                       WNS     (ss)      (ss)
===== ================================================================ ======= ========= =========
t6a   the ECO's shift hold cells go in front of the pin nearest each   not     not run   not run
      short endpoint with rate_a room, under plain names               judged
t6b   the ECO's test of a path's start fixed                           +0.087  not run   not run
t6c   new clock switch RTL, whole flow                                 stopped not run   not run
t6d   the ECO skips the port in a path's pin list                      +0.041  4.387     0.975
t6e   rate modes hold only the idle gate's output; a read register     -0.018  not run   not run
      beside each accumulator bank
t6f   the ECO inserts each shift delay cell before the next room       +0.068  4.153     0.806
      check, with the cells' slow delays rounded up
t6g   no balance delay on leaf drivers that carry a memory's feed      -0.038  4.130     0.783
      (not kept)
t6h   as t6f, with four clkbuf_16 repeaters at the middle of the die   +0.056  4.137     0.761
      between the spine and the first level (not kept)
===== ================================================================ ======= ========= =========

Flow WNS is setup in rate_a at ss after the ECO, from the flow's own extraction, in ns.

Shift hold at the input ports
-----------------------------

In route-5 the ECO put one delay cell behind each sample input's port buffer, where it
drove the port's whole fan-out, and named the cell after the port. smp_valid's cell gave 10
pins a 0.766 ns edge, and the brackets in names such as ``smp_dif_i[0]_shift_delay58035``
left 46 nets without parasitics at sign-off and stopped the power and IR runs. err_ready's
endpoints had no setup room at the port or at the stream registers' data pins, and shift
hold missed by 0.053 ns at 20 of them.

The ECO now walks each short path back from its endpoint and puts the cell in front of the
nearest pin whose rate_a setup at ss has room for it, where it drives that pin alone, under
a plain name. At ``u_err_stream.head[12]`` the data pin had 0.17 ns of room and the
select pin behind it 1.37 ns. It aims at 0.15 ns of hold at ff in the flow, since
sign-off read these paths up to 0.075 ns worse. t6a inserted nothing, because its test of a
path's start took every start for a cell's pin. On route-5's routed database t6b added 136
cells in two rounds, and the sign-off's checks on it (run so-t6) gave:

.. code::

   PASS  crossings    18 of 18 items passed
   FAIL  parasitics   3 of 4 items passed    pending row mpt_top:parasitics: remove the row
   FAIL  electrical   28 of 29 items passed  pending row mpt_top:electrical:slew/*: remove the row
   FAIL  slack        72 of 73 items passed  pending row mpt_top:slack:hold/shift/ff: remove the row
   PASS  clocks       21 of 21 items passed
   FAIL  power        5 of 6 items passed    pending row mpt_top:power: remove the row
   FAIL  ir           2 of 3 items passed    pending row mpt_top:ir: remove the row
   figures: power_mw=496.59 ir_drop_pct=0.081 setup_slack_ns=0.080 hold_slack_ns=0.061

Each failure is a pending row that nothing fails under any more, and the rows were removed.

On the new RTL the ECO stopped in t6c, when a path with no room at any cell's pin reached
the port itself, and t6d skips ports. In t6e the cells were chosen path by path and then
inserted together, so paths that share a pin took several, and one path from
``u_err_stream.err_valid`` carried three of them and missed setup by 0.018 ns. From t6f
each cell goes in before the next path is looked at, with the routed cells' slow delays
(clkdlybuf4s25_1 showed 0.727 ns against the 0.58 first assumed) rounded up in the table.

Clock switch and resets
-----------------------

The switch's test with route-5's routed delays failed 4 and 1 cases at ss and 1 and 1 at ff.
In the waveforms a reset during a handover reached the tokens straight from the pin and
each side's synchronizers and first decision through the side's reset synchronizer, 2.5 to
6 ns later. A falling edge in between saw a cleared token against an old synchronized copy
of the other side's token. In case 23 side B started during the reset and ``core_rst_n``
rose again 0.57 ns after falling, and in case 26 both sides ran and clk_core had a 6.9 ns
high pulse. A plain RTL run can't show this, since every reset lands in one time step, so
``make switch-skew`` runs the test on a copy of the switch whose asynchronous resets each
arrive up to 6 ns late at random, over ten seeds. It failed 10 cases on the old switch.

Now each side's reset synchronizer clears the release flop first, which holds the enable's
input low, and the token, synchronizers and first decision are reset only once that flop is
low. A two-flop hold of the release keeps the core reset off until the enable can no longer
rise. On t6d's routed netlist with delays every handover and reset case passed, and the
only failures left were the power-up with one clock held low, one case in each of the four
dead-clock runs:

.. code::

   121.908 ns  power-up with clk_a held low: unknown value on an output
   116.846 ns  power-up with clk_b held low: unknown value on an output

``make switch-skew`` fails the same case in 12 of its 20 dead-clock runs. The dead side's
gate enable has no reset, since only the other side may clear it once that clock is known
to be stopped, and it can only be known after ``rst_core_n`` rises, when the beats start.
It stays open in signoff/pending. A reset from the pin would have to clear the enable while
that clock may run, which the latch gate can't take near a rising edge, and letting the
beats run through the reset would change the restart rules in the integration notes. A
power-on reset would serve, and the block has no such input.

Crossings and the gate enables
------------------------------

The rate modes held each gate's enable pin by case analysis. In route-5 a buffer stood
between the enable flop and the gate, but in t6d the gate sat on the flop's own net, and
the crossing search then held the whole net constant: the core reset's inputs and the
running level into the sequencer dropped out, and three crossing entries matched nothing.
From t6e only the idle gate's output is held low. On t6f the check found the new hold flops
unlisted, and with them added to the core reset's entries it passed 18 of 18 (on t6g's
layout, which has the same netlist).

Read margins and the clock tree
-------------------------------

t6d's clock tree check missed the read margins of the register port's reads of u_acc_im1,
u_acc_pw0 and u_acc_re1 by 0.270, 0.130 and 0.214 ns at ss, all three read by one register
(``u_accumulate.bank_rdata``) far from some banks. From t6e each bank's word is registered
beside it and the shared register takes it a cycle later. In t6f every margin is met:

==================== =========== =========== ============= =============
Memory               t6d ss      t6f ss      t6d ff        t6f ff
==================== =========== =========== ============= =============
u_acc_im1            -0.270      +0.378      -0.170        +0.063
u_acc_pw0            -0.130      +0.327      -0.117        +0.049
u_acc_re1            -0.214      +0.199      -0.148        +0.001
==================== =========== =========== ============= =============

Insertion and skew fell from 4.387 and 0.975 ns to 4.153 and 0.806 ns, and both still miss.
The latest sink is a memory's clock behind its feed, head and four tail inverters, on a
branch that the balance step had delayed by 0.25 ns for its registers:

.. code::

   latest 1.070 u_core_clock_mux.u_cell (mux2_8)
   latest 2.353 clk_core_tree_3_3 (buf_16)
   latest 3.045 clk_core_tree_3_1_0_2_delay19683 (clkbuf_2)
   latest 3.589 u_accumulate.u_acc_im0.u_macro_clk1_delay_feed (clkbuf_16)
   latest 4.153 u_accumulate.u_acc_im0.u_macro_clk1_delay_tail4 (clkinv_2)
   segments: root 1.070 ns (1.2), spine and tree 2.222 ns (1.8), gates and leaves 0.861 ns (0.6)

t6g left such branches undelayed. The latest sink, then u_acc_pw0's clk1, came only
0.023 ns sooner (4.130 ns, skew 0.783 ns), the read margin of u_acc_re1 went 0.009 ns
short at ff, and setup missed by 0.038 ns, so the change was dropped.

t6h, built while route-6 ran, put four clkbuf_16 repeaters at the middle of the die, each
driving ten of the first level's cells, so that the two spine inverters drive their 1.5 mm
of wire into four loads instead of forty. The first level then took 0.14 ns less at the
latest sink (spine and tree 2.080 ns against 2.222), but the repeaters' own stage gave most
of it back: insertion 4.137 ns and skew 0.761 ns, with the read margins of u_acc_im1 and
u_bin 0.006 and 0.037 ns short at ff. It was not kept. The tails are sized
for the fast corner, where the memories stand only 0.1 to 0.2 ns after their registers, and
cost three times as much at ss. Closing insertion and skew needs a faster first level of
the tree, which drives 1.3 mm of wire with the spine's 0.6 ns edge, rather than more
balance.

Not run
-------

DRC, LVS, antennas, gatesim and equivalence were not run on any trial. t6f's switch test
with routed delays did not run, since two make targets started together raced on the
synthesis stamp, and route-6 runs it.
