Design review
=============

The plan was reviewed twice against the requirements before design work, and its clock
tree again after route-8 and after the change to the derated reading, by working concrete
cases through it. Each row below is a fault that was shown with a failing case,
the change that followed, and the test or run that covers it. A row whose cover does not
exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Latency was counted from the last accumulator write, which no port shows. A readout
       pass after the dwell put the word near cycle 596 while the count said it was in
       time.
     - high
     - The SNR test and weighted sums run in the last frame on each bin's final sums, with
       no readout pass. Latency is counted at the ports from the ``dif_sel`` change, about
       336 cycles.
     - Bench run ``workload`` (FIGURE error_latency_cycles, measured at the ports), and the
       latency assertion at 400 in every bench run.
   * - R2
     - A macro turned R90 has its met4 ring parallel to the met5 straps and its met3 ring
       parallel to the met4 straps, so no via lands and it floats.
     - high
     - Only R0, MX, MY and R180. Columns are 480 um wide with at least 80 um between macros.
     - ``scripts/check_floorplan.py`` in CI (macro orientation), and the sign-off's macros
       and grid checks, which passed on the routed database of route-5.
   * - R3
     - A toggle handshake reset on one side replays an old access or answers a new one with
       stale data.
     - high
     - Four-phase level handshakes, each side's reset clearing only its own level, and the
       register side starting an access only when the acknowledge is low. The second review
       (S5) tightened this further.
     - Bench run ``resets`` (each reset alone in mid-traffic, and an access in the first
       cycle after each reset), and the unit test of ``mpt_regs``.
   * - R4
     - Shift mode timed only clk_scan, so the clock switch's flops on clk_a and clk_b were
       unclocked and check_setup failed.
     - medium
     - The shift SDC also creates clk_a and clk_b.
     - ``signoff run --early`` in CI, all three modes.
   * - R5
     - A reversal of RATE_SEL during a handover gave clk_core a 0.30 ns low pulse, below
       the macro's 0.8955 ns minimum pulse width.
     - high
     - The switch locks its target from the start of a handover until the incoming side
       runs.
     - ``tb/clock_switch_tb.sv`` (reversals swept across a handover, every pulse checked
       against the shorter half period), on the RTL (``make test-switch``) and on the
       switch's gates from the last layout stage (``make switch-netlist``).
   * - R6
     - With words waiting, clk_core stopped during a handover while the partner kept its
       clock, so a raised ``err_ready`` could take one word on several edges.
     - high
     - The core closes the stream before it permits the handover and reopens it eight
       cycles after the new clock runs.
     - Bench run ``rate`` (every word leaves exactly once, no ``err_valid`` during the
       handover).
   * - R7
     - A zero weighted power sum made a restoring divider return all ones, a full-scale
       error at high SNR. DWELL_FRAMES = 0 repeated an old word.
     - high
     - A bin passes only with a nonzero weight, each quotient is 0 when its own divisor is
       0, and GUARD_FRAMES and DWELL_FRAMES read back at least 3 and 1.
     - Bench run ``bins`` (cleared table, masked passing bin, register minimums) against the
       model.
   * - R8
     - One dropped word shifted every later word onto the other axis.
     - high
     - Pair drops, and an aborted or bad dwell repeated on its own axis.
     - Bench run ``backpressure`` (axis of every word, DROP_COUNT and OVERFLOW).
   * - R9
     - PW saturated while RE kept growing, so the ratio doubled without a warning.
     - medium
     - A bin whose power add would overflow keeps its three fields for the rest of the
       dwell, and HOLD_BINS counts it.
     - Bench run ``saturate`` against the model.
   * - R10
     - A gap in ``smp_valid`` with a stalling pipeline lost reads in flight, because read
       data is valid only until the next rising edge.
     - high
     - No stalls. A missing sample enters as zero and is marked, and a dwell that holds a
       marked sample is repeated.
     - Bench run ``gaps`` (single and long gaps) against the model.
   * - R11
     - A stock root path, scan mux and tree came to about 5.1 ns of insertion, so an east
       output register missed its 5.18 ns budget by 1.3 ns.
     - high
     - A designed root path and spine within 3.6 ns, clock gates at branch points, and an
       own script measuring insertion and skew in both rates.
     - ``scripts/check_clock_tree.tcl`` (``make check-clocks``) on every routed database,
       and the output budget in the sign-off. In route-6 the outputs met their budget,
       and insertion and skew were missed (4.15 ns and 0.81 ns at ss, set by the
       memories' offsets). In route-8 both are met: 3.815 ns and 0.584 ns at ss.
   * - R12
     - The cells limit of 180,000 is twice the estimate, so a much larger synthesis would
       pass it and need about 7.9 mm2.
     - none
     - No change. The limit is a ceiling. N is set at the first synthesis, and the outline
       follows the measured area.
     - The cell count of the first synthesis, in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A macro's read data ends just after the rising edge, and the register that takes it
       samples on that edge. With the macro clocked 0.6 ns before its register, which the
       skew limit allows, the register takes the next value. Static timing launches the
       data from the falling edge and shows half a cycle of hold margin.
     - high
     - Each read register's clock must arrive no later than its macro's, by the register's
       hold time plus OCV and uncertainty. The tree is built that way and checked by
       script at both corners.
     - ``scripts/check_clock_tree.tcl`` at ss and ff. In trial r5d every memory met its
       margin at both corners. In route-5 the register port's reads of u_acc_im1,
       u_acc_pw0 and u_acc_re1 missed (worst -0.184 ns at ss). With a read register beside
       each accumulator bank every margin is met in route-6 (the least +0.001 ns at ff).
       In route-8 each memory shares its read registers' leaf drivers, and every margin
       is met with the least +0.011 ns at ff.
   * - S2
     - Words left in the stream at a disable, or a finished dwell still in the pipeline,
       came out after the next enable and swapped the axes from there on.
     - high
     - At EN low the sequencer clears the frame tags, empties the stream and its pending
       drop, and only then gates the clocks.
     - Bench run ``disable``.
   * - S3
     - A rate change shortly after a dwell's end could lose that dwell's word while the
       next dwell was repeated, so elevation came twice.
     - high
     - The abort marks only the frame now at the input. The pipeline stops with the clock
       and resumes with it, so frames already ended deliver their word.
     - Bench run ``rate`` (a change about 100 cycles after a dwell's end).
   * - S4
     - ``rst_core_n`` falling soon after a rising edge cut clk_core to a 0.5 ns pulse and
       changed macro addresses asynchronously, which can corrupt the coefficients and bin
       table that a core reset promises to keep.
     - high
     - The switch stops clk_core low on each side's falling edge first, and asserts the
       core's reset only when both sides have stopped. The macro model flags short pulses
       and pin changes just before an edge.
     - ``tb/clock_switch_tb.sv`` (reset at random phases), and bench run ``resets``
       (coefficients read back after a core reset).
   * - S5
     - After a register-side reset, a new access could be acknowledged by the core's answer
       to the old one, which was never performed.
     - high
     - The register reset crosses to the core as a level, the core drops the old access and
       answers, and the register side starts no core access until that answer has come and
       gone.
     - Bench run ``resets`` and the unit test of ``mpt_regs`` (register reset with clk_core
       stopped in mid-access).
   * - S6
     - With clk_a held low from power-up and RATE_SEL at B, side A of the clock switch
       never cleared its enable nor passed the token, so clk_core never started on clk_b
       and the core reset did not assert.
     - high
     - Each side watches the other clock through a flop that toggles on every edge of it.
       A side that finds the other clock stopped clears that side's enable, which is safe
       while that clock is low, and takes the clock over when RATE_SEL selects it.
     - ``tb/clock_switch_tb.sv`` (power-up with either clock held low, and each clock
       stopped while its side runs) on the RTL and, by ``make switch-netlist``, on the
       routed netlist without delays and with the routed delays at ss and ff; bench run
       ``oneclock``. The unknown outputs at power-up that the routed delays showed are V2.

Review of the clock tree of route-8
-----------------------------------

The clock tree section of the plan was reviewed again once route-8 had changed it, by a
reviewer who had no part in it and had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The specification gives its targets at ss with OCV. The plan's insertion and skew
       are the tree's own delays. With the 5% derate, late on the latest sink's branch and
       early on the earliest's below the spine inverter they share, skew is 0.78 ns, and
       insertion in rate_b is 1.05 x 3.815 = 4.006 ns, both over.
     - medium
     - The derated reading is the specification's. ``make check-clocks`` judges insertion
       as the late arrival and skew with the shared path's pessimism removed, and failed
       route-8's layout (3.986 and 4.005 ns, 0.811 ns). The tree was then changed (rows D1
       to D6 below, runs/trials-9.rst).
     - ``make check-clocks`` on every layout; route-9's figures are in its record.
   * - T2
     - The plan put each accumulator bank's register-port read register beside its bank.
       In route-8 those of u_acc_re0, u_acc_im1 and u_acc_re1 stand 0.80, 1.02 and
       1.63 mm from their banks. u_acc_re1's port is then too far to be fed, its tail of
       eight makes it the latest sink, and its 32 read bits cross 1.63 mm in half a cycle.
     - medium
     - Each bank's read registers and their load-enable muxes are held in a placement
       region beside the bank (the south bank's above it), and the scan step keeps them
       there. Every read port is now fed.
     - The floorplan check holds every such register within 100 um of its bank. It failed
       on route-8's placed layout (0.40 to 1.26 mm from the bank's edge).
   * - T3
     - The ECO lengthens tails and lifts clock leaves after routing. Each moves clock
       arrivals and takes hold slack from the paths into the memory's input pins or the
       lifted registers, and setup from the paths out of the lifted registers.
     - low
     - No change. Each ECO round repairs setup and hold after its clock changes, and the
       second round starts from the first's extracted wires.
     - The sign-off's setup and hold in every mode at ss, tt and ff (route-8: +0.176 and
       +0.092 ns).
   * - T4
     - The plan's H-tree read as one cell per node, which cannot reach about 2,000 gate
       copies. The spine and tree's 1.810 ns against their 1.8 ns budget was not named.
     - low
     - The plan now gives each level's cell count (40, 128 and 377, and 25 drivers of
       read groups) and names the 0.010 ns over budget.
     - The plan's clock tree section.

