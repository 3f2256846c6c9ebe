Trials u1 to u18: clk_core insertion and skew on the derated reading
=====================================================================

With the clock tree check reading insertion and skew as the timer does under OCV (late
derate on the whole path, skew less the shared path's pessimism), route-8's own layout
fails it at ss in both rates:

.. code::

   rate_a ss_100C_1v60: clk_core reaches 17126 sinks (0 unclocked)
     derated (late 1.05, early 0.95, common path removed)
       insertion 3.986 ns at u_accumulate.u_acc_re1.u_macro/clk0
       skew      0.811 ns, u_accumulate.u_acc_re1.u_macro/clk0 late 3.986 against
                 u_weight.bin_floor[6]/CLK early 3.061, parting after u_core_clock_mux.u_cell
                 shared path 1.149 ns late, 1.034 early; branches 2.703 and 2.134 ns as drawn
     MISS: derated insertion within 4.0 ns and skew within 0.6 ns, every sink clocked
   rate_b ss_100C_1v60: ... insertion 4.005 ns ... skew 0.811 ns ... MISS

The latest and the earliest sink part at the scan mux, since each of the two spine inverters
beside it feeds half of the die, so 5% of 2.70 and 2.13 ns of unshared branches adds 0.24 ns
to the raw 0.58 ns. Each trial below ran in a folder of its own at six threads, from the
floorplan or the clock tree stage on, and was judged by ``make check-clocks`` on its ECO
database. None was recorded by the sign-off command.

=============================================================== ====== ========= ========= ====== ====== =========
Trial and change against the one before                         Setup  Insertion Insertion Skew   Skew   Read
                                                                (ss)   rate_a    rate_b    raw    derated margins
=============================================================== ====== ========= ========= ====== ====== =========
route-8 (ba4dfa3), as signed off                                +0.083 3.986     4.005     0.584  0.811  met
u1: each accumulator bank's port 0 read registers held in a     no change: the regions were dropped, see below
region below the bank
u2: u1 with the regions kept through the scan flops'            global routing stopped (GRT-0232)
replacement, read registers 0.3 ns ahead to 0.2, early leaves
lifted to the derated floor
u3: u2 with the spine and upper levels at twice the spacing     global routing stopped (GRT-0232)
u4: u3 without the register side's region, a tree of three      stopped at the ECO; latest register 3.95 ns
splits with one spine inverter                                  before the balance, against 3.72
u6: u4 with inverters at the three lower levels                 stopped; the balance ran away (4.46 ns)
u7: u3 without the register side's region, the old tree         -0.10  4.237     4.266     0.752  1.012  met
u8: u7's routed database, the balance's delays set again at the -1.26  4.408     4.437     0.927  1.165  met
ECO, leaves lifted toward a fixed top of 3.92 ns
u9: u8 with the read data's own delay counted in the read       -0.91  4.180     4.209     0.547  0.812  met
margin, read registers level with the rest, delay cells on
read data that arrives within 0.04 ns
u10: u9 with each register's load-enable mux in its region      -0.53  4.048     4.063     0.424  0.660  met
u11: u10 without the wider spacing                              -0.54  4.060     4.076     0.426  0.676  met
u12: u10 with regions as wide as the banks, delay cells on read -8.08  4.127     4.144     0.493  0.739  met
data that arrives within 0.1 ns
u13: u12 without setting the balance's delays again             -7.38  not checked (stopped with u12's fault)
u14: u12 with the south bank's registers above it               -0.48  4.092     4.106     0.464  0.725  met
u15: u14's routed database, delays from the kit's intrinsic     -0.30  4.089     4.104     0.719  0.955  met
delay and slope, setup slack kept on lifted registers' paths
u16: u15 with delay cells changed only where their sinks leave  -0.06  4.033     4.047     0.478  0.733  met
the window, 0.03 ns kept under the top
u17: u16 without setting the balance's delays again             stopped before its clock check
u18: u16 with neither the balance's delays set again nor lifts  -0.33  4.079     4.093     0.530  0.786  met
u19: u16 with setup repaired after the ECO's shift delays       -0.06  (its clock check was not waited for)
u20: u19 with a delay cell over registers short of setup        -0.06  stopped after its first ECO round
counted as outside the window
=============================================================== ====== ========= ========= ====== ====== =========

Setup is the flow's own worst slack after the ECO in rate_a at ss (ns). Insertion and skew are
the clock tree check's at ss; insertion is derated. "Met" means every read margin at ss and
ff on the derated reading. u5 (u4 with the old tree) was stopped in its ECO, whose lift tried
each delay cell on the timer at two seconds a try.

The regions that the scan step dropped
--------------------------------------

The floorplan put each bank's port 0 read registers into a region of their own, but the
placer listed only the clock switch's region. The scan step replaces every flop by its scan
twin, a new instance under the same name, and the twin belonged to no region, so every
region that held scanned flops was void, the register side's region of ``mpt_regs`` among
them since it was written. From u2 on the twin takes its flop's region or group. The
register side's region then held its logic in the southwest corner, and global routing
stopped there (GRT-0232, 487 nets across an edge with 384 tracks). That region is gone, so
the register side is placed as before.

