place-1: first full-size synthesis and placement
================================================

This run took the integrated RTL (commit f4bc01d, N = 256) through synthesis at ss and the
layout stages up to detailed placement, with ideal clocks. It fixed the size of the block
and showed that no RTL path needs restructuring before the clock tree.

Synthesis
---------

Synthesis gave 77,495 cells and 17,182 registers flat. The pass that keeps the units apart
counts them as below (79,721 in all, because it cannot share logic across units).

================= ======= ========
Unit              Cells   Memories
================= ======= ========
u_fft_sum         22,268  1
u_fft_dif         22,004  1
u_weight          14,197  1
u_channelizer     8,724   5
u_xspec           6,675
u_accumulate      3,161   6
u_regs            1,178
u_sequencer       870
u_err_stream      416
top level         112
u_capture         67
u_clock_switch    49
================= ======= ========

After placement, repair and scan there are 90,049 cells (taps aside), which is the
specification's size. N = 256 is the top of the allowed range and gives the count nearest
90,000, so it stays.

Floorplan and placement
-----------------------

The outline follows from 774,109 um2 of cells and 2,669,976 um2 of memories at 55%
utilization and 1.5:1. The die is 3085.2 x 2063.6 um (6.367 mm2) and the core
3065.0 x 2042.7 um. The four memory columns stand at x = 148.6, 840.4, 1827.1 and
2427.0 um. After placement the utilization is 58.6%. Scan gave 15 chains of 1,127 flops
(the last 1,121) on clk_core and one of 256 on clk_reg.

.. image:: place-1.png

Timing
------

With ideal clocks the worst path in rate_a is a twiddle lookup of the difference FFT's
first stage (``position[2]`` to ``weight_im[11]``) at -0.094 ns, the only failing endpoint.
Hold is +0.154 ns. The goal for this stage was a WNS no worse than -0.42 ns (5% of the
period), so it is met.

========================================== ========= =========
Setting                                    WNS (ns)  TNS (ns)
========================================== ========= =========
synthesis without a layout derate          -0.75
synthesis with a 5% layout derate          -0.094    -0.094
========================================== ========= =========

The placement is sensitive to its seed. On the same netlist, seeds 2 to 4 gave -0.001,
-1.66 and -0.30 ns. The worst of these is the accumulator's saturating add into the din pins
of ``u_acc_re0`` over long wires, which the clock tree stage must watch. A
``repair_timing -setup`` after placement gained about 0.4 ns on three seeds for 0.3% more
area, and was left to the stages after the tree.

``signoff run --early`` on the placed DEF passed sdc, constrained, exceptions and taps in
all three modes. The floorplan check passed, and was seen to fail on a copy with one memory
turned R90 and on one with a cell moved into the keep-out.

Not run
-------

Clock tree, routing, parasitics and every check that needs them.