Found in verification
---------------------

These faults were found by tests after the reviews. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - ``rst_core_n`` asserted during a handover, with the routed delays. The tokens were
       cleared from the pin up to 6 ns before each side's synchronizers, so a falling edge
       in between decided ownership from mixed state. One side started during the reset
       and ``core_rst_n`` rose again after 0.57 ns, or both sides ran and clk_core had a
       6.9 ns high pulse.
     - high
     - Each side's reset synchronizer first clears the release flop, which holds the
       enable's input low. The token, the synchronizers and the first decision are reset
       only once that flop is low, and a two-flop hold keeps the core reset off until the
       enable can no longer rise.
     - ``make switch-skew`` (the switch's test with every asynchronous reset of the RTL
       delayed at random by up to 6 ns, which failed 10 cases before the fix), and
       ``make switch-netlist`` with the routed delays.
   * - V2
     - Power-up with one clock held low, with the routed delays or with skewed resets. The
       dead side's gate enable and hold flop had no reset and were cleared only once the
       live side found that clock stopped, eight of its edges after ``rst_core_n`` rose, so
       ``core_rst_n`` and that side's running output were unknown until then.
     - medium
     - After five of its own edges with ``rst_core_n`` low, each side clears the other
       side's enable, release and hold flops as a finding does. A running side has cleared
       them itself by then. The power-up reset must now last six cycles of the running
       clock (integration notes, Clocks and power-up).
     - ``make switch-skew``, which failed this case in 12 of its 20 dead-clock runs
       before the fix, and ``make switch-netlist`` with the routed delays, which failed it
       in each of its four dead-clock runs.

