Sembabule-MPT design plan
=========================

Sembabule-MPT is the pseudo-monopulse tracker of a teleport tracking receiver. It takes
complex sum and difference samples from the RF front end, splits both into N = 256 bins
with a 4-tap polyphase filter bank and an N-point FFT, and accumulates per bin the
cross-spectrum S conj(D) and the sum power \|S\|^2 over a dwell. In the last frame of each
dwell every bin's final sums are weighted by its SNR as they are written, and two divides
reduce them to one 16-bit error and one 16-bit SNR, which leave on a valid/ready stream.
The feed switch alternates the difference channel between azimuth and elevation dwells
under our ``dif_sel`` output.

The block is one hardened level, ``mpt_top``, on sky130hd with a 120 MHz core clock and
14 macros of ``sky130_sram_1kbyte_1rw1r_32x256_8``. What the ports and registers do is in
interface.rst. This document is the specification of how the block does it, with its
floorplan, clocking and budgets.

Data flow
---------

Samples move west to east through one pipeline that advances on every clk_core cycle
while the tracker runs. There are no stalls: a missing sample enters as zero and is
marked, and the latency of every unit is a fixed number of cycles.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Function
     - Macros
   * - mpt_clock_switch
     - glitch-free switch between clk_a and clk_b
     -
   * - mpt_capture
     - input registers, invalid-sample mark
     -
   * - mpt_sequencer
     - sample, frame and dwell counters, ``dif_sel``, frame tags, abort and repeat, rate-change protocol
     -
   * - mpt_channelizer
     - 4-tap polyphase filter, both channels
     - tap0-2, coef0-1
   * - mpt_fft (two)
     - radix-2^2 single-delay-feedback FFT
     - one buffer each
   * - mpt_xspec
     - S conj(D), sum power, scaling
     -
   * - mpt_accumulate
     - read-modify-write of three fields, ping-pong sets, overflow hold
     - acc_re0/1, acc_im0/1, acc_pw0/1
   * - mpt_weight
     - SNR test, weighted sums, the two divides
     - bin
   * - mpt_err_stream
     - two-word FIFO, valid/ready, pair drop
     -
   * - mpt_regs
     - register port, configuration, core access handshake
     -

Memories, clock gates, clock muxes and synchronizers sit behind the wrappers ``mpt_sram``,
``mpt_clock_gate``, ``mpt_clock_mux2``, ``mpt_sync`` and ``mpt_reset_sync``.

The FFT output is in bit-reversed bin order. The accumulator and the bin table are
addressed by bin, so no reorder buffer is needed.

Arithmetic
----------

The reference model (``model/mpt_model.py``) implements exactly these rules, and the RTL
matches it bit for bit. A sample is {sum I, sum Q, dif I, dif Q}, 8-bit signed each.
sat16 and sat32 clamp to the signed range, ``>>>`` is an arithmetic (floor) shift.

Channelizer
~~~~~~~~~~~

For frame m and position n, with coefficients h0 to h3 from coef0 and coef1 at address n,
each of the four real components c gives

::

   v.c = sat16((h0[n] x_m[n].c + h1[n] x_m-1[n].c + h2[n] x_m-2[n].c + h3[n] x_m-3[n].c + 64) >>> 7)

The sum channel is (v.sum_i, v.sum_q) and the difference channel (v.dif_i, v.dif_q), as
(re, im). The tap macros hold the three earlier frames: tap0 at address n holds
x_m-1[n], tap1 x_m-2[n] and tap2 x_m-3[n]. Each is read on port 1 and rewritten on port 0
two cycles later with the frame one step newer.

FFT
~~~

The transform is the decimation-in-frequency radix-2^2 algorithm, written here in
block form. The pipeline gives identical numbers.

