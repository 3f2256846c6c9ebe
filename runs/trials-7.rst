Trials t7a to t7c: the switch at power-up, the register port's read of u_acc_re1
================================================================================

Three trial layouts followed route-6. t7a ran every stage from synthesis, t7b and t7c
from the clock tree on, all at six threads. t7a and t7b ran in the working build folder and
t7c in a folder of its own from t7a's placed database. Each was judged by the flow's own
timing after the ECO and by our own clock tree check (``make check-clocks``); t7a and t7b
also by the switch's test with the routed delays (``make switch-netlist``) and the routing
gate (``make check-route``). None was recorded by the sign-off command. A sign-off run on
t7b, stopped after DRC, is described below; with its two fixes t7b became route-7.

===== ================================================================ ======= ========= =========
Trial Change against the one before                                    Flow    Insertion Skew
                                                                       WNS     (ss)      (ss)
===== ================================================================ ======= ========= =========
t7a   each side of the clock switch clears a stopped other side after  +0.049  4.154     0.852
      five of its edges with ``rst_core_n`` low; whole flow
t7b   a tail of ten inverters after the tail of eight                  +0.049  4.154     0.852
t7c   as t7a with no memory tails at all (not kept, a measurement)     +0.111  3.915     0.835
===== ================================================================ ======= ========= =========

Flow WNS is setup in rate_a at ss after the ECO, from the flow's own extraction, in ns.
Insertion and skew are those of rate_a; rate_b reads 4.198 ns and the same skew in t7a and
t7b, and 3.959 ns in t7c. Hold at ff after the ECO was +0.163 ns in t7a and t7b and
+0.168 ns in t7c.

The switch at power-up with one clock held low
----------------------------------------------

In route-6 the dead side's gate enable and hold flop had no reset. They were cleared only
when the live side found that clock stopped, eight of its edges after ``rst_core_n`` rose,
and until then ``core_rst_n`` and the dead side's running output were unknown. With the
routed delays the switch's test failed that one case in each of its four dead-clock runs,
and ``make switch-skew`` in 12 of its 20.

The beats cannot tell a stopped clock during the reset, since the reset holds them. But a
side that has seen five of its own edges with ``rst_core_n`` low knows that a running other
side has had time to clear its own enable (one of its edges after its reset) and hold flop
(two edges): the clocks are 8.333 and 10 ns, and the reset nets of a layout arrive up to
about 6 ns apart. So from t7a each side counts five edges in a shift register that the
pin's release clears, and its last flop clears the other side's enable, release and hold
flops as a finding does. A clear that meets a running side only clears flops that are
already low. At the release the count falls at once, while the cleared flops' inputs are
still low, since their local reset is released two edges later. A side whose clock has not
run leaves its count unknown in a four-state simulation; that count can only clear flops
that the reset clears anyway, and the pin's release clears it.

On the RTL, ``make switch-skew`` passed its 30 runs (seeds 1 to 10) and the runs of seeds
11 to 40, but for one case in two runs of seed 44: a start on clk_a's eighth edge, at the
limit of 8 cycles, read 8.0001 cycles, because the test's clocks step in whole picoseconds
and eight of clk_a's cycles last up to 8 ps longer than eight times 8.333 ns. The test now
allows 0.005 cycles for that rounding and prints four decimals. The old switch passes that
seed's case too, at 8.00 cycles, but on other delays, since the new count adds one
randomly delayed reset and so moves every later draw.

On t7a's and t7b's routed netlists every case passed in all nine runs of
``make switch-netlist`` (no delays, ss and ff, each with both clocks and with either held
low). The integration notes now ask the power-up reset to hold for six cycles of the
running clock (three before), and keep the old behaviour as the case of a shorter reset.

The register port's read of u_acc_re1
-------------------------------------

On t7a the read margin of u_acc_re1's port 0 was 0.013 ns short at ff. Its tail already had
the longest rung, eight clkinv_1 (1.20 ns at ss, 0.66 at ff), and the ECO could not lengthen
it. t7b adds a rung of ten (1.50 and 0.83 ns), which only that port takes, and its margin is
+0.066 ns at ff and +0.375 ns at ss. Every other read margin is unchanged, and every one is
met in both rates at ss and ff.

