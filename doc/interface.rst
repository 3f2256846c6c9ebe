Sembabule-MPT interface
=======================

This document specifies what is seen at the ports and registers of ``mpt_top``. It is
complete enough to write a testbench from, and the reference model in ``model/`` follows
it bit for bit. The internal structure is in the plan (plan.rst).

Ports
-----

All inputs are sampled and all outputs are driven on rising edges. "Active sample clock"
means clk_a while the block runs at rate A and clk_b at rate B.

========================== ===== ===== ===================================================
Port                       Dir   Width Timed against
========================== ===== ===== ===================================================
clk_a                      in    1     120 MHz sample clock, rate A
clk_b                      in    1     100 MHz sample clock, rate B, asynchronous to clk_a
clk_reg                    in    1     50 MHz register clock, asynchronous to both
clk_scan                   in    1     20 MHz scan shift clock
rst_core_n                 in    1     asynchronous, active low
rst_reg_n                  in    1     asynchronous, active low
smp_sum_i, smp_sum_q       in    8     active sample clock (signed)
smp_dif_i, smp_dif_q       in    8     active sample clock (signed)
smp_valid                  in    1     active sample clock
dif_sel                    out   2     active sample clock
err_data                   out   32    active sample clock
err_valid                  out   1     active sample clock
err_ready                  in    1     active sample clock
reg_req, reg_we            in    1     clk_reg
reg_addr                   in    12    clk_reg (word address)
reg_wdata                  in    32    clk_reg
reg_rdata                  out   32    clk_reg
reg_ack                    out   1     clk_reg
scan_mode, scan_en         in    1     static in each mode
scan_in                    in    16    clk_scan
scan_out                   out   16    clk_scan, 0 while scan_mode is low
========================== ===== ===== ===================================================

Samples
-------

One complex sample per channel enters on every rising edge of the active sample clock.
A cycle with ``smp_valid`` low enters a zero sample and marks it invalid. The sample
counter starts at the first rising edge after the tracker starts, and every N samples
(N = 256) make a frame.

Dwells and the difference select
--------------------------------

A dwell is GUARD_FRAMES frames that are not accumulated, followed by DWELL_FRAMES frames
that are. Dwells alternate between azimuth and elevation, starting with azimuth each time
the tracker starts.

=========== ===============================================================
dif_sel     Meaning
=========== ===============================================================
00          tracker stopped (EN low, core in reset, or starting)
01          azimuth dwell
10          elevation dwell
11          never driven
=========== ===============================================================

``dif_sel`` changes on the rising edge that takes in the first sample of a dwell. That
edge is the end of the previous dwell at the ports, and latency is counted from it.

A frame is bad when one of its samples is invalid or a rate change started during it.
At the end of a bad frame, whether guard or accumulated, the dwell starts again from its
first guard frame on the same axis, so ``dif_sel`` does not change. A dwell that
completes gives exactly one word. Words therefore alternate strictly between azimuth and
elevation from the start, and the first word after a start is azimuth.

Because the filter bank mixes four frames, the three guard frames before the accumulated
ones must be good too. GUARD_FRAMES is at least 3 for this reason.

The error word
--------------

Per bin b the block accumulates, over the dwell's accumulated frames,
RE = sum Re(S conj D), IM = sum Im(S conj D) and PW = sum \|S\|^2, each 32 bits after a
shift by SCALE + 1. RE and IM saturate. When a PW add would exceed 2^32 - 1, that bin
keeps all three fields at their old values for the rest of the dwell (it is held) and
HOLD_BINS counts it.

The bin table gives each bin a weight w and a noise floor f (16 bits each, unsigned).
A bin passes when w is not zero and PW >= f * SNR_MIN (a 32-bit product). Over the passing
bins:

* A = sum w * RE, B = sum w * IM, C = sum w * PW
* P = sum PW, F = sum f

and the word is