::

   L = N
   while L >= 4:
       for each block of L, j < L/2:       y[j] = rnd(x[j] + x[j+L/2]),  y[j+L/2] = rnd(x[j] - x[j+L/2])
       for each half h of each block,
           j < L/4:                        a = y[j], c = y[j+L/4], c = -j c when h = 1
                                           z[j] = rnd(a + c),  z[j+L/4] = rnd(a - c)
       if L > 4, for each position i:      q = i / (L/4), r = i mod (L/4), m = r * [0,2,1,3][q]
                                           z[i] = cmul(z[i], W_L(m))
       x = z, L = L / 4
   output position k carries bin bitrev(k)

   rnd(s)      = min((s + 1) >>> 1, 32767), on re and im, from the exact 17-bit sum
   W_L(m)      = (round(32767 cos(2 pi m / L)), round(-32767 sin(2 pi m / L))), halves away from zero
   cmul(z, w)  = (sat16((z.re w.re - z.im w.im + 2^14) >>> 15), sat16((z.re w.im + z.im w.re + 2^14) >>> 15))

Every radix-2 stage halves the values, so the output is close to fft(x) / N. The only
sum that would round out of range is 32767 - (-32768), and rnd clamps it. Every position
passes through the twiddle multiplier, m = 0 included, so the gain of a pair of stages
is 32767/32768 and not 1.

Cross-spectrum and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   re = (S.re D.re + S.im D.im) >>> (SCALE + 1)
   im = (S.im D.re - S.re D.im) >>> (SCALE + 1)
   pw = (S.re^2 + S.im^2) >> (SCALE + 1)

The first accumulated frame of a dwell writes (re, im, pw) without reading. A later frame
adds with sat32 on RE and IM. When PW + pw exceeds 2^32 - 1 the bin is held: its three
fields keep their values until the dwell ends, and HOLD_BINS counts it.

Weighting and divides
~~~~~~~~~~~~~~~~~~~~~

In the dwell's last frame each bin's final (RE, IM, PW) comes straight from the
accumulate adder, and the bin table is read at that bin. The pass test and the sums are
those of interface.rst. The sums are 56 bits wide (A, B, C), 40 bits (P) and 24 bits (F),
which holds N = 256 bins of full-scale values without overflow. The numerator
PHASE_COS A + PHASE_SIN B is 73 bits. Both divides are serial, one quotient bit per cycle,
and saturate before they start when the quotient cannot fit.

Frames, dwells and tags
-----------------------

The sequencer counts samples at the capture register. A frame is N samples, and a dwell
is GUARD_FRAMES guard frames and DWELL_FRAMES accumulated frames. At the end of each frame
the sequencer records a tag for it: whether it is accumulated (and good), whether it is
the dwell's first or last accumulated frame, the bank set, the axis, the word's sequence
number and the dwell's configuration, which was latched at the dwell's start. The FFT
holds a frame for about N cycles, so the tag is made current when the FFT puts out the
frame's first bin, and from there its bits travel with the data.

A bad frame restarts its dwell at the next frame on the same axis and bank set. The
repeated dwell's first accumulated frame overwrites the set without reading it, so no clear
pass is needed. The idle set, which the register port reads, is the set of the last
completed dwell, and every dwell accumulates into the other set. A repeated dwell, or the
first dwell after a stop and start, therefore never touches what software reads.

When EN falls the sequencer clears the current and recorded tags, empties the stream and
its pending drop, and only then gates the datapath clocks. Frames left in the pipeline
are therefore never accumulated, and no word from before the stop can leave after the next
start.

Latency budget
~~~~~~~~~~~~~~

The word must complete its handshake within 400 cycles of its dwell's end at the ports.
The figures below are design values in clk_core cycles at N = 256. The testbench's
workload run measures the real figure.

=============================================== ========
Step                                            Cycles
=============================================== ========
last sample at the pins to capture register     1
channelizer (reads, multiplies, adder tree)     9
FFT, last input to the last bin out             about 270
cross-spectrum                                  5
accumulate read, add and final view             3
weighting pipeline after the last bin           6
numerator and two serial divides                about 40
stream register and handshake                   2
total                                           about 336
=============================================== ========

This leaves about 60 cycles of margin.

Memories
--------

All 14 macros are 1RW+1R, 256 x 32, 479.78 x 397.5 um (0.1907 mm2 each, 2.670 mm2 in all),
on clk_core. Read data appears after the falling edge of the clock and is valid only until
just after the next rising edge, so every read is registered on that edge.

