Integration notes
=================

These notes are for the chip team that places ``mpt_top`` in the receiver. The ports and
registers are specified in interface.rst, and the floorplan and budgets in plan.rst.

Clocks and power-up
-------------------

clk_core may start on one sample clock. The other may be held low from power-up, and
either may stop low later, for instance while the receiver runs at rate B with
synthesizer A off. The switch finds a stopped clock by itself and runs clk_core on the
clock that RATE_SEL selects, if that clock runs. The interface specification gives the
times, in its section Clock start and stop.

During the power-up reset, the clock that is to run must toggle for at least three cycles
with ``rst_core_n`` low. A clock held low through that reset leaves its side of the switch
in an unknown state until the switch clears it, up to eight cycles of the running clock
after ``rst_core_n`` rises. The core reset may therefore come only then, but it always
comes before clk_core runs.

A clock must stop low. Once stopped, it may start again while ``rst_core_n`` is low, or
after at least 12 cycles of the other clock counted from the latest of its stop, the
release of ``rst_core_n`` and the start of the other clock. A clock that starts sooner can
be taken for a stopped one and have its enable cleared while it runs. A clock held low
from power-up counts as stopped at power-up. If both clocks stop, start them while
``rst_core_n`` is low, or one after the other with 12 cycles between them. A clock that
stops high is not handled, and clk_core then stays high.

To switch a synthesizer off, select the other rate first and wait for STATUS.RATE, so that
the core closes the stream as in a rate change. A switch to a clock that is stopped leaves
clk_core stopped until that clock starts.

clk_reg must run whenever the register port is used. clk_scan is used only with
``scan_mode`` high and may be tied low otherwise.

Resets
------

Both resets are asynchronous and may be asserted at any time. ``rst_core_n`` first stops
clk_core low and only then resets the core, so the memories keep their contents over a
core reset. Hold it low for at least three cycles of each running sample clock. A core
reset alone keeps the configuration, which the register side sends to the core again, so
the tracker restarts on its own if EN is still set.

Port timing
-----------

The sample inputs, ``err_ready``, ``err_data``, ``err_valid`` and ``dif_sel`` are timed
against the active sample clock at the block's pin (input delay 3.75 ns max and 0.5 ns min
at rate A, 4.5 ns and 0.5 ns at rate B, output delay 2.9 ns at rate A and 3.5 ns at rate B).
The register port is timed against clk_reg at its pin, with 10 ns on inputs and outputs.
Every port is specified with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

Pins are on met2 and met3: clocks, samples and ``dif_sel`` on the west edge below the
keep-out, the error stream on the east edge, the register port, resets and scan on the
south edge. The northwest corner (20% of the width by 25% of the height) is kept free for
the sample-clock PLL on every layer.

Power
-----

The block is fed over its met5 straps (VDD and VSS). Its static IR drop must stay within
3% of the supply on each rail with 10 mW per memory. In a hierarchy this 3% is shared
with the levels above, because their drops add, so the parent's grid must leave the block
its share.

Scan
----

With ``scan_mode`` high, clk_scan clocks every scanned flop, both resets act straight from
their pins, and ``scan_en`` selects shift. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``: 15 on the clk_core tree (1,121 to 1,127 flops) and one of 256 on the
clk_reg tree. The clock switch's own flops are not scanned. ``scan_out`` is 0 while
``scan_mode`` is low.

Software
--------

Memory contents are undefined after power-up. Software loads COEF0, COEF1 and BIN through
the register port, writes the configuration, and then sets EN. EN takes effect only once
the core holds the configuration written before it, so the first dwell always uses it.
Words start with azimuth after every start, and alternate strictly from there.
