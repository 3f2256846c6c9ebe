// Directed test of mpt_clock_switch, driven only at its ports
`timescale 1ns / 1fs

module clock_switch_tb;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_A,
    SOURCE_B
  } source_t;

  localparam real PERIOD_A = 8.333;
  localparam real PERIOD_B = 10.0;
  localparam real TOLERANCE = 0.002;
  localparam real HANDOVER_LIMIT = 4.0;
  localparam real RESET_STOP_LIMIT = 3.0;
  localparam real SETTLE_TIME = 700.0;
  localparam int SETTLED_PULSES = 20;
  localparam int SWEEP_STEPS = 80;
  localparam real SWEEP_STEP = 1.5;
  localparam int SWITCH_CASES = 20;
  localparam int STORM_CASES = 30;
  localparam int RESET_CASES = 48;
  localparam real DEAD_START_LIMIT = 64.0;
  localparam int DEAD_CASES = 24;
  localparam real DEAD_OFFSET_FIRST = -88.5;
  localparam real DEAD_OFFSET_STEP = 9.0;
  localparam real LATE_START_WINDOW = 600.0;
  localparam real WAITING_START_LIMIT = 8.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_a_alive = 1'b1;
  logic clk_b_alive = 1'b1;
  realtime missed_a = -1.0;
  realtime missed_b = -1.0;
  string dead_clock = "";
  logic rst_core_n = 1'b1;
  logic rate_sel = 1'b0;
  logic permit;
  wire clk_out;
  wire core_rst_n;
  wire running_a;
  wire running_b;

  mpt_clock_switch u_clock_switch (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .rst_core_n (rst_core_n),
    .rate_sel   (rate_sel),
    .permit     (permit),
    .clk_out    (clk_out),
    .core_rst_n (core_rst_n),
    .running_a  (running_a),
    .running_b  (running_b)
  );

  // Pulse widths at clk_out carry the difference between the rise and fall delays of the
  // gates on the way, which +pulse_tolerance=NS allows for in a run with real delays. Periods
  // keep the tight tolerance.
  real pulse_tolerance = TOLERANCE;
  real min_pulse = PERIOD_A / 2.0 - TOLERANCE;

  initial begin
    if ($value$plusargs("pulse_tolerance=%f", pulse_tolerance)) begin
      min_pulse = PERIOD_A / 2.0 - pulse_tolerance;
    end
  end

  // A clock named by +dead=a or +dead=b is held low from time 0, as a synthesizer that is
  // off at power-up.
  initial begin
    if ($value$plusargs("dead=%s", dead_clock)) begin
      clk_a_alive = dead_clock != "a";
      clk_b_alive = dead_clock != "b";
    end
  end

  // clocks with a random phase
  // The phases are whole picoseconds and every stimulus lands 250 fs off that grid,
  // so no input change meets a clock edge in the same time step. A stopped clock stays
  // low and notes the time of the first rising edge that it misses.
  initial begin
    #($urandom_range(1, 8333) / 1000.0);
    forever begin
      if (clk_a_alive) begin
        clk_a = 1'b1;
      end else if (missed_a < 0.0) begin
        missed_a = $realtime;
      end
      #(PERIOD_A / 2.0);
      clk_a = 1'b0;
      #(PERIOD_A / 2.0);
    end
  end

  initial begin
    #($urandom_range(1, 10000) / 1000.0);
    forever begin
      if (clk_b_alive) begin
        clk_b = 1'b1;
      end else if (missed_b < 0.0) begin
        missed_b = $realtime;
      end
      #(PERIOD_B / 2.0);
      clk_b = 1'b0;
      #(PERIOD_B / 2.0);
    end
  end

  // core side of a rate change
  // This follows the sequencer: hold the stream when the selected rate differs from the
  // running one, raise permit a cycle later, and drop it once the new clock runs.
  logic [1:0] core_reset;
  logic [1:0] rate_core;
  logic [1:0] running_b_core;
  logic hold;
  logic [2:0] hold_count;

  always @(posedge clk_out or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset <= 2'b00;
    end else begin
      core_reset <= {core_reset[0], 1'b1};
    end
  end

  always @(posedge clk_out or negedge core_reset[1]) begin
    if (!core_reset[1]) begin
      rate_core <= 2'b00;
      running_b_core <= 2'b00;
      hold <= 1'b0;
      hold_count <= 3'd0;
      permit <= 1'b0;
    end else begin
      rate_core <= {rate_core[0], rate_sel};
      running_b_core <= {running_b_core[0], running_b};
      if (rate_core[1] != running_b_core[1]) begin
        hold <= 1'b1;
        hold_count <= 3'd0;
        permit <= hold;
      end else begin
        permit <= 1'b0;
        if (hold) begin
          hold_count <= hold_count + 3'd1;
          if (hold_count == 3'd7) begin
            hold <= 1'b0;
          end
        end
      end
    end
  end

  // results
  int errors = 0;
  int cases_passed = 0;
  int cases_failed = 0;
  int case_errors = 0;
  string case_name = "power-up";
  int pulses = 0;
  int handovers = 0;
  real min_high = 1.0e9;
  real high_range[2][2] = '{'{1.0e9, 0.0}, '{1.0e9, 0.0}};
  real min_low = 1.0e9;
  real worst_outgoing = 0.0;
  real worst_incoming = 0.0;
  real worst_reset_stop = 0.0;
  real worst_reset_delay = 0.0;
  real worst_switch_time = 0.0;
  real worst_dead_start = 0.0;
  real worst_waiting_start = 0.0;
  realtime handover_rise = 0.0;
  bit dead_handover = 1'b0;
  realtime dead_request = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("%0.3f ns  %s: %s", $realtime, case_name, message);
    end
  endfunction

  function automatic real period_of(source_t source);
    return (source == SOURCE_B) ? PERIOD_B : PERIOD_A;
  endfunction

  function automatic string name_of(source_t source);
    return (source == SOURCE_B) ? "B" : "A";
  endfunction

  // synchronized request as each side sees it
  // visible_a is the falling clk_a edge after which the second flop of a two-flop
  // synchronizer holds rate_sel = B and permit = 1 while side A runs. That is the first
  // edge at which side A can act on the request, and the outgoing count runs from it
  // to the falling edge of clk_out that ends A's last pulse. The same holds for B.
  //
  // With real delays a side samples its inputs some time before or after the edge at its
  // clock port, within +sample_before=NS and +sample_after=NS. We sample at both ends of
  // that window. An edge at which either end shows the request counts as visible, so a
  // handover is never blamed on a sample we could not see, and the outgoing count runs
  // from the last such edge until one at which both ends agree. Without a window both ends
  // are the edge itself. The enables are read a quarter period after the edge, once they
  // have settled.
  real sample_before = 0.0;
  real sample_after = 0.0;
  logic [1:0] request_past;
  logic [1:0] early_a_first;
  logic [1:0] early_a_second;
  logic [1:0] late_a_first;
  logic [1:0] late_a_second;
  logic [1:0] early_b_first;
  logic [1:0] early_b_second;
  logic [1:0] late_b_first;
  logic [1:0] late_b_second;
  realtime visible_a;
  realtime visible_b;
  bit visible_a_valid = 1'b0;
  bit visible_b_valid = 1'b0;
  bit visible_a_sure = 1'b0;
  bit visible_b_sure = 1'b0;

  initial begin
    void'($value$plusargs("sample_before=%f", sample_before));
    void'($value$plusargs("sample_after=%f", sample_after));
    if (sample_after >= PERIOD_A / 4.0) begin
      $fatal(1, "sample window of %0.3f ns after the edge is too long", sample_after);
    end
  end

  // The delayed copy runs only with a window, because Verilator refuses a zero delay.
  always @(rate_sel or permit) begin
    if (sample_before > 0.0) begin
      request_past <= #(sample_before) {rate_sel, permit};
    end
  end

  always @(negedge clk_a) begin
    realtime edge_time;
    edge_time = $realtime;
    early_a_second = early_a_first;
    early_a_first = (sample_before > 0.0) ? request_past : {rate_sel, permit};
    if (sample_after > 0.0) begin
      #(sample_after);
    end
    late_a_second = late_a_first;
    late_a_first = {rate_sel, permit};
    #(PERIOD_A / 4.0 - sample_after);
    if (running_a === 1'b1 && (early_a_second === 2'b11 || late_a_second === 2'b11) && !visible_a_sure) begin
      visible_a = edge_time;
      visible_a_valid = 1'b1;
      visible_a_sure = early_a_second === 2'b11 && late_a_second === 2'b11;
    end
  end

  always @(negedge clk_b) begin
    realtime edge_time;
    edge_time = $realtime;
    early_b_second = early_b_first;
    early_b_first = (sample_before > 0.0) ? request_past : {rate_sel, permit};
    if (sample_after > 0.0) begin
      #(sample_after);
    end
    late_b_second = late_b_first;
    late_b_first = {rate_sel, permit};
    #(PERIOD_B / 4.0 - sample_after);
    if (running_b === 1'b1 && (early_b_second === 2'b01 || late_b_second === 2'b01) && !visible_b_sure) begin
      visible_b = edge_time;
      visible_b_valid = 1'b1;
      visible_b_sure = early_b_second === 2'b01 && late_b_second === 2'b01;
    end
  end

  always @(posedge running_a) begin
    visible_a_valid = 1'b0;
    visible_a_sure = 1'b0;
  end

  always @(posedge running_b) begin
    visible_b_valid = 1'b0;
    visible_b_sure = 1'b0;
  end

  // clock latency
  // clk_out follows its source through the gates, so edges at clk_out are compared with
  // the source's edges by way of the latency that each source shows at clk_out. Without
  // delays it is 0.
  realtime rise_a = 0.0;
  realtime rise_b = 0.0;
  real latency[2] = '{0.0, 0.0};

  always @(posedge clk_a) begin
    rise_a = $realtime;
  end

  always @(posedge clk_b) begin
    rise_b = $realtime;
  end

  function automatic real latency_of(source_t source);
    return latency[source == SOURCE_B];
  endfunction

  // pulses at clk_out
  // Every high pulse must be a whole high phase of clk_a or clk_b, which also names
  // its source, and every low pulse must be at least the shorter half period. While
  // steady_source is set, clk_out must keep that clock's period exactly.
  bit monitor_on = 1'b0;
  source_t steady_source = SOURCE_NONE;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime rise_interval = 0.0;
  source_t last_source = SOURCE_NONE;
  source_t last_pulse_source = SOURCE_NONE;
  int run_length = 0;

  // A handover away from a stopped clock is timed from the request or from the first edge
  // that the clock missed, whichever is later, and only against the dead-clock limit.
  task automatic measure_dead_handover(source_t from, source_t to);
    realtime since;
    realtime missed;
    real incoming;
    since = dead_request;
    missed = (from == SOURCE_A) ? missed_a : missed_b;
    if (missed > since) begin
      since = missed;
    end
    incoming = (last_rise - latency_of(to) - since) / period_of(to);
    handovers++;
    handover_rise = last_rise;
    if (incoming > worst_dead_start) begin
      worst_dead_start = incoming;
    end
    if (incoming > DEAD_START_LIMIT) begin
      fail($sformatf("%s started %0.2f cycles after %s stopped and was deselected", name_of(to), incoming,
                     name_of(from)));
    end
    dead_handover = 1'b0;
    visible_a_valid = 1'b0;
    visible_b_valid = 1'b0;
    visible_a_sure = 1'b0;
    visible_b_sure = 1'b0;
  endtask

  task automatic measure_handover(source_t from, source_t to);
    real outgoing;
    real incoming;
    bit seen;
    realtime visible;
    if (dead_handover) begin
      measure_dead_handover(from, to);
      return;
    end
    seen = (from == SOURCE_A) ? visible_a_valid : visible_b_valid;
    visible = (from == SOURCE_A) ? visible_a : visible_b;
    if (!seen) begin
      fail($sformatf("handover %s to %s without a visible request", name_of(from), name_of(to)));
    end else begin
      outgoing = (last_fall - latency_of(from) - visible) / period_of(from);
      incoming = (last_rise - latency_of(to) - last_fall + latency_of(from)) / period_of(to);
      handovers++;
      handover_rise = last_rise;
      if (outgoing > worst_outgoing) begin
        worst_outgoing = outgoing;
      end
      if (incoming > worst_incoming) begin
        worst_incoming = incoming;
      end
      if (outgoing > HANDOVER_LIMIT) begin
        fail($sformatf("%s stopped %0.2f cycles after the request", name_of(from), outgoing));
      end
      if (incoming > HANDOVER_LIMIT) begin
        fail($sformatf("%s started %0.2f cycles after %s stopped", name_of(to), incoming, name_of(from)));
      end
    end
    if (from == SOURCE_A) begin
      visible_a_valid = 1'b0;
      visible_a_sure = 1'b0;
    end else begin
      visible_b_valid = 1'b0;
      visible_b_sure = 1'b0;
    end
  endtask

  always @(posedge clk_out) begin
    real low;
    low = $realtime - last_fall;
    if (monitor_on) begin
      if (low < min_low) begin
        min_low = low;
      end
      if (low < min_pulse) begin
        fail($sformatf("low pulse of %0.4f ns", low));
      end
      if (core_rst_n !== 1'b1) begin
        fail("clk_out rose while core_rst_n was low");
      end
      if (running_a !== 1'b1 && running_b !== 1'b1) begin
        fail("clk_out rose with no side running");
      end
    end
    rise_interval = $realtime - last_rise;
    last_rise = $realtime;
    if (monitor_on && steady_source != SOURCE_NONE && (rise_interval < period_of(steady_source) - TOLERANCE ||
                                                       rise_interval > period_of(steady_source) + TOLERANCE)) begin
      fail($sformatf("clk_out period %0.4f ns while running on %s", rise_interval, name_of(steady_source)));
    end
  end

  always @(negedge clk_out) begin
    real high;
    source_t source;
    high = $realtime - last_rise;
    if (monitor_on) begin
      pulses++;
      if (high < min_high) begin
        min_high = high;
      end
      if (high < min_pulse) begin
        fail($sformatf("high pulse of %0.4f ns", high));
      end
      if (high > PERIOD_A / 2.0 - pulse_tolerance && high < PERIOD_A / 2.0 + pulse_tolerance) begin
        source = SOURCE_A;
      end else if (high > PERIOD_B / 2.0 - pulse_tolerance && high < PERIOD_B / 2.0 + pulse_tolerance) begin
        source = SOURCE_B;
      end else begin
        source = SOURCE_NONE;
        if (high >= min_pulse) begin
          fail($sformatf("high pulse of %0.4f ns is no half period", high));
        end
      end
      if (source != SOURCE_NONE) begin
        latency[source == SOURCE_B] = last_rise - ((source == SOURCE_B) ? rise_b : rise_a);
        if (high < high_range[source == SOURCE_B][0]) begin
          high_range[source == SOURCE_B][0] = high;
        end
        if (high > high_range[source == SOURCE_B][1]) begin
          high_range[source == SOURCE_B][1] = high;
        end
      end
      if (source != SOURCE_NONE && source == last_source) begin
        run_length++;
      end else begin
        if (source != SOURCE_NONE && last_source != SOURCE_NONE) begin
          measure_handover(last_source, source);
        end
        run_length = 1;
      end
      last_source = source;
      last_pulse_source = source;
    end
    last_fall = $realtime;
  end

  always @(clk_out or core_rst_n or running_a or running_b) begin
    if (monitor_on) begin
      if ($isunknown({clk_out, core_rst_n, running_a, running_b})) begin
        fail("unknown value on an output");
      end
      if (running_a === 1'b1 && running_b === 1'b1) begin
        fail("both sides running");
      end
    end
  end

  // core reset at the switch output
  realtime core_low_time = -1.0;
  realtime core_low_last_fall = 0.0;
  logic core_low_clk_out;
  source_t core_low_source = SOURCE_NONE;

  always @(negedge core_rst_n) begin
    core_low_time = $realtime;
    core_low_last_fall = last_fall;
    core_low_clk_out = clk_out;
    core_low_source = last_pulse_source;
  end

  always @(posedge core_rst_n) begin
    if (monitor_on && core_low_time >= 0.0 && $realtime - core_low_time < PERIOD_A) begin
      fail($sformatf("core_rst_n low for only %0.3f ns", $realtime - core_low_time));
    end
  end

  // With real delays a reset pulse shorter than +min_reset=NS can die in the buffers of
  // rst_core_n, so shorter pulses are widened to it.
  real min_reset = 0.0;

  initial begin
    void'($value$plusargs("min_reset=%f", min_reset));
  end

  // stimulus helpers
  task automatic wait_ps(int unsigned low, int unsigned high);
    #($urandom_range(low, high) / 1000.0);
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = errors;
  endtask

  task automatic end_case();
    if (errors == case_errors) begin
      cases_passed++;
    end else begin
      cases_failed++;
      $display("FAIL %s", case_name);
    end
  endtask

  // clk_out must end on the selected clock, with the core no longer asking for a change
  task automatic expect_rate(logic selected);
    source_t expected;
    expected = selected ? SOURCE_B : SOURCE_A;
    #(SETTLE_TIME);
    if (last_source != expected || run_length < SETTLED_PULSES) begin
      fail($sformatf("clk_out not settled on %s (%0d pulses in a row from %s)",
                     name_of(expected), run_length, last_source == SOURCE_NONE ? "none" : name_of(last_source)));
    end else if (rise_interval < period_of(expected) - TOLERANCE || rise_interval > period_of(expected) + TOLERANCE) begin
      fail($sformatf("clk_out period %0.4f ns on %s", rise_interval, name_of(expected)));
    end
    if (running_a !== !selected || running_b !== selected) begin
      fail($sformatf("running_a %b running_b %b with rate_sel %b", running_a, running_b, selected));
    end
    if (permit !== 1'b0) begin
      fail("permit still high");
    end
  endtask

  // reset pulse of a given width, then release with rate_after
  task automatic pulse_reset(real width, logic rate_after, bit expect_start);
    realtime start;
    realtime release_time;
    real stop_cycles;
    real delay;
    start = $realtime;
    rst_core_n = 1'b0;
    #(width);
    rate_sel = rate_after;
    rst_core_n = 1'b1;
    release_time = $realtime;

    while (core_low_time < start && $realtime < start + RESET_STOP_LIMIT * PERIOD_B + 2.0) begin
      #0.1;
    end
    if (core_low_time < start) begin
      fail("core_rst_n did not fall");
    end else begin
      if (core_low_clk_out !== 1'b0) begin
        fail("clk_out high as core_rst_n fell");
      end
      if (core_low_last_fall > start) begin
        stop_cycles = (core_low_last_fall - latency_of(core_low_source) - start) / period_of(core_low_source);
        delay = core_low_time - core_low_last_fall;
        if (stop_cycles > worst_reset_stop) begin
          worst_reset_stop = stop_cycles;
        end
        if (delay > worst_reset_delay) begin
          worst_reset_delay = delay;
        end
        if (stop_cycles > RESET_STOP_LIMIT) begin
          fail($sformatf("%s stopped %0.2f cycles after reset", name_of(core_low_source), stop_cycles));
        end
      end
    end

    if (expect_start) begin
      while (core_rst_n !== 1'b1 && $realtime < release_time + 100.0) begin
        #0.1;
      end
      if (core_rst_n !== 1'b1) begin
        fail("core_rst_n stays low after release");
      end
    end
    last_source = SOURCE_NONE;
    visible_a_valid = 1'b0;
    visible_b_valid = 1'b0;
    visible_a_sure = 1'b0;
    visible_b_sure = 1'b0;
  endtask

  // first clk_out pulse after a given time, from a clock that runs alone
  task automatic expect_start(source_t source, realtime since);
    real cycles;
    while (last_rise <= since && $realtime < since + (DEAD_START_LIMIT + 1.0) * period_of(source)) begin
      #0.1;
    end
    if (last_rise <= since) begin
      fail($sformatf("clk_out did not start on %s within %0.0f cycles", name_of(source), DEAD_START_LIMIT));
    end else begin
      cycles = (last_rise - latency_of(source) - since) / period_of(source);
      if (cycles > worst_dead_start) begin
        worst_dead_start = cycles;
      end
      if (cycles > DEAD_START_LIMIT) begin
        fail($sformatf("clk_out started on %s after %0.2f cycles", name_of(source), cycles));
      end
    end
  endtask

  task automatic stop_clock(source_t source);
    if (source == SOURCE_A) begin
      missed_a = -1.0;
      clk_a_alive = 1'b0;
    end else begin
      missed_b = -1.0;
      clk_b_alive = 1'b0;
    end
  endtask

  // A stopped clock that starts again must leave clk_out alone: no handover, no gap and no
  // pulse of another length.
  task automatic start_late(source_t source);
    source_t running;
    int handovers_before;
    int pulses_before;
    int pulses_expected;
    wait_ps(1, 30000);
    running = (last_source == SOURCE_NONE) ? ((source == SOURCE_A) ? SOURCE_B : SOURCE_A) : last_source;
    handovers_before = handovers;
    pulses_before = pulses;
    steady_source = running;
    if (source == SOURCE_A) begin
      clk_a_alive = 1'b1;
    end else begin
      clk_b_alive = 1'b1;
    end
    #(LATE_START_WINDOW);
    steady_source = SOURCE_NONE;
    pulses_expected = int'(LATE_START_WINDOW / period_of(running));
    if (handovers != handovers_before) begin
      fail($sformatf("clk_out changed source when %s started", name_of(source)));
    end
    if (pulses - pulses_before < pulses_expected - 1) begin
      fail($sformatf("%0d clk_out pulses in %0.0f ns after %s started, expected %0d", pulses - pulses_before,
                     LATE_START_WINDOW, name_of(source), pulses_expected));
    end
  endtask

  // clk_out stopped on a selected clock that starts now
  task automatic expect_waiting_start(source_t source);
    realtime first_edge;
    real cycles;
    if (source == SOURCE_A) begin
      clk_a_alive = 1'b1;
      @(posedge clk_a);
    end else begin
      clk_b_alive = 1'b1;
      @(posedge clk_b);
    end
    first_edge = $realtime;
    while (last_rise <= first_edge && $realtime < first_edge + (WAITING_START_LIMIT + 2.0) * period_of(source)) begin
      #0.1;
    end
    if (last_rise <= first_edge) begin
      fail($sformatf("clk_out did not start on %s within %0.0f cycles of its first edge", name_of(source),
                     WAITING_START_LIMIT));
    end else begin
      cycles = (last_rise - latency_of(source) - first_edge) / period_of(source);
      if (cycles > worst_waiting_start) begin
        worst_waiting_start = cycles;
      end
      // The test's clocks step in whole picoseconds, so clk_a's cycles run up to 1 ps over
      // PERIOD_A and a start on its eighth edge can read a few ten-thousandths over eight.
      if (cycles > WAITING_START_LIMIT + 0.005) begin
        fail($sformatf("clk_out started on %s %0.4f cycles after its first edge", name_of(source), cycles));
      end
    end
  endtask

  // clk_out must stay low for a while
  task automatic expect_stopped(real time_span);
    int pulses_before;
    pulses_before = pulses;
    #(time_span);
    if (pulses != pulses_before || clk_out !== 1'b0) begin
      fail($sformatf("clk_out ran while it should be stopped (%0d pulses)", pulses - pulses_before));
    end
    if (running_a !== 1'b0 || running_b !== 1'b0) begin
      fail("a side reports running while clk_out is stopped");
    end
  endtask

  initial begin
    logic home;
    logic rate_after;
    real delay;
    real width;
    real offset;
    int handovers_before;
    int pulses_before;
    realtime change_time;
    source_t dead;
    source_t live;

    // power-up
    if (dead_clock == "") begin
      rate_sel = 1'($urandom_range(0, 1));
      #0.00025;
      rst_core_n = 1'b0;
      #60.0;
      last_fall = $realtime;
      monitor_on = 1'b1;
      rst_core_n = 1'b1;
      expect_rate(rate_sel);
      end_case();
    end else begin

      // one clock held low from time 0, rate_sel at A as after a register reset
      dead = (dead_clock == "a") ? SOURCE_A : SOURCE_B;
      live = (dead == SOURCE_A) ? SOURCE_B : SOURCE_A;
      begin_case($sformatf("power-up with clk_%s held low", dead_clock));
      rate_sel = 1'b0;
      #0.00025;
      rst_core_n = 1'b0;
      #60.0;
      last_fall = $realtime;
      monitor_on = 1'b1;
      rst_core_n = 1'b1;
      change_time = $realtime;
      if (live == SOURCE_B) begin
        pulses_before = pulses;
        wait_ps(1, 1500000);
        if (pulses != pulses_before) begin
          fail($sformatf("%0d clk_out pulses with the held clock selected", pulses - pulses_before));
        end
        rate_sel = 1'b1;
        change_time = $realtime;
      end
      expect_start(live, change_time);
      expect_rate(rate_sel);
      end_case();

      begin_case($sformatf("clk_%s starts late", dead_clock));
      start_late(dead);
      expect_rate(rate_sel);
      end_case();
    end

    // plain handovers
    for (int index = 0; index < SWITCH_CASES; index++) begin
      begin_case($sformatf("switch %0d to %s", index, rate_sel ? "A" : "B"));
      handovers_before = handovers;
      wait_ps(1, 50000);
      rate_sel = !rate_sel;
      change_time = $realtime;
      expect_rate(rate_sel);
      if (handovers != handovers_before + 1) begin
        fail($sformatf("%0d handovers measured for one switch", handovers - handovers_before));
      end else if (handover_rise - change_time > worst_switch_time) begin
        worst_switch_time = handover_rise - change_time;
      end
      end_case();
    end

    // reversal swept across a whole handover, from each side
    for (int direction = 0; direction < 2; direction++) begin
      home = 1'(direction);
      if (rate_sel != home) begin
        rate_sel = home;
        expect_rate(home);
      end
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        delay = 0.3 + step * SWEEP_STEP;
        begin_case($sformatf("reversal %s to %s and back after %0.1f ns", home ? "B" : "A", home ? "A" : "B", delay));
        wait_ps(1, 50000);
        rate_sel = !home;
        #(delay);
        rate_sel = home;
        expect_rate(home);
        end_case();
      end
    end

    // bursts of changes
    for (int index = 0; index < STORM_CASES; index++) begin
      begin_case($sformatf("burst %0d", index));
      repeat ($urandom_range(2, 6)) begin
        wait_ps(100, 60000);
        rate_sel = !rate_sel;
      end
      expect_rate(rate_sel);
      end_case();
    end

    // core reset at random phases: on A, on B and during a handover
    for (int index = 0; index < RESET_CASES; index++) begin
      rate_after = 1'($urandom_range(0, 1));
      width = (index % 4 == 0) ? $urandom_range(300, 12000) / 1000.0 : $urandom_range(12000, 150000) / 1000.0;
      if (width < min_reset) begin
        width = min_reset;
      end
      case (index % 3)
        0: begin
          begin_case($sformatf("reset %0d on A, %0.3f ns", index, width));
          if (rate_sel != 1'b0) begin
            rate_sel = 1'b0;
            expect_rate(1'b0);
          end
          wait_ps(1, 20000);
        end
        1: begin
          begin_case($sformatf("reset %0d on B, %0.3f ns", index, width));
          if (rate_sel != 1'b1) begin
            rate_sel = 1'b1;
            expect_rate(1'b1);
          end
          wait_ps(1, 20000);
        end
        default: begin
          begin_case($sformatf("reset %0d in a handover, %0.3f ns", index, width));
          rate_sel = !rate_sel;
          wait_ps(1, 110000);
        end
      endcase
      pulse_reset(width, rate_after, 1'b1);
      expect_rate(rate_after);
      end_case();
    end

    // dead clk_b: a switch to it stops clk_out until a core reset
    begin_case("switch to a dead clk_b");
    if (rate_sel != 1'b0) begin
      rate_sel = 1'b0;
      expect_rate(1'b0);
    end
    wait_ps(1, 20000);
    clk_b_alive = 1'b0;
    #20.0;
    rate_sel = 1'b1;
    #200.0;
    if (!visible_a_valid) begin
      fail("A never saw the request");
    end else if ((last_fall - latency_of(SOURCE_A) - visible_a) / PERIOD_A > HANDOVER_LIMIT) begin
      fail($sformatf("A stopped %0.2f cycles after the request",
                     (last_fall - latency_of(SOURCE_A) - visible_a) / PERIOD_A));
    end
    expect_stopped(2000.0);
    end_case();

    begin_case("reset with a dead clk_b");
    pulse_reset(50.0, 1'b0, 1'b1);
    expect_rate(1'b0);
    end_case();

    begin_case("clk_b starts late");
    rate_sel = 1'b1;
    #300.0;
    expect_stopped(500.0);
    last_source = SOURCE_NONE;
    clk_b_alive = 1'b1;
    expect_rate(1'b1);
    end_case();

    // A clock stops low while its side runs, and rate_sel moves away from it at offsets
    // that run from well before its last edge to well after. The last case of each
    // direction also takes a core reset while the clock is stopped.
    for (int direction = 0; direction < 2; direction++) begin
      home = 1'(direction);
      dead = home ? SOURCE_B : SOURCE_A;
      live = home ? SOURCE_A : SOURCE_B;
      for (int step = 0; step < DEAD_CASES; step++) begin
        offset = DEAD_OFFSET_FIRST + step * DEAD_OFFSET_STEP;
        begin_case($sformatf("%s stops, rate_sel to %s %0.1f ns after", name_of(dead), name_of(live), offset));
        if (rate_sel != home) begin
          rate_sel = home;
          expect_rate(home);
        end
        handovers_before = handovers;
        wait_ps(1, 20000);
        if (offset < 0.0) begin
          dead_request = $realtime;
          dead_handover = 1'b1;
          rate_sel = !home;
          #(-offset);
          stop_clock(dead);
        end else begin
          stop_clock(dead);
          #(offset);
          dead_request = $realtime;
          dead_handover = 1'b1;
          rate_sel = !home;
        end
        change_time = $realtime;
        while (last_source != live &&
               $realtime < change_time + period_of(dead) + (DEAD_START_LIMIT + 2.0) * period_of(live)) begin
          #1.0;
        end
        dead_handover = 1'b0;
        expect_rate(!home);
        if (handovers != handovers_before + 1) begin
          fail($sformatf("%0d handovers measured for one switch", handovers - handovers_before));
        end
        end_case();

        if (step == DEAD_CASES - 1) begin
          begin_case($sformatf("reset with clk_%s stopped", home ? "b" : "a"));
          pulse_reset(50.0, !home, 1'b1);
          expect_rate(!home);
          end_case();
        end

        begin_case($sformatf("%s starts again", name_of(dead)));
        start_late(dead);
        expect_rate(!home);
        end_case();
      end
    end

    // A switch to a clock that has not run since the last core reset, once the other side
    // has run alone, stops clk_out without a core reset. clk_out then waits for that clock.
    for (int direction = 0; direction < 2; direction++) begin
      dead = direction ? SOURCE_B : SOURCE_A;
      live = direction ? SOURCE_A : SOURCE_B;
      home = (live == SOURCE_B);
      begin_case($sformatf("reset with clk_%s stopped, on %s", direction ? "b" : "a", name_of(live)));
      if (rate_sel != home) begin
        rate_sel = home;
        expect_rate(home);
      end
      wait_ps(1, 20000);
      stop_clock(dead);
      #200.0;
      pulse_reset(50.0, home, 1'b1);
      expect_rate(home);
      end_case();

      begin_case($sformatf("switch to clk_%s stopped since the reset", direction ? "b" : "a"));
      wait_ps(1, 20000);
      rate_sel = !home;
      change_time = $realtime;
      #200.0;
      if (!(live == SOURCE_A ? visible_a_valid : visible_b_valid)) begin
        fail($sformatf("%s never saw the request", name_of(live)));
      end else if ((last_fall - latency_of(live) - (live == SOURCE_A ? visible_a : visible_b)) / period_of(live) >
                   HANDOVER_LIMIT) begin
        fail($sformatf("%s stopped %0.2f cycles after the request", name_of(live),
                       (last_fall - latency_of(live) - (live == SOURCE_A ? visible_a : visible_b)) / period_of(live)));
      end
      expect_stopped(1000.0);
      if (core_low_time > change_time || core_rst_n !== 1'b1) begin
        fail($sformatf("core reset while clk_out waits for clk_%s", direction ? "b" : "a"));
      end
      last_source = SOURCE_NONE;
      wait_ps(1, 30000);
      expect_waiting_start(dead);
      expect_rate(!home);
      if (core_low_time > change_time) begin
        fail($sformatf("core reset when clk_%s started", direction ? "b" : "a"));
      end
      end_case();
    end

    // summary
    $display("clock switch: %0d cases, %0d handovers, %0d clk_out pulses checked", cases_passed + cases_failed,
             handovers, pulses);
    $display("shortest high pulse %0.4f ns, shortest low pulse %0.4f ns, limit %0.4f ns", min_high, min_low, min_pulse);
    $display("high pulses from A %0.4f to %0.4f ns, from B %0.4f to %0.4f ns, tolerance %0.4f ns", high_range[0][0],
             high_range[0][1], high_range[1][0], high_range[1][1], pulse_tolerance);
    $display("latency to clk_out from A %0.4f ns, from B %0.4f ns, inputs sampled %0.3f ns before to %0.3f ns after",
             latency[0], latency[1], sample_before, sample_after);
    $display("worst handover: outgoing %0.2f cycles, incoming %0.2f cycles, limit %0.0f + %0.0f", worst_outgoing,
             worst_incoming, HANDOVER_LIMIT, HANDOVER_LIMIT);
    $display("rate_sel to the first pulse of the new clock: at most %0.1f ns, reversals swept from 0.3 to %0.1f ns",
             worst_switch_time, 0.3 + (SWEEP_STEPS - 1) * SWEEP_STEP);
    $display("worst reset stop %0.2f cycles (limit %0.0f), core_rst_n fell %0.3f ns after the last pulse",
             worst_reset_stop, RESET_STOP_LIMIT, worst_reset_delay);
    $display("power-up %s, worst start of the live clock with the other one stopped %0.2f cycles (limit %0.0f)",
             dead_clock == "" ? "with both clocks" : {"with clk_", dead_clock, " held low"}, worst_dead_start,
             DEAD_START_LIMIT);
    $display("worst start of a selected clock that was stopped %0.2f cycles after its first edge (limit %0.0f)",
             worst_waiting_start, WAITING_START_LIMIT);
    if (cases_failed != 0) begin
      $error("clock switch test failed");
    end
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

endmodule