* err = trunc((PHASE_COS * A + PHASE_SIN * B) / C), saturated to 16 bits signed
  (Q1.15), and 0 when C = 0
* snr = floor(P / F), saturated to 0xFFFF (Q8.8), and 0 when F = 0
* err_data = {snr[15:0], err[15:0]}

trunc rounds toward zero. The exact arithmetic of every stage before the sums, with its
roundings, is given in the plan (section "Arithmetic").

As an example, let the difference channel be the sum channel scaled by 0.25 with no phase
shift, every weight 1, every floor 0, PHASE_COS = 0x7FFF and PHASE_SIN = 0. Then
RE is about PW / 4 in every bin, C = sum PW, and err is about
trunc(32767 * C / 4 / C) = 8191 (0.25 in Q1.15), within a few LSB, because the FFT's
roundings keep RE a few LSB from PW / 4.

Error stream
------------

``err_data`` and ``err_valid`` form a valid/ready stream with ``err_ready``. A word moves
on a rising edge of the active sample clock with both ``err_valid`` and ``err_ready``
high. ``err_valid`` never falls before its word has moved, except at a rate change, a
stop (EN low) or a core reset. ``err_data`` holds the head word while ``err_valid`` is
high and is 0 while the stream is empty.

The block holds two words. A word that finds both places full is dropped, and so is the
next word, whatever room there is by then. Drops therefore come in azimuth and elevation
pairs and the words that do leave still alternate. Each dropped word counts in
DROP_COUNT and sets OVERFLOW.

Each word completes its handshake within 400 cycles of its dwell's end at the ports,
provided ``err_ready`` is high from that end until the handshake. The testbench's
workload run measures 345 cycles at N = 256.

Register port
-------------

The register port is a request and acknowledge handshake on clk_reg. The processor raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until
``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle per access, with
``reg_rdata`` valid in that cycle for a read. The processor then lowers ``reg_req`` for
at least one cycle before the next access. ``reg_rdata`` is 0 outside an acknowledged
read.

An access to a configuration register is answered by the register clock domain within
four clk_reg cycles. An access that needs the core crosses to clk_core and back, which
takes at most 8 clk_reg cycles plus 12 clk_core cycles while clk_core runs and no reset or
handover is under way. It waits while clk_core is stopped or the core is in reset.

That wait ends after 1024 clk_reg cycles. An access that the core has not answered by then
is acknowledged with ``reg_rdata`` 0, within 1030 clk_reg cycles of ``reg_req``
rising, so the port is always free again for a write to CTRL. This covers RATE_SEL on a clock
that does not run, at power-up or after rst_reg_n alone has returned RATE_SEL to A. A
timed-out write is either done once clk_core runs again, before any later core access, or
dropped, and which of the two is not specified, so software repeats it once STATUS.RATE
shows the selected clock.

Register map
~~~~~~~~~~~~

============= =============== ========================================== ====== ===========
Address       Name            Fields                                     Access Reset
============= =============== ========================================== ====== ===========
0x000         CTRL            0 EN, 1 RATE_SEL (0 = A, 1 = B)            RW     0
0x001         GUARD_FRAMES    7:0, reads back at least 3                 RW     3
0x002         DWELL_FRAMES    15:0, reads back at least 1                RW     1
0x003         SNR_MIN         15:0, Q8.8                                 RW     0x0100
0x004         PHASE           15:0 PHASE_COS, 31:16 PHASE_SIN, Q1.15     RW     0x00007FFF
0x005         SCALE           3:0, products shift right by SCALE + 1     RW     0
0x010         STATUS          0 RUNNING (the tracker runs, dif_sel not   R, W1C 0
                              00), 1 RATE (1 = B), 2 OVERFLOW