=================== ================================= =================== ====================
Instances           Contents                          Port 1 (read)       Port 0 (read/write)
=================== ================================= =================== ====================
tap0, tap1, tap2    sample history N, 2N, 3N back     every cycle         shifted write, 2
                                                                          cycles later
coef0, coef1        h0/h1 and h2/h3 at position n     every cycle         register port
fft buffers (2)     first-stage delay of N/2 words    delay-line read     delay-line write
acc_re/im/pw 0 and  live set: accumulation            live read           live write; idle set
1                                                                         to the register port
bin                 {weight, floor} per bin           in last frames      register port
=================== ================================= =================== ====================

No macro is read on port 1 and written on port 0 at the same address in one cycle. A
register write to coef or bin waits one cycle when its address equals that cycle's port-1
read address. A register-port read of an accumulator bank lands first in a 32-bit register
of its own for that bank and reaches the shared read register a cycle later, because the
macro's read data is lost at its next rising edge and one register could not sit near all
six banks. Those registers and the muxes in front of them are held in a placement region
beside their bank (see Clock tree). Only a typical Liberty view of the macro exists, so
every figure that rests on the macros' timing or power is an estimate, derated by 10% in
timing.

The macros must keep their contents over a core reset. The clock switch therefore stops
clk_core low before the core's reset asserts, so the macros see neither a short clock
pulse nor a pin change near a clock edge.

Clocks, resets and modes
------------------------

========== ================== =========== ================================================
Clock      Source             Period      Clocks
========== ================== =========== ================================================
clk_a      pin                8.333 ns    clk_core in rate A, side A of the switch
clk_b      pin                10.0 ns     clk_core in rate B, side B of the switch
clk_core   switch, scan mux   as selected all datapath logic and all 14 macros
clk_reg    pin, scan mux      20.0 ns     the register side of mpt_regs
clk_scan   pin                50.0 ns     every scanned flop in shift
========== ================== =========== ================================================

clk_a, clk_b and clk_reg are asynchronous to each other. Every crossing goes through a
two-flop synchronizer or is held data qualified by one.

Clock switch
~~~~~~~~~~~~

Each side of ``mpt_clock_switch`` has its own synchronizers and a latch-based clock gate,
and the two gated clocks are combined. A side's gate enable changes only while its clock is
low, so the output can carry no runt pulse. A handover starts when the outgoing side sees
the new RATE_SEL and the core's permit. The outgoing side stops its clock low within four
of its cycles, and the incoming side starts within four of its own after it sees the
outgoing one stopped. The target is locked from the start of a handover until the incoming
side runs, so a reversal waits for the next handover. A scan mux after the switch takes
clk_scan when ``scan_mode`` is high, and another does the same for clk_reg.

Each side also watches the other clock through a beat flop that toggles on every edge of
that clock. A side that sees no beat for eight of its own edges counts the other clock as
stopped. It then holds the other side's gate enable cleared, which is safe because that
clock stopped low and its gate's latch is open, and it takes clk_core over without the
token when RATE_SEL selects it. So clk_core starts on either sample clock alone, and a
handover away from a clock that stopped completes within 16 incoming cycles. The pin
``rst_core_n`` resets every flop that the other side reads, so a side whose clock never ran
is never read as unknown. The interface specification gives the bounds in its section
Clock start and stop.

The core drives the permit. When RATE_SEL (synchronized into clk_core) differs from the
running rate, the core marks the current frame bad, closes the stream (``err_valid`` low,
``err_ready`` ignored) and then raises permit. When the new clock runs and matches
RATE_SEL it lowers permit and reopens the stream eight cycles later.

Resets
~~~~~~

``rst_core_n`` low makes each running side of the switch stop its clock on its own falling
edge, and only when both have stopped does the switch assert the core's reset, which is
then released through a synchronizer on clk_core. ``rst_reg_n`` is released through a
synchronizer on clk_reg. In scan_mode both synchronizers are bypassed by their pins.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

