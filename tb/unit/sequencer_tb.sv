// Unit testbench of mpt_capture and mpt_sequencer
`timescale 1ns/1ps

module sequencer_tb;

  parameter int N = 16;
  localparam int LOGN = $clog2(N);
  localparam int FFT_DELAY = N - 5;
  localparam realtime HALF_A = 4.1665;
  localparam realtime HALF_B = 5.0;

  logic            clk_core;
  logic            rst_n;

  logic [7:0]      smp_sum_i;
  logic [7:0]      smp_sum_q;
  logic [7:0]      smp_dif_i;
  logic [7:0]      smp_dif_q;
  logic            smp_valid;
  logic [31:0]     sample;
  logic            sample_valid;

  logic            run_request;
  logic [7:0]      cfg_guard;
  logic [15:0]     cfg_dwell;
  logic [15:0]     cfg_snr_min;
  logic [15:0]     cfg_phase_cos;
  logic [15:0]     cfg_phase_sin;
  logic [3:0]      cfg_scale;
  logic            rate_sel_core;
  logic            running_b;
  logic            fft_first;

  logic            run;
  logic            flush;
  logic [1:0]      dif_sel;
  logic [LOGN-1:0] chan_index;
  logic            chan_read;
  logic            tag_acc;
  logic            tag_first;
  logic            tag_last;
  logic            tag_axis;
  logic [15:0]     tag_seq;
  logic [3:0]      tag_scale;
  logic [15:0]     tag_snr_min;
  logic [15:0]     tag_phase_cos;
  logic [15:0]     tag_phase_sin;
  logic            permit;
  logic            stream_hold;
  logic            status_running;
  logic            status_rate;

  mpt_capture u_capture (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (1'b0),
    .smp_sum_i    (smp_sum_i),
    .smp_sum_q    (smp_sum_q),
    .smp_dif_i    (smp_dif_i),
    .smp_dif_q    (smp_dif_q),
    .smp_valid    (smp_valid),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  mpt_sequencer #(.N(N)) u_sequencer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run_request    (run_request),
    .cfg_guard      (cfg_guard),
    .cfg_dwell      (cfg_dwell),
    .cfg_snr_min    (cfg_snr_min),
    .cfg_phase_cos  (cfg_phase_cos),
    .cfg_phase_sin  (cfg_phase_sin),
    .cfg_scale      (cfg_scale),
    .sample_valid   (sample_valid),
    .rate_sel_core  (rate_sel_core),
    .running_b      (running_b),
    .fft_first      (fft_first),
    .run            (run),
    .flush          (flush),
    .dif_sel        (dif_sel),
    .chan_index     (chan_index),
    .chan_read      (chan_read),
    .tag_acc        (tag_acc),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_axis       (tag_axis),
    .tag_seq        (tag_seq),
    .tag_scale      (tag_scale),
    .tag_snr_min    (tag_snr_min),
    .tag_phase_cos  (tag_phase_cos),
    .tag_phase_sin  (tag_phase_sin),
    .permit         (permit),
    .stream_hold    (stream_hold),
    .status_running (status_running),
    .status_rate    (status_rate)
  );

  // checks
  int checks_passed;
  int checks_failed;

  function automatic void check(input bit ok, input string name, input string detail);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %s: %s (t=%0t)", name, detail, $realtime);
    end
  endfunction

  // clock, stopped low by the switch model
  realtime core_half;
  bit      core_clock_on;

  initial begin
    clk_core = 1'b0;
    core_half = HALF_A;
    core_clock_on = 1'b1;
    forever begin
      #(core_half);
      if (core_clock_on) begin
        clk_core = !clk_core;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  // samples: a running pattern, with smp_valid set by the scenarios
  int sample_count;

  always @(negedge clk_core) begin
    sample_count++;
    smp_sum_i = 8'(sample_count);
    smp_sum_q = 8'(sample_count * 3);
    smp_dif_i = 8'(~sample_count);
    smp_dif_q = 8'(sample_count ^ 8'h5A);
  end

  // FFT output frame start, N - 5 running cycles after the frame left capture
  logic [FFT_DELAY-1:0] fft_pipe;
  logic                 extra_first;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fft_pipe <= '0;
    end else if (run) begin
      fft_pipe <= {fft_pipe[FFT_DELAY-2:0], chan_index == LOGN'(N - 1)};
    end
  end

  assign fft_first = fft_pipe[FFT_DELAY-1] || extra_first;

  // clock switch: stops the running clock low, then starts the other one
  realtime stop_time;
  int      switch_count;

  initial begin
    running_b = 1'b0;
    stop_time = 60.0;
    forever begin
      @(negedge clk_core);
      if (rst_n && permit && rate_sel_core != running_b) begin
        repeat (2) @(negedge clk_core);
        core_clock_on = 1'b0;
        if (running_b) begin
          running_b = 1'b0;
        end
        #(stop_time);
        core_half = rate_sel_core ? HALF_B : HALF_A;
        running_b = rate_sel_core;
        #(core_half);
        core_clock_on = 1'b1;
        switch_count++;
      end
    end
  end

  // reference model of the sequencer, from the frame and dwell rules
  typedef struct packed {
    logic        acc;
    logic        first;
    logic        last;
    logic        axis;
    logic [15:0] seq;
    logic [3:0]  scale;
    logic [15:0] snr_min;
    logic [15:0] phase_cos;
    logic [15:0] phase_sin;
  } tag_t;

  bit          m_started;
  int          m_n;
  int          m_f;
  bit          m_accumulate;
  bit          m_axis;
  int          m_seq;
  bit          m_bad;
  int          m_guard;
  int          m_dwell;
  logic [3:0]  m_scale;
  logic [15:0] m_snr_min;
  logic [15:0] m_phase_cos;
  logic [15:0] m_phase_sin;
  bit          m_valid;
  logic [31:0] m_sample;
  tag_t        m_recorded;
  bit          m_recorded_new;
  tag_t        m_current;
  bit          m_rate_sync [2];
  bit          m_mismatch_before;
  bit          m_gated_edge;
  int          m_dwell_starts;
  int          m_restarts;

  function automatic tag_t expected_tag();
    if (fft_first) begin
      return m_recorded_new ? m_recorded : '0;
    end
    return m_current;
  endfunction

  function automatic tag_t dut_tag();
    return {tag_acc, tag_first, tag_last, tag_axis, tag_seq, tag_scale, tag_snr_min, tag_phase_cos, tag_phase_sin};
  endfunction

  task automatic model_latch();
    m_guard = int'(cfg_guard);
    m_dwell = int'(cfg_dwell);
    m_scale = cfg_scale;
    m_snr_min = cfg_snr_min;
    m_phase_cos = cfg_phase_cos;
    m_phase_sin = cfg_phase_sin;
    m_dwell_starts++;
  endtask

  task automatic model_edge(input bit abort);
    bit   bad_now;
    tag_t tag;

    if (flush) begin
      m_started = 1'b0;
      m_recorded = '0;
      m_recorded_new = 1'b0;
      m_current = '0;
      return;
    end

    if (fft_first) begin
      m_current = m_recorded_new ? m_recorded : '0;
      m_recorded_new = 1'b0;
    end

    if (!m_started) begin
      m_started = 1'b1;
      m_n = 0;
      m_f = 0;
      m_accumulate = 1'b0;
      m_axis = 1'b0;
      m_seq = 0;
      m_bad = 1'b0;
      model_latch();
    end else begin
      bad_now = m_bad || !m_valid || abort;
      if (m_n == N - 1) begin
        tag.acc = m_accumulate && !bad_now;
        tag.first = tag.acc && m_f == 0;
        tag.last = tag.acc && m_f == m_dwell - 1;
        tag.axis = m_axis;
        tag.seq = 16'(m_seq);
        tag.scale = m_scale;
        tag.snr_min = m_snr_min;
        tag.phase_cos = m_phase_cos;
        tag.phase_sin = m_phase_sin;
        m_recorded = tag;
        m_recorded_new = 1'b1;
        m_n = 0;
        m_bad = 1'b0;
        if (bad_now) begin
          m_accumulate = 1'b0;
          m_f = 0;
          m_restarts++;
          model_latch();
        end else if (!m_accumulate && m_f == m_guard - 1) begin
          m_accumulate = 1'b1;
          m_f = 0;
        end else if (m_accumulate && m_f == m_dwell - 1) begin
          m_accumulate = 1'b0;
          m_f = 0;
          m_axis = !m_axis;
          m_seq++;
          model_latch();
        end else begin
          m_f++;
        end
      end else begin
        m_n++;
        m_bad = bad_now;
      end
    end
  endtask

  always @(posedge clk_core or negedge rst_n) begin
    bit mismatch;
    if (!rst_n) begin
      m_started = 1'b0;
      m_recorded = '0;
      m_recorded_new = 1'b0;
      m_current = '0;
      m_rate_sync = '{1'b0, 1'b0};
      m_mismatch_before = 1'b0;
      m_gated_edge = 1'b0;
    end else begin
      // a rate change marks the frame in which it starts
      mismatch = rate_sel_core != m_rate_sync[1];
      m_gated_edge = run;
      if (run) begin
        model_edge(mismatch && !m_mismatch_before);
        m_valid = smp_valid;
        m_sample = smp_valid ? {smp_sum_i, smp_sum_q, smp_dif_i, smp_dif_q} : 32'd0;
      end
      m_mismatch_before = mismatch;
      m_rate_sync[1] = m_rate_sync[0];
      m_rate_sync[0] = running_b;
    end
  end

  // per-cycle comparison with the model, from the first reset on
  bit   reset_seen;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  tag_t seen_tags [$];
  bit   run_before;
  bit   flush_before;

  always @(negedge clk_core) begin
    tag_t want;
    if (!rst_n || !reset_seen) begin
      run_before = 1'b0;
      flush_before = 1'b0;
    end else begin
      if (m_gated_edge) begin
        check(sample_valid == m_valid && sample == m_sample, "capture",
              $sformatf("sample %08h valid %b, expected %08h valid %b", sample, sample_valid, m_sample, m_valid));
      end
      if (m_started) begin
        check(chan_index == LOGN'(m_n), "index", $sformatf("chan_index %0d, expected %0d", chan_index, m_n));
      end
      check(chan_read == m_started, "read", $sformatf("chan_read %b, model started %b", chan_read, m_started));
      check(dif_sel == (m_started ? (m_axis ? 2'b10 : 2'b01) : 2'b00), "dif_sel",
            $sformatf("dif_sel %b, model started %b axis %b", dif_sel, m_started, m_axis));
      want = expected_tag();
      check(dut_tag() == want, "tag", $sformatf("tag %h, expected %h", dut_tag(), want));
      if (fft_first) begin
        seen_tags.push_back(dut_tag());
      end

      check(!$isunknown({run, flush, dif_sel, chan_index, chan_read, dut_tag(), permit, stream_hold, status_running,
                         status_rate, sample_valid}), "known outputs", "unknown control output");
      check(!flush || run, "flush", "flush without run");
      check(!(flush && flush_before), "flush", "flush longer than one cycle");
      check(!(run_before && !run) || flush_before, "flush", "run fell without a flush");
      check(!(flush_before && run), "flush", "run still high after the flush");
      check(!(!run_before && run) || run_request, "flush", "run rose without run_request");
      check(status_running == run && status_rate == m_rate_sync[1], "status", "status_running or status_rate wrong");
      run_before = run;
      flush_before = flush;
    end
  end

  // helpers
  function automatic logic [19:0] short_tag(input bit acc, input bit first, input bit last, input bit axis,
                                            input int seq);
    return {acc, first, last, axis, 16'(seq)};
  endfunction

  function automatic logic [19:0] shorten(input tag_t tag);
    return {tag.acc, tag.first, tag.last, tag.axis, tag.seq};
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // wait until capture holds the given sample of the given dwell and frame
  task automatic wait_position(input int seq, input bit accumulate, input int frame, input int index);
    int limit;
    limit = 0;
    while (!(m_started && m_seq == seq && m_accumulate == accumulate && m_f == frame && m_n == index) && limit < 100 * N) begin
      @(negedge clk_core);
      limit++;
    end
    check(limit < 100 * N, "scenario", $sformatf("position %0d %0d %0d %0d never reached", seq, accumulate, frame, index));
  endtask

  task automatic invalid_next_sample();
    smp_valid = 1'b0;
    @(negedge clk_core);
    smp_valid = 1'b1;
  endtask

  task automatic core_reset();
    #(core_half * 0.4);
    rst_n = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    seen_tags.delete();
  endtask

  task automatic enable();
    run_request = 1'b1;
  endtask

  // compare the tags seen at fft_first with a list of {acc, first, last, axis, seq}
  task automatic expect_tags(input logic [19:0] want [$], input string name);
    check(seen_tags.size() >= want.size(), name, $sformatf("%0d tags seen, %0d expected", seen_tags.size(), want.size()));
    for (int i = 0; i < want.size() && i < seen_tags.size(); i++) begin
      check(shorten(seen_tags[i]) == want[i], name, $sformatf("tag %0d is %h, expected %h", i, shorten(seen_tags[i]), want[i]));
    end
  endtask

  // guard frames, then the first accumulated frames of a dwell of the given length
  function automatic void push_dwell(ref logic [19:0] list [$], input int guard, input int accumulated,
                                     input int dwell, input bit axis, input int seq);
    for (int i = 0; i < guard; i++) begin
      list.push_back(short_tag(0, 0, 0, axis, seq));
    end
    for (int i = 0; i < accumulated; i++) begin
      list.push_back(short_tag(1, i == 0, i == dwell - 1, axis, seq));
    end
  endfunction

  // dif_sel changes, counted in running cycles
  int gated_cycles;
  int dif_sel_changes [$];
  logic [1:0] dif_sel_before;

  always @(negedge clk_core) begin
    if (rst_n && reset_seen && m_gated_edge) begin
      gated_cycles++;
      if (dif_sel != dif_sel_before) begin
        dif_sel_changes.push_back(gated_cycles);
      end
    end
    dif_sel_before = dif_sel;
  end

  // rate change: hold first, then permit, reopen eight cycles after permit falls
  task automatic rate_change(input bit to_b, input bit second_change, input string name);
    int count;
    bit held;
    held = stream_hold;
    rate_sel_core = to_b;
    @(negedge clk_core);
    check(stream_hold && (held || !permit), name, "stream_hold not raised alone in the first cycle");
    @(negedge clk_core);
    check(stream_hold && permit, name, "permit not raised in the cycle after stream_hold");

    count = switch_count;
    wait (switch_count != count);
    @(negedge clk_core);
    count = 0;
    while (permit && count < 10) begin
      check(stream_hold, name, "stream_hold low while permit is high");
      @(negedge clk_core);
      count++;
    end
    check(count <= 3, name, $sformatf("permit fell %0d cycles after the clock returned", count));

    if (second_change) begin
      cycles(3);
      check(stream_hold, name, "stream_hold fell early");
      return;
    end

    count = 0;
    while (stream_hold && count < 20) begin
      @(negedge clk_core);
      count++;
      check(!permit, name, "permit rose again during the reopen");
    end
    check(count == 8, "reopen", $sformatf("stream_hold fell %0d cycles after permit, expected 8", count));
  endtask

  // scenarios
  logic [19:0] want [$];
  int          changes_before;

  initial begin
    rst_n = 1'b1;
    run_request = 1'b0;
    smp_valid = 1'b1;
    rate_sel_core = 1'b0;
    extra_first = 1'b0;
    cfg_guard = 8'd3;
    cfg_dwell = 16'd2;
    cfg_snr_min = 16'h0123;
    cfg_phase_cos = 16'h7FFF;
    cfg_phase_sin = 16'h1111;
    cfg_scale = 4'd5;
    #1;
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;

    // reset state
    cycles(3);
    check(!run && !flush && dif_sel == 2'b00 && !permit && !stream_hold && dut_tag() == '0 && !sample_valid,
          "reset", "outputs not at their reset values");

    // frame and dwell counting, GUARD = 3 and DWELL = 2
    enable();
    wait_position(4, 1'b0, 1, 0);
    want.delete();
    for (int d = 0; d < 4; d++) begin
      push_dwell(want, 3, 2, 2, d[0], d);
    end
    expect_tags(want, "frame counting");
    check(dif_sel_changes.size() >= 5, "dif_sel timing", "too few dif_sel changes");
    for (int i = 1; i < dif_sel_changes.size() && i < 5; i++) begin
      check(dif_sel_changes[i] - dif_sel_changes[i - 1] == 5 * N, "dif_sel timing",
            $sformatf("dwell %0d lasted %0d cycles", i - 1, dif_sel_changes[i] - dif_sel_changes[i - 1]));
    end
    check(dif_sel_changes.size() > 0 && dif_sel_changes[0] == 1, "dif_sel timing", "dif_sel did not change with the first sample");

    // dif_sel takes the new axis on the edge that captures the first guard sample
    wait_position(4, 1'b1, 1, N - 1);
    check(dif_sel == 2'b01, "dif_sel timing", "dif_sel changed before the dwell ended");
    @(negedge clk_core);
    check(dif_sel == 2'b10 && chan_index == 0 && m_f == 0 && !m_accumulate, "dif_sel timing",
          "dif_sel not changed with the first sample of the dwell");

    // invalid sample in a guard frame: restart on the same axis
    core_reset();
    enable();
    wait_position(1, 1'b0, 1, 4);
    invalid_next_sample();
    changes_before = dif_sel_changes.size();
    wait_position(3, 1'b0, 1, 0);
    want.delete();
    push_dwell(want, 3, 2, 2, 0, 0);
    want.push_back(short_tag(0, 0, 0, 1, 1));
    want.push_back(short_tag(0, 0, 0, 1, 1));
    push_dwell(want, 3, 2, 2, 1, 1);
    push_dwell(want, 3, 2, 2, 0, 2);
    expect_tags(want, "restart in guard frame");
    check(dif_sel_changes.size() - changes_before == 2, "restart in guard frame", "dif_sel changed at the restart");

    // invalid sample in an accumulate frame
    core_reset();
    enable();
    wait_position(0, 1'b1, 1, N - 2);
    invalid_next_sample();
    wait_position(1, 1'b1, 1, N - 5);
    invalid_next_sample();
    wait_position(2, 1'b0, 2, 3);
    want.delete();
    push_dwell(want, 3, 1, 2, 0, 0);
    want.push_back(short_tag(0, 0, 0, 0, 0));
    push_dwell(want, 3, 2, 2, 0, 0);
    push_dwell(want, 3, 1, 2, 1, 1);
    want.push_back(short_tag(0, 0, 0, 1, 1));
    push_dwell(want, 3, 2, 2, 1, 1);
    expect_tags(want, "restart in accumulate frame");

    // configuration is taken at the next dwell start
    core_reset();
    enable();
    wait_position(0, 1'b1, 0, 5);
    cfg_dwell = 16'd3;
    cfg_scale = 4'd9;
    wait_position(2, 1'b0, 1, 0);
    want.delete();
    push_dwell(want, 3, 2, 2, 0, 0);
    push_dwell(want, 3, 3, 3, 1, 1);
    expect_tags(want, "dwell configuration");
    check(seen_tags.size() > 7 && seen_tags[4].scale == 4'd5 && seen_tags[7].scale == 4'd9, "dwell configuration",
          "scale not latched at the dwell start");
    cfg_dwell = 16'd2;
    cfg_scale = 4'd5;

    // a strobe with no new frame gives an empty tag
    wait_position(2, 1'b0, 1, N - 3);
    extra_first = 1'b1;
    @(negedge clk_core);
    check(dut_tag() == '0, "empty tag", "tag not empty at a strobe without a new frame");
    extra_first = 1'b0;
    @(negedge clk_core);
    check(dut_tag() == '0, "empty tag", "empty tag not held");

    // disable: flush, then run low; the restart begins at azimuth with seq 0
    wait_position(3, 1'b1, 0, 2);
    run_request = 1'b0;
    @(negedge clk_core);
    check(flush && run, "disable", "no flush with run high in the first cycle");
    @(negedge clk_core);
    check(!flush && !run && dif_sel == 2'b00, "disable", "run or dif_sel not low after the flush");
    check(dut_tag() == '0, "disable", "tags not cleared by the flush");
    cycles(20);
    check(!run && dif_sel == 2'b00 && fft_pipe != '0, "disable", "not idle while disabled, or no strobe left in flight");
    seen_tags.delete();
    changes_before = dif_sel_changes.size();
    enable();
    wait_position(0, 1'b1, 0, 2);
    check(seen_tags.size() >= 1 && seen_tags[0] == '0, "disable", "the strobe left in flight did not give an empty tag");
    check(dif_sel_changes.size() > changes_before && dif_sel == 2'b01 && m_seq == 0, "disable",
          "no fresh start on azimuth with seq 0");

    // rate change two cycles after a dwell ends: that word is still tagged, the next dwell restarts
    core_reset();
    enable();
    wait_position(1, 1'b0, 0, 2);
    seen_tags.delete();
    rate_change(1'b1, 1'b0, "rate change");
    wait_position(2, 1'b0, 1, 0);
    want.delete();
    want.push_back(short_tag(1, 0, 1, 0, 0));
    want.push_back(short_tag(0, 0, 0, 1, 1));
    push_dwell(want, 3, 2, 2, 1, 1);
    expect_tags(want, "rate change");
    check(status_rate == 1'b1 && switch_count == 1, "rate change", "the clock did not switch to B");

    // a second change during the reopen restarts the count
    wait_position(2, 1'b0, 1, 2);
    rate_sel_core = 1'b1;
    rate_change(1'b0, 1'b1, "rate change during reopen");
    rate_change(1'b1, 1'b0, "rate change during reopen");
    check(switch_count == 3, "rate change during reopen", "the clock did not switch back and forth");
    wait_position(3, 1'b0, 0, 3);

    // core reset in the middle of a frame
    wait_position(3, 1'b0, 1, 7);
    rate_sel_core = 1'b0;
    @(negedge clk_core);
    #(core_half * 0.4);
    rst_n = 1'b0;
    #1;
    check(!run && !flush && dif_sel == 2'b00 && !permit && !stream_hold && dut_tag() == '0 && !sample_valid && chan_index == 0,
          "core reset", "outputs not cleared by the core reset");
    cycles(2);
    rst_n = 1'b1;
    cycles(60);

    $display("sequencer_tb N=%0d: %0d checks passed, %0d failed", N, checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "sequencer_tb FAILED");
    end
    $display("sequencer_tb PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "sequencer_tb: time limit");
  end

endmodule