0x011         LAST_WORD       15:0 LAST_SEQ, 16 LAST_AXIS, 31 WORD_SEEN  R      0
0x012         DROP_COUNT      15:0, saturates                            R      0
0x013         HOLD_BINS       8:0, held bins of the idle set's dwell     R      0
0x400-0x4FF   COEF0           {h1[n], h0[n]}                             RW     undefined
0x500-0x5FF   COEF1           {h3[n], h2[n]}                             RW     undefined
0x800-0x8FF   BIN             {weight[15:0], floor[15:0]}                RW     undefined
0xC00-0xCFF   IDLE_RE         RE of the idle bank set                    R      undefined
0xD00-0xDFF   IDLE_IM         IM of the idle bank set                    R      undefined
0xE00-0xEFF   IDLE_PW         PW of the idle bank set                    R      undefined
other                         reads 0, writes ignored                    
============= =============== ========================================== ====== ===========

Unused bits read 0. Writes to read-only registers and to unmapped addresses are
acknowledged and ignored. Writing 1 to STATUS bit 2 clears OVERFLOW, and the other STATUS
bits ignore writes. LAST_SEQ and LAST_AXIS describe the last word that completed its
handshake (seq counts words from 0 at each start, LAST_AXIS 1 is elevation), and
WORD_SEEN is set once any word has left since the core reset.

The coefficients h0 to h3 are signed Q1.15. h0 multiplies the newest frame and h3 the
frame three frames earlier, at the same position n in the frame.

Configuration
~~~~~~~~~~~~~

GUARD_FRAMES, DWELL_FRAMES, SNR_MIN, PHASE and SCALE take effect at the next dwell start,
so a dwell always uses one consistent set. A write is used by every dwell that starts at
least 10 clk_reg cycles plus 10 clk_core cycles after its acknowledge while clk_core runs.
A dwell that starts sooner may use the previous set. A dwell that starts again after a bad
frame takes the newest complete set too. GUARD_FRAMES and DWELL_FRAMES are raised to
their minimums when written. EN and RATE_SEL act at once: EN low stops the tracker within
a few clk_core cycles, and a change of RATE_SEL starts a rate change, also while the
tracker is stopped. An EN low of any length stops the tracker, and the next EN high starts
it with azimuth. EN high starts the tracker only once the core holds the configuration
written before it, so the first dwell after a start uses that configuration, or a newer
one that has reached the core by then.

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================================= =============================================
Case                                                    Outcome
======================================================= =============================================
Register write to COEF or BIN at the address the        The write is delayed by one clk_core cycle and
datapath reads in that cycle                            then done. The datapath reads the old or the
                                                        new word, depending on which frame reaches
                                                        that address first.
Register read of COEF or BIN while the tracker runs     Done on the other port, no delay, no effect
                                                        on the datapath.
Read of the idle bank set at a dwell's end              Returns the word of whichever set was idle in
                                                        the clk_core cycle of the read, so either the
                                                        old or the new dwell. The set changes in the
                                                        dwell's last frame, before its word leaves,
                                                        so LAST_WORD does not tell which.
Configuration write during a dwell                      Used from the next dwell start.
Two configuration writes in quick succession            Both land. The core takes the newest complete
                                                        set at a dwell start.
Rate change with words waiting in the stream            Words stay and leave after the stream reopens.
Back-pressure when a word is ready                      Pair drop, as above. A word that arrives in
                                                        the cycle in which the full stream hands
                                                        over its head word is still dropped.
EN low with words waiting or a dwell in the pipeline    Stream emptied, pending drop cleared, frames
                                                        in flight discarded. The next start begins
                                                        with azimuth and seq 0.
======================================================= =============================================

Rate change
-----------