Three splits and one spine
--------------------------

A tree that splits the core three times leaves about a dozen cells at the middle, which one
spine inverter drives, so every pair of sinks shares the spine (1.47 ns against the scan
mux's 1.01 ns in u4), and the spine and the first level were 0.2 ns faster. But the extra
level and the long wires from the second level's cells to the leaf drivers put the latest
register at 3.95 ns before the balance, 0.22 ns later than with two splits. With inverters
at the lower levels (u6), the balance's delay cells, which its table times against light
loads, drove the inverters' large inputs far slower, and each round overshot. The two
splits stay.

The memories chased their registers
-----------------------------------

u7 and u8 lifted every leaf below the floor that the derated skew allows. Most lifts moved
read registers, and each memory, whose clock must trail its latest read register, followed
with a longer tail, so insertion rose by 0.25 to 0.4 ns and the skew with it. A memory's
offset costs about 2.7 times as much at ss as it gives at ff, and the read registers of one
port spread over up to 0.3 ns, so a read port took up to 0.5 ns of the window.

Counting the read data's own delay
----------------------------------

The read margin took the read data as changing at the register's input the moment the
memory's clock rises. It changes there only after the data path's own delay, which at ff
is 0.06 to 0.4 ns for most read registers (a probe on u7's ECO database), more than the
hold time and uncertainty ask. From u9 the margin counts that delay, early-derated, as a
hold check does, with the memory still taken to change its output at the edge itself. Most
memories then need no tail and stand level with their registers, the read registers are
balanced as every other register, and read data that arrives too soon gets a delay cell in
front of its register where the read's setup allows. The bottom of the window rose from
3.21 to 3.43 ns.

u9 left the south bank's read path 0.91 ns short of the half cycle: its load-enable muxes,
outside the region, sat away from the bank, and the data ran there and back through twelve
buffers. u10 puts each mux in its register's region. The latest sink in u10 is the
register port's read of u_acc_im0, whose registers' data arrives within 0.06 ns and so kept
a tail of two inverters, and the read paths of the south bank were still 0.53 ns short,
since the region below it, 40 um deep and as wide as its data pins, was crowded.

The wider spacing (u10 against u11) took 0.016 ns off the derated skew and 0.012 ns off
insertion, and stays.

The south bank's channel
------------------------

With the regions as wide as the banks (u12), the south bank's read data still ran through
up to 40 repair buffers, 8.1 ns past the half cycle: that bank's channel is the 40 um strip
along the core's edge, where its 32 data wires and their registers could not all be
routed. From u14 the south bank's registers stand in the channel above it, within 60 um of
the bank but across it from its data pins, and the read paths met again.

Setting the balance's delays again
----------------------------------

The ECO's second look at the balance's delay cells moved whole leaf drivers at a time. With
a fixed table of delays (u12, u14) it underrated the slower delay cells on a leaf driver's
input by up to 0.15 ns: in u14 a clkbuf_2 swapped for a clkdlybuf4s15_1 raised its leaf
driver's registers by 0.33 ns where 0.16 was meant, and one of them became the latest sink
at 3.897 ns raw. With each delay taken from the kit's intrinsic delay and slope on the load
that the cell's own delay implies (u15), the step took out 71 delay cells whose sinks
straddled the top, and the lifts, now held back where the registers' launched paths had
less setup slack than the lift plus 0.1 ns, could not raise those leaves again, so the
earliest sink fell to 3.18 ns. u16 changes a cell only where its sinks leave the window
and keeps moves up under the top, but the latest sink was again a register that a swapped
delay had raised (3.841 ns raw).

The memories that keep a tail
-----------------------------

In every trial from u9 on, a few memories kept tails of two to six inverters, u_bin's read
port above all, and set the latest sink or came within 0.05 ns of it. Their read data
reaches some registers within 0.04 to 0.06 ns at ff even with a delay cell in front, so
their margin still asks for an offset.

What was released
-----------------

u19 and u20 left one output path short: the stream's register behind ``err_data[10]`` was
clocked at 3.807 ns raw after the ECO, against 3.617 ns on the routed database before it,
and missed its pin by 0.06 ns in the flow's own timing. In u18, which moved no clock cell at
the ECO, the only setup misses were the stream's head registers, behind the ECO's own hold
delays for shift, which the flow then repaired too little. The released flow is u18's with
setup repaired once more after those delays: the ECO sizes tails and adds read data delays,
and leaves the tree as the clock tree stage built it. The best derated skew of these trials
was u10's (0.660 ns, with insertion 4.048 and 4.063 ns), on a database whose south bank's
read paths missed setup by 0.53 ns, and the best of those that kept their read paths was
u16's (0.733 ns, insertion 4.033 and 4.047 ns). No trial met either target on the derated
reading, and route-9 (runs/route-9.rst) gives the released layout's figures.