Configuration registers live in the register domain and are kept over a core reset. They
reach the core by a four-phase handshake that carries a held copy, and the core keeps its
own copy and a valid flag. After a core reset the flag is clear, the register side sees
that and sends the copy again, and the core runs only once the copy is valid. EN and
RATE_SEL cross as single bits through synchronizers, so they act at once.

Accesses to core registers and memories cross by a second four-phase level handshake with
held address, data and read data. A reset of the register side is passed to the core as a
level. The core drops any access in progress (a write may already be done) and its
acknowledge, answers with a level of its own, and the register side starts no new core
access until that answer has risen and fallen again. A stale acknowledge can therefore never complete a new access.

Modes
~~~~~

============ ========== ======== =========================================================
Mode         scan_mode  scan_en  Clocks timed
============ ========== ======== =========================================================
rate_a       0          0        clk_a (switch held on A), clk_b, clk_reg
rate_b       0          0        clk_b (switch held on B), clk_a, clk_reg
shift        1          1        clk_scan, and clk_a and clk_b for the switch's own flops
============ ========== ======== =========================================================

Ports and pins
--------------

There are 188 signal pins. Clocks, samples and ``dif_sel`` (39 pins) are on the west edge
below the keep-out, the error stream (34 pins) on the east edge, and the register port,
resets and scan (115 pins) on the south edge. Pins are on met2 and met3.

clk_a, clk_b and clk_scan face the channel of memory column 1 nearest the middle of the
west edge, where the clk_core tree starts. The register port sits at the southwest corner:
clk_reg at the foot of the west edge and the port's 79 pins at the west end of the south
edge. The register side of ``mpt_regs`` is placed freely. Up to route-8 the flow named a
placement region for it, which the scan flops' replacement silently dropped, and held to
it (trial u2), it crowded the corner past what global routing could carry. The port's
inputs have no minimum input delay, so each needs hold delay as long as clk_reg's insertion
at ff, and a short clk_reg tree keeps that small.

In shift every input is timed from 0 ns after clk_scan at its pin, 0.5 ns earlier than the
sample inputs and ``err_ready`` in the rate modes, so their paths need more hold delay at ff
in shift than the rate modes' repair gives them. The ECO stage adds it path by path. Each
short path gets a delay cell in front of the pin nearest its endpoint whose rate_a setup
slack at ss has room for the cell. At the stream's head registers that is usually the
select pin behind the data pin, which had 1.37 ns of room where the data pin had 0.17 ns
(route-5). The cell drives that one pin, so it never carries a port's whole fan-out.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The estimate before synthesis is about 1.0 mm2 of standard cells. At the starting
utilization of 55%, with the macros counted,

::

   core area = (1.0 + 2.670) / 0.55 = 6.67 mm2
   width     = sqrt(6.67 * 1.5) = 3.163 mm,  height = 6.67 / 3.163 = 2.109 mm

and with a 10 um margin on each side for the pins the die is about 3183 x 2129 um
(6.78 mm2, within the 7 mm2 outline).

At RTL freeze the synthesis measured 778,407 um2 of standard cells and 2,669,976 um2 of
memories. The outline is derived from those figures once and is then fixed, so a later
netlist change cannot move it.

::

   core area = (778,407 + 2,669,976) / 0.55 = 6,269,787 um2
   width     = sqrt(6,269,787 * 1.5) = 3066.7 um  ->  6667 sites of 0.46 um = 3066.82 um
   height    = 6,269,787 / 3066.82   = 2044.4 um  ->  752 rows of 2.72 um   = 2045.44 um
   die       = (3066.82 + 2 * 10.12) x (2045.44 + 10.00 + 10.88) = 3087.06 x 2066.32 um

The die is 6.379 mm2 with an aspect ratio of 1.494. The margins of 10.12 um at the sides,
10.88 um at the south and 10.00 um at the north keep the core on the site and row grid
and leave room for the pins. The floorplan script takes the site and row counts as fixed
figures.

Keep-out
~~~~~~~~

