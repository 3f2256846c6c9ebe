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

During the power-up reset, the clock that is to run must toggle for at least six cycles
with ``rst_core_n`` low. After five of its edges in reset, each side of the switch clears
the other side's gate enable and hold flops, so a clock held low through that reset leaves
its side known and stopped, and ``core_rst_n`` is low before ``rst_core_n`` rises. A running
side has cleared those flops itself by then. With a shorter power-up reset, a side whose
clock is held low stays unknown until the switch finds that clock stopped, up to eight
cycles of the running clock after ``rst_core_n`` rises; the core reset then comes only
then, but always before clk_core runs.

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

The pins are on met2 (south edge) and met3 (west and east edges), as the LEF abstract of
the hand-off views gives them:

=========== ===== =====================================================================
Edge        Pins  Signals
=========== ===== =====================================================================
west        39    clk_a, clk_b, clk_scan near the middle of the edge, clk_reg at its
                  foot, the samples and ``dif_sel``, all below the keep-out
east        34    ``err_data``, ``err_valid``, ``err_ready``
south       115   the register port at the west end, then the resets, ``scan_mode``,
                  ``scan_en`` and the 16 scan chains' pairs along the free stretches
                  between the memory columns
=========== ===== =====================================================================

The northwest corner (617.4 x 516.6 um, 20% of the width by 25% of the height) is kept
free for the sample-clock PLL on every layer, the grid included.

Power
-----

The block is fed over its met5 straps (VDD and VSS), which the LEF abstract shows as
supply pins, and the chip's grid must connect to every strap. Its static IR drop must stay
within 3% of the supply on each rail with 10 mW per memory. In a hierarchy this 3% is
shared with the levels above, because their drops add, so the parent's grid must leave the
block its share. The sign-off of route-12 measured the block's own drop as 0.07% (1.30 mV)
on each rail with every met5 pin fed, which is a best case for a grid that reaches the straps only at some
points, and an estimate, since the memories have a typical view only.

Scan
----

With ``scan_mode`` high, clk_scan clocks every scanned flop, both resets act straight from
their pins, and ``scan_en`` selects shift. To shift, hold ``scan_mode`` and ``scan_en``
high, drive each ``scan_in[i]`` after the falling edge of clk_scan (20 MHz at most) and
take ``scan_out[i]`` before the next rising edge. A load takes as many clk_scan cycles as
the longest chain has flops. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``: 15 on the clk_core tree (1,138 to 1,140 flops) and one of 267 on the
clk_reg tree. The clock switch's own flops are not scanned. ``scan_out`` is 0 while
``scan_mode`` is low.

Software
--------

Memory contents are undefined after power-up. Software loads COEF0, COEF1 and BIN through
the register port, writes the configuration, and then sets EN. Where synthesizer A is off,
software first writes CTRL with RATE_SEL = B, at power-up and after every rst_reg_n, since
clk_core does not run on A. Until then a table or status access ends only by the register
port's time-out (interface, section Register port), with read data 0. EN takes effect only
once the core holds the configuration written before it (interface, section
Configuration). Words start with azimuth after every start, and alternate strictly from
there.

Timing models and hand-off views
--------------------------------

``make views`` writes the hand-off views into ``build/mpt_top/handoff`` from the routed
database: the GDS, the LEF abstract, the routed netlist with and without supply pins, the
parasitics at ss, tt and ff, the constraints of each mode and a Liberty timing model for
rate_a, rate_b and shift at ss, tt and ff. Each model was written in a session with one
corner's libraries, from the mode's constraints without the driving cell, so the chip
level times its own drivers. The models hold the ports' arcs and checks, the clock tree's
delay, the minimum period and pulse widths, with the constraints' derates inside. They
leave out the paths between the block's own registers, clock uncertainty except in the
minimum period, exceptions given with ``-to`` or ``-through`` (so such paths can read
tighter than in sign-off), ports held by case analysis, crosstalk and power. The memories
have a typical Liberty view only, so every model is an estimate.

Known limits
------------

The layout is route-12's (runs/route-12.rst), release 1.6. Its sign-off verdict and the
item in signoff/pending are listed in doc/release.rst. The limits that touch integration
are these.

* clk_core's skew misses its target on the derated reading: 0.617 ns with the shared
  path's pessimism removed (0.365 ns raw), against 0.6. Late-derated insertion is met,
  3.953 ns (rate_a) and 3.963 ns (rate_b). A chip-level timing run sees the same arrivals
  in the timing models; nothing at the block's pins depends on the skew itself.
* Every memory read margin is met at ss and ff, the least with 0.055 ns to spare, an
  estimate, since the memories have a typical view only. The margin counts the read data's own early delay to the register, so a change to the
  placement or routing near the memories is judged again by the clock tree check.
* A power-up reset shorter than six cycles of the running clock, with the other clock held
  low, leaves that side's gate enable and ``core_rst_n`` unknown until the switch finds the
  clock stopped, up to eight cycles of the running clock after ``rst_core_n`` rises (see
  Clocks and power-up). clk_core does not run before then, but the core's outputs,
  ``err_valid`` and ``dif_sel`` among them, may hold their power-up values until that core
  reset comes.
* A clock that stops high is not handled.
* Power (about 503 mW in route-12) and IR drop rest on the memories' typical view and are
  estimates.