Clock tree on the derated reading
---------------------------------

The clock tree section was reviewed again once the tree had been changed for the derated
reading (read data delay counted in the read margin, read registers level with the rest,
bank read registers in regions, the ECO's window), by a reviewer who had only the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The ECO's window has a top of 3.92 ns late. With a floor taken from the 0.6 ns
       target, every placement inside it can reach 0.600 ns of derated skew with nothing
       in hand, on wires the ECO only estimated.
     - medium
     - The floor was taken from 0.53 ns (3.63 ns late, 3.45 raw) and the plan gives the
       numbers. The ECO that moved delay cells toward this window raised sinks past its
       top on the routed wires, so the released flow leaves the tree as built, and the
       window stands as a budget that the tree still misses (signoff/pending).
     - ``make check-clocks`` on the signed-off layout, and runs/trials-9.rst.
   * - D2
     - The plan records that a region of scanned flops was silently dropped when the
       flops were replaced by their scan twins. The new regions hold scanned flops too.
     - medium
     - The scan step gives each twin its flop's region or group.
     - The floorplan check (every bank's read registers within 100 um), which failed on
       route-8's placed layout.
   * - D3
     - Lifts, removed delay cells and longer tails move clock arrivals after the routed
       hold repair, and can leave a path short of hold at ff or a memory's write pins
       short.
     - medium
     - The released ECO changes only tails and read data delays, and the same round
       repairs setup, slew and hold after them; the second round starts from the first's
       extracted wires.
     - The sign-off's hold in every mode at ss, tt and ff.
   * - D4
     - The plan's section on the memories still said the bank read registers stood up to
       1.63 mm away. Only the accumulator banks' read registers are held near their
       memory; other read registers have no placement bound.
     - medium-low
     - The section now says where they stand. The other read ports are fed when their
       registers lie within 1.1 mm, which the clock tree stage reports (23 of 23 in the
       trials since u2); no script bounds their distance.
     - The clock tree stage's log, and each read margin in ``make check-clocks``.
   * - D5
     - The budget table's window of 0.31 ns gives 0.556 ns of derated skew, over its own
       0.55 ns.
     - low
     - Corrected to a floor of 3.41 ns and a window of 0.30 ns.
     - The plan's clock tree section.
   * - D6
     - The port budgets were still argued with raw insertion. An output register clocked
       at the window's top, 3.92 ns late, needs 3.92 + 1.05 x 1.12 = 5.10 ns of the 5.18 ns
       in rate A, and the inputs' hold delay is about 1.8 ns, not 1.6.
     - low
     - The plan restates both. The released ECO moves no clock leaf, and in the trials
       that did, a raised output register missed its pin by 0.06 ns (u19).
     - The sign-off's output budgets, and ``make port-budgets``.

Clock tree after route-9
------------------------

The tree was changed again for route-9's sign-off misses (runs/trials-10.rst): light
second-level inverters became clkinv_8, registers that launch outputs are balanced ahead
of the latest, and clock nets lost the wider spacing. The clock tree section was reviewed
once more by a reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D7
     - The output-launching registers set the early end of the window, and nothing holds
       them above the 3.41 ns floor of the skew budget. A leaf left without a delay cell
       at route-9's earliest arrival already gives 0.59 ns of derated skew against the
       budget's latest sink, and more against the built one.
     - high
     - Without the lead (v2) ``err_data[10]`` missed its pin by 0.158 ns on the flow's
       reading, so the lead stays where an output path needs it. Since route-12, a leaf
       or gate copy above output launchers takes a fitted delay cell after repair where
       every path from its registers keeps 0.1 ns of setup slack at ss on the placed
       estimate; the routed delay is not used, since the tree is not changed after
       routing (trial a6). The stream's head registers keep their lead and still set the
       early end of the window (3.400 ns raw). The skew miss stays listed.
     - ``make check-clocks`` (0.617 ns in route-12), the sign-off's output budgets, and
       signoff/pending.
   * - D8
     - Clocking the stream's head registers early takes setup from the paths into them
       and adds hold on the paths out of them, scan hops included. Their neighbours on the
       same gate copies go without a delay cell with them.
     - medium
     - No change. The output launchers share leaves and gate copies with their neighbours
       (the earliest sinks in v7 are such neighbours, ``u_err_stream.second``).
     - The sign-off's setup and hold in every mode at ss, tt and ff (v7: +0.181 and
       +0.099 ns, timing group alone).
   * - D9
     - The clkinv_8 choice follows each inverter's own net, so a trunk whose four
       inverters all drive more than 0.12 pF keeps its full load, and siblings of
       different size under one trunk need balance delays.
     - medium
     - No change. In v7 every trunk end met 0.75 ns at sign-off, those with four heavy
       inverters included. No flow step checks a trunk's end slew before routing.
     - The sign-off's slew check at ss.
   * - D10
     - With the default rule, clock nets couple at full strength to their neighbours,
       the memories' head wires of up to 1.1 mm among them, where the read margin at ff
       is taken.
     - medium
     - No change. Clock nets are held to met3 and met4 at the tree and routing stages.
       Neither our checks nor the sign-off's timing analyse crosstalk, which stays an
       open weakness.
     - Not covered.
   * - D11
     - Nothing repairs clock slew after routing, and ``make check-clocks`` does not judge
       clock slew.
     - medium-low
     - No change. The ECO leaves the tree's cells as built.
     - The sign-off's slew check.
   * - D12
     - The plan's text disagrees with itself: the root budget table still shows a
       clkbuf_16 spine, the latest sink's budget is given as 3.6, 3.71 and 3.76 ns, and
       the ECO window was derived from 0.53 ns of skew while the budget is 0.55 ns.
     - low
     - The H-tree's cells now name the clkinv_8. The other items stand as written.
     - The plan's clock tree section.