The sample-clock PLL sits at the northwest corner. We keep 20% of the die width by 25% of
its height free (617.4 x 516.6 um) with placement and routing blockages on every layer,
the grid included.

Macro columns
~~~~~~~~~~~~~

The macros stand in four columns in the order of the data flow, unrotated (R0 or a mirror,
because their supply rings run on met4 in one direction and met3 in the other, and only
these orientations let the met5 straps cross them). Port 0's data pins are on a macro's
south edge and port 1's on its north edge, so at least 80 um separate the macros in a
column for those buses. The x ranges below are first estimates for the core.

============ =============================================================================
x (um)       Contents
============ =============================================================================
0-150        capture, sequencer, clock switch and scan muxes (below the keep-out)
150-630      column M1: tap0, tap1, tap2 (3 x 397.5 + 2 x 80 = 1353 um, below the keep-out)
630-860      channelizer multipliers and adder trees
860-1340     column M2: fft_sum buffer, coef0, coef1, fft_dif buffer (1830 um)
1340-1890    FFT sum (north half), FFT dif (south half), cross-spectrum, mpt_regs (south)
1890-2370    column M3: acc_re0, acc_im0, acc_pw0
2370-2500    accumulate adders and bank muxes
2500-2980    column M4: acc_re1, acc_im1, acc_pw1, bin
2980-3163    weighting, dividers, error stream (east pins)
============ =============================================================================

Logic regions, the channels between macros included, come to about 3.3 mm2 for about
1.0 mm2 of cells.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is met1 rails, met4 vertical straps and met5 horizontal straps, which also cross
the macros' met4 rings, and the block is fed over its met5 pins. Signals use met1 to met4.

The estimate is 140 mW for the macros (10 mW each, the specification's figure for the IR
check) and about 100 mW for the logic at 120 MHz, so about 240 mW or 133 mA at 1.8 V.
The static drop must stay within 3% of the supply (54 mV) on each rail. If the block is
later placed in a hierarchy, this 3% is shared with the levels above it, since their
drops add.

Clock tree
----------

Timing is at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff. Insertion is counted from
the clk_a or clk_b pin to each sink, macros included, and must stay within 4.0 ns with skew
within 0.6 ns in both rates. The farthest sink is about 4.4 mm of wire from the pins, and a
stock tree behind a stock mux, scan mux and leaf gates comes to about 5.1 ns. So the root
path is designed, and one clk_core tree serves both rates.

======================================================= ========
Part of the path at ss                                  Budget
======================================================= ========
pin buffer, switch and scan mux                         1.2 ns
spine from the switch along the die, clkbuf_16 on met4  1.8 ns
about every 1.5 mm, and branches
clock gates at branch points, and leaf buffers          0.6 ns
total                                                   3.6 ns
======================================================= ========