Writing RATE_SEL starts a rate change once the core sees it. The core marks the current
frame bad, so the dwell at the input is repeated on its own axis, lowers ``err_valid`` and
ignores ``err_ready``, and then lets the clock switch hand over. The outgoing clock stops
low within four of its cycles and the incoming one starts within four of its own after it
sees the outgoing one stopped. clk_core never carries a pulse shorter than half a period
of the faster clock. The stream reopens eight cycles after clk_core runs again. Frames that
had already ended keep going when the clock returns, so a dwell that ended before the rate
change still gives its word, and the first new word comes from the next full dwell at the
new rate. A change back during a handover waits until the handover ends. A switch to a
clock that is stopped leaves clk_core stopped until that clock runs, as the next section
describes.

Clock start and stop
--------------------

The block runs on either sample clock alone as well as on both, so the synthesizer that
is not selected may be switched off. Each side of the clock switch watches the other
clock, and a clock that has had no edge for about ten cycles of the running clock is
taken as stopped. The switch then holds that side off, and the running clock can drive
clk_core without it. This covers a clock held low from power-up as well as one that stops
later. Times in the table are counted in cycles of the clock that starts.

======================================= =================================================
Event                                   Outcome
======================================= =================================================
``rst_core_n`` released while one clock clk_core starts on the running clock within 11
is held low                             cycles if RATE_SEL selects it. Otherwise it stays
                                        stopped until RATE_SEL changes or the selected
                                        clock starts.
The clock that drives clk_core stops    clk_core stops low with it. Once RATE_SEL selects
low                                     the other clock, that clock takes over within 16
                                        cycles of the last edge of the stopped clock, or
                                        within 7 of the change of RATE_SEL if that comes
                                        later. This handover does not wait for the core.
RATE_SEL selects a stopped clock        The running clock hands over as in a rate change,
                                        and clk_core stays stopped until the selected
                                        clock starts or RATE_SEL changes back.
A stopped clock starts again            clk_core is not disturbed. If that clock is
                                        selected and clk_core is stopped, clk_core starts
                                        on it within 8 cycles of its first edge.
======================================= =================================================

A handover away from a stopped clock comes without the core's permit, because the core
stopped with its clock and sees the new rate only when clk_core runs again. A dwell that
was in progress at the stop may therefore hold samples of both rates. A clock that is to
be switched off is best deselected first, so that the core closes the stream as in a rate
change. The integration notes give the rules for a clock that stops, in their section
Clocks and power-up.

Resets
------

Both resets are asynchronous, active low, and released through synchronizers inside the
block.

=============================== =========================================================
Event                           Outcome
=============================== =========================================================
rst_core_n alone                clk_core stops low, then the core resets: sequencer,
                                pipeline tags, stream (``err_valid`` 0, words lost),
                                ``dif_sel`` 00, status (OVERFLOW, LAST_WORD, DROP_COUNT
                                and HOLD_BINS to 0). Configuration (held in the register
                                domain) is sent to the core again after release, and
                                memory contents are kept. IDLE_RE, IDLE_IM and IDLE_PW
                                show either bank set until the next dwell completes.
                                After release clk_core starts on the rate that RATE_SEL
                                selects, if that clock runs, and with EN still high the
                                tracker starts again with azimuth.
rst_reg_n alone                 CTRL and configuration return to their reset values, so EN
                                falls and the tracker stops, and RATE_SEL returns to A.
                                Status is kept. An access in progress is dropped without
                                ``reg_ack``, and a write may or may not have been done.
                                The core drops its side of it and answers the reset before
                                the register side takes a new core access.
Access during either reset      Not taken. ``reg_ack`` stays low while rst_reg_n is low.
                                A core access waits while the core is in reset, up to the
                                time-out of the register port.
Access in the first cycle after Taken and answered normally.
a reset ends
=============================== =========================================================

Memory contents are undefined after power-up. Software loads COEF0, COEF1 and BIN before
it sets EN.

Scan
----

With ``scan_mode`` high, clk_scan clocks every scanned flop, both reset pins act directly,
and ``scan_en`` high shifts 16 chains from ``scan_in`` to ``scan_out``. The clock switch's
own flops are not on the chains. ``scan_out`` is 0 while ``scan_mode`` is low.