Insertion and skew without tails
--------------------------------

t7c built t7a's layout with no memory tails, to measure what the tails cost. Insertion
fell by 0.24 ns, to 3.915 ns (rate_a), but the skew stayed at 0.835 ns, since the earliest
sink is then a memory: u_acc_re1's port 0 joins the tree at its own pin, 800 um or more
from its read registers, at 3.081 ns, while the feeds' and heads' two stages put the fed
memories up to 3.86 ns. The read margins missed at 7 memories at ss and at 9 at ff, by up
to 0.490 ns. Setup improved to +0.111 ns, because the reads leave on the falling edge.

The flow's hold repair added no delay on the read data in t7c (693 hold buffers in the
functional pass against 694 in t7a), because static timing launches a read from the
falling edge and sees half a cycle of hold margin. So the hazard that the tails cover, read
data changing just after the next rising edge, is not repaired by delay on the data path
unless a script puts it there, and every such cell would cost the half-cycle read at ss
about twice what it gives at ff, as a tail does. t7c was not kept.

What limits insertion and skew
------------------------------

t7b's latest sink at ss is u_acc_pw0's port 1 at 4.154 ns: root 1.046 ns (budget 1.2),
spine and tree 2.094 ns (1.8), and 1.014 ns (0.6) in its feed, head and a tail of six
inverters, which its read margin at ff asks for (+0.095 ns left there). The earliest is a
register behind a clock gate at 3.302 ns, and the memories' read registers stand at 3.424
to 3.606 ns, so most of the 0.852 ns of skew is the memories' offsets, which the tails set.

On route-6's database the first tree level's cell (buf_16 at the middle of the die) took
0.678 ns at ss with a 0.652 ns edge at its input, from a spine inverter that drives 0.548 pF
(1.5 mm of wire and 20 such cells). From the kit's Liberty at ss, an inv_16 in place of
the clkinv_16 spine would make the rising edge at the first level's outputs about 0.28 ns
sooner but the falling edge about 0.18 ns later, and the half-cycle reads, launched on the
falling edge, cannot give that up. This was worked from the Liberty tables and was not
built.

Sign-off on t7b, and two fixes
------------------------------

``make signoff`` started on a clean clone of 77b1c5b, t7b's commit, and was stopped after
its DRC check, since two checks had failed and a new run was needed to meet the time:

.. code::

   FAIL  electrical   25 of 28 items passed
         fail slew/rate_a/ss_100C_1v60: 6 pins over; worst u_weight.u_work_gate.u_cell_leaf324/SCE
              0.7736 ns (at most 0.75), load_slew18569/A 0.7736 ns (at most 0.75)
   FAIL  clocks       18 of 21 items passed
         fail slew/rate_a/tt_025C_1v80: 162.27 ps (at most 150),
              u_clock_switch.u_side_b.reset_age[0]$_DFF_NP0_/CLK_N; 58 of 17419 pins over

(the same in rate_b and shift). Design, size, bench, structure, coverage, antenna, grid,
placement, equiv, crossings (19 of 19), macros, parasitics, slack (72 of 72), corners, LVS,
power, constrained, exceptions, sdc, IR, rtl, routing and DRC passed. Gatesim, mutants and
goals had not run when it was stopped, nor any own check.

The worst slew miss is at a clock gate's SCE pin, on the scan_mode net, where the flow's
own extraction saw no pin over the limit. The ECO's repair now keeps 10% in hand, and on
t7b's routed database it mended 19 pins; ``signoff run --only parasitics,electrical`` then
passed 28 of 28 (run so-t7b-eco). The clock slew is at the switch's flops: each side's
clkbuf_8 now drives five more flops, those of its reset count, and route-6 had already
stood at 146.5 ps. The flops' buffer is now a clkbuf_16. Route-7 is t7b with both fixes,
from commit dcc4dac.