As built, the root is the clock switch's two latch gates, a NAND of their inverted outputs
(an OR's falling edge is twice as slow as its rising one) and the scan mux, a mux2_8, all
fixed beside the clock pins. Two clkinv_16 cells there drive the spine to the middle of
the die. From there an H-tree of three levels (buf_16, clkinv_16 or clkinv_8, buf_16) splits the core
into quadrants twice. Each node holds as many cells as its children need, each cell driving
at most four of the next, and the last level's cells stand among groups of at most twelve
sinks within 150 um. Each trunk from the middle to a quadrant's middle ends on up to four
second-level inverters; one whose own net is light (at most 0.12 pF on the placed
estimate) is a clkinv_8, whose input is half a clkinv_16's, so that the trunks' ends stay
within the 0.75 ns slew limit at ss. In route-9 the last level holds 434 leaf drivers, 33
of them for the memories' read groups (17 groups for the 23 read ports). Those sinks are copies of
the units' clock gates, one for each group of ten registers within 50 um, leaf buffers for
free registers, and the heads of memories that are only written. A balance step then puts
delay cells in front of the leaf drivers and last cells that are clocked more than 0.15 ns
ahead of the latest. What a delay cell adds depends on what it drives (a clkbuf_2 adds
0.25 ns in front of a leaf driver and 0.175 ns in front of a gate copy), so each one, once
placed, is tried as each of nine buffers and delay cells from a buf_8 (about 0.15 ns) to a
clkdlybuf4s50_1, and keeps the one that brings its sinks nearest the latest without
passing it.

A macro's read data is valid only until just after the rising edge that follows the read,
and static timing launches it from the falling edge, so its hold check shows about half a
cycle of margin and misses the real hazard. We treat that edge as a second launch with no
delay in the macro: the data it starts must not reach the read register before the
register's clock, its hold time and the hold uncertainty. So the memory's early clock plus
the early delay of the read data from the macro's pin to the register must come no sooner
than the register's late clock by the register's hold time and 0.05 ns, with the shared
clock path's pessimism removed. At ff that data delay is 0.06 to 0.4 ns for most read
registers (trial u7), which is more than the hold time and the uncertainty need, so most
memories can be clocked level with their read registers. A clock offset instead would cost
about 2.7 times as much at ss as it gives at ff, for each clock buffer and inverter we
looked up in the kit's Liberty.

* Each memory's head, a clkbuf_16, stands at the centre of its read registers and drives
  the wire to the memory's pin. The head and the gate copies and leaf buffers of those
  registers hang on leaf drivers of their own, so the memory shares every level of the tree
  with them. Ports whose registers share gate copies form one group. Every read port is fed
  so, since every read register now stands within 1.1 mm of its memory.
* The register port's read registers of each accumulator bank, with the muxes in front of
  their data pins, are held in a placement region the width of the bank in the channel
  below it, which its port 0 data pins face. The south bank's channel is the 40 um strip
  along the core's edge, where the read data took long detours, so its registers stand in
  the channel above it. The scan flops that replace those registers keep their region. The
  floorplan check holds every one of them within 100 um of its bank.
* A read register whose data reaches it with less than 0.1 ns at ff gets a clkbuf_1 in
  front of its data pin, where the read's setup slack at ss leaves 0.4 ns, at the clock
  tree stage and again at the ECO. A memory that still falls short gets a tail of inverter
  pairs behind its head.
* The balance lines the read registers up with every other register. A read leaf is timed
  by its memories' clock pins as well as by its registers, so that it is never lifted until
  a memory, which trails its read registers by its head, passes the latest register.
* Registers that launch the block's outputs are balanced to 0.2 ns ahead of the latest,
  since an output budget counts the launching register's whole insertion. Once repair has
  set their data paths, a leaf or gate copy above them takes a fitted delay cell where
  every path from its registers keeps 0.1 ns of setup slack at ss on the placed estimate.
  In route-12 that lifted the gate of the dif_sel registers and one gate copy of the
  stream's head registers. The other head registers keep their lead and set the early end
  of the window.
* The ECO sizes each tail, shorter or longer, to the shortest one that meets both corners
  with 0.02 ns in hand, on the routed wires, and leaves the tree as the clock tree stage
  built it. Moving the balance's delay cells and lifting early leaves there toward a window
  between 3.92 ns late and the floor that 0.53 ns of derated skew allows (3.63 ns late)
  raised sinks past that top and left output and read paths short of setup
  (runs/trials-9.rst), and so did fitting the delay cells again there (trial a6,
  runs/route-12.rst). Setup, slew and hold are repaired after the tails, in the same ECO
  round, and the sign-off times hold in every mode.
* Clock nets keep the default routing rule. At twice the spacing on met3 and met4, the
  router took nets near the middle of the die, where the 40 trunks leave together, down
  to met1, and their ends missed the slew limit (route-9).

Insertion and skew are read as the timer reads clock latency and skew under OCV, since
the specification gives every target at ss with OCV:

* Insertion at a sink is its clock arrival from the clk_a or clk_b pin with the late
  derate (1.05 on every cell and wire), memories included.
* Skew is taken over every pair of clk_core sinks. It is the late arrival at one less the
  early arrival (0.95) at the other, less the pessimism of the path the two share, which is
  the late less the early arrival at the output of the last cell they share.

Both are judged at ss in rate_a and rate_b. Our own script (``make check-clocks``) prints
them beside the raw figures and the segments of the latest and the earliest sink, and
checks every read margin at ss and ff on the same derated reading.

Because the derate covers the whole path, raw insertion must stay within 4.0 / 1.05 =
3.81 ns at the latest sink, and within 3.76 ns to keep 0.05 ns in hand. For two sinks a
and b that part after a shared arrival c, the derated skew is

   (a - b) + 0.05 (a - c) + 0.05 (b - c)

with raw arrivals. Every pair counts, so c is the point where the tree fans out over the
whole die. In route-8 that is the scan mux's output (1.09 ns in rate A), because the two
spine inverters beside it each feed half of the die. With the latest sink at 3.796 ns and
the earliest at 3.213, the branches add 0.24 ns to the raw 0.58 ns, so route-8 misses with
0.81 ns (the check's figure, over its actual worst pair). With a shared path to 1.09 ns and
the latest sink at 3.71 ns, the derated skew stays within 0.55 ns (0.05 in hand) only if
the earliest sink is no sooner than 3.41 ns, a raw window of 0.30 ns:

============================================ ========== ========== ========== ========== ========== ==========
Figure (ss, rate A, raw arrivals)            route-8    route-9    route-10   route-11   route-12   Budget
============================================ ========== ========== ========== ========== ========== ==========
shared path to the fan-out (c)               1.09 ns    1.08 ns    1.08 ns    1.09 ns    1.09 ns    1.09 ns
latest sink (a), memories included           3.80 ns    3.89 ns    3.76 ns    3.75 ns    3.77 ns    3.71 ns
earliest sink (b)                            3.21 ns    3.36 ns    3.32 ns    3.26 ns    3.40 ns    3.41 ns
raw window (a - b)                           0.58 ns    0.53 ns    0.44 ns    0.49 ns    0.37 ns    0.30 ns
derated insertion, rate B                    4.01 ns    4.10 ns    3.96 ns    3.95 ns    3.96 ns    3.95 ns
derated skew                                 0.81 ns    0.79 ns    0.69 ns    0.73 ns    0.62 ns    0.55 ns
============================================ ========== ========== ========== ========== ========== ==========

Each nanosecond of tree below c costs 0.1 ns of derated skew, and a memory's offset costs
about 2.7 times as much at ss as it gives at ff, so the window has to hold the memories'
offsets behind their read registers and little else.

Timing budgets at the ports
---------------------------

With pin timing, an output register at the east edge needs its late clock plus clock-to-Q
plus the output buffer within 8.333 - 2.9 - 0.25 = 5.18 ns in rate_a. With its clock at the
top of the window, 3.92 ns late, that is 3.92 + 1.05 x (0.75 + 0.37) = 5.10 ns, so the
output registers must not be clocked late in the window. In trial u19 one that a moved
delay cell had raised to 3.81 ns raw missed its pin by 0.06 ns.
In rate_b the budget is 10.0 - 3.5 - 0.30 = 6.2 ns. The registers behind
the stream's and ``dif_sel``'s outputs are moved beside their pins after placement, since
placement once left ``err_valid``'s register 1.2 mm from its pin.

On the input side the 0.5 ns minimum input delay against about 2.0 ns of insertion at ff
needs 0.5 + 0.95 d >= 1.05 x 2.0 + 0.05 plus the hold time, so about 1.8 ns of delay d on
each sample input, which the 3.75 ns setup budget absorbs:
8.333 - 3.75 - 0.25 = 4.33 ns remain for the input path plus the capture register's setup
minus its clock insertion.

Scan and clock gating
---------------------

Every functional flop of the clk_core and clk_reg domains is a scan flop on one of 16
chains, stitched by placement. Chains do not cross between the clk_core and clk_reg trees,
and none ends on a synchronizer's first stage. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` behind ``mpt_clock_gate`` with ``scan_en`` on the test enable.
They gate each datapath unit while the tracker is stopped, and the weighting logic outside
last frames and divides. About 20,000 flops give chains of about 1,300 flops, or 65 us a
load at 20 MHz.
