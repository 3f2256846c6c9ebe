// Self-checking top-level testbench of mpt_top, one scenario per +test=NAME
`timescale 1ns/1ps

module mpt_tb;

  localparam int N = 256;
  localparam int LOGN = 8;
  localparam int SAMPLE_LIMIT = 16384;
  localparam int WORD_LIMIT = 64;
  localparam int DWELL_LIMIT = 512;
  localparam int LOG_LIMIT = 1024;
  localparam int LATENCY_LIMIT = 400;
  localparam int STOP_MARGIN = 40;
  localparam int HANDOVER_MARGIN = 12;
  localparam int REOPEN_MARGIN = 64;
  localparam int REG_WAIT_LIMIT = 3000;
  localparam int REG_FAST_LIMIT = 4;
  localparam int REG_TIMEOUT_CYCLES = 1024;
  localparam int REG_TIMEOUT_LIMIT = REG_TIMEOUT_CYCLES + 6;
  localparam int DEAD_RESET_CYCLES = 12;
  localparam int INDEX_ROUNDS = 6;
  localparam int INDEX_FRAMES = 8;
  localparam int DEAD_START_CYCLES = 64;
  localparam int START_WAIT_LIMIT = DEAD_START_CYCLES / 2 + 60;
  localparam int ERROR_LIMIT = 20;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime LOOK_DELAY = 0.5;
  localparam realtime WATCHDOG_NS = 4.0e6;
  localparam realtime SCAN_HALF_PERIOD = 25.0;
  localparam realtime REG_PERIOD = 20.0;

  // register map
  localparam int ADDR_CTRL = 'h000;
  localparam int ADDR_GUARD = 'h001;
  localparam int ADDR_DWELL = 'h002;
  localparam int ADDR_SNR_MIN = 'h003;
  localparam int ADDR_PHASE = 'h004;
  localparam int ADDR_SCALE = 'h005;
  localparam int ADDR_STATUS = 'h010;
  localparam int ADDR_LAST_WORD = 'h011;
  localparam int ADDR_DROP_COUNT = 'h012;
  localparam int ADDR_HOLD_BINS = 'h013;
  localparam int ADDR_COEF0 = 'h400;
  localparam int ADDR_COEF1 = 'h500;
  localparam int ADDR_BIN = 'h800;
  localparam int ADDR_IDLE_RE = 'hC00;
  localparam int ADDR_IDLE_IM = 'hD00;
  localparam int ADDR_IDLE_PW = 'hE00;

  // sample and ready modes
  localparam int SAMPLES_IDLE = 0;
  localparam int SAMPLES_REPLAY = 1;
  localparam int SAMPLES_PER_DWELL = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic        clk_a;
  logic        clk_b;
  logic        clk_reg;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic [7:0]  smp_sum_i;
  logic [7:0]  smp_sum_q;
  logic [7:0]  smp_dif_i;
  logic [7:0]  smp_dif_q;
  logic        smp_valid;
  logic [1:0]  dif_sel;
  logic [31:0] err_data;
  logic        err_valid;
  logic        err_ready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mpt_top dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .clk_reg    (clk_reg),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_sum_i  (smp_sum_i),
    .smp_sum_q  (smp_sum_q),
    .smp_dif_i  (smp_dif_i),
    .smp_dif_q  (smp_dif_q),
    .smp_valid  (smp_valid),
    .dif_sel    (dif_sel),
    .err_data   (err_data),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  localparam int RULES = 12;
  string test_name;
  bit scan_run;
  int errors;
  int rule_repeats [0:RULES-1];
  bit finished;

  // clocks
  logic reg_clock;
  bit clk_a_alive;
  bit clk_b_alive;
  real period_a;
  realtime high_a;
  realtime low_a;
  realtime rise_a;
  realtime rise_b;
  realtime rise_reg;

  // core side, counted on the running sample clock
  bit on_b;
  bit core_judging;
  int cycle;
  realtime cycle_time;
  logic [1:0] select_before;
  logic valid_before;
  logic [31:0] data_before;
  logic ready_before;
  int ready_mode;
  int ready_percent;
  int ready_low_cycle;

  // start, stop and rate change
  bit start_expected;
  bit stopping;
  int stop_cycle;
  int stop_seen_cycle;
  bit handover_pending;
  bit closing_expected;
  bit handover_armed;
  bit handover_target;
  int handover_cycles;
  int since_handover;
  int restart_dwell;

  // case data
  string case_name;
  logic [31:0] params [0:5];
  logic [31:0] case_coef [0:2*N-1];
  logic [31:0] case_bin [0:N-1];
  logic [35:0] samples [0:SAMPLE_LIMIT-1];
  logic [35:0] words [0:WORD_LIMIT-1];
  logic [31:0] count_file [0:0];
  logic [31:0] status_file [0:0];
  logic [31:0] acc [0:3*N-1];
  int sample_count;
  int word_count;
  int guard_frames;
  int dwell_frames;
  int dwell_length;
  bit case_rate_b;
  int predicted_ends [0:DWELL_LIMIT-1];
  int predicted_count;

  // sample driver
  int sample_mode;
  bit sample_waiting;
  int pin_index;

  // scoreboard of the current run (from a start of the tracker)
  int dwells_done;
  int start_cycle [0:DWELL_LIMIT];
  int end_cycle [0:DWELL_LIMIT-1];
  bit handover_touched [0:DWELL_LIMIT-1];
  bit ever_started;
  int expect_next;
  bit drops_allowed;
  int skipped;
  int worst_latency;
  int last_latency;
  int latency_count;

  // since the last core reset, as the status registers count
  int delivered_total;
  int seq_log [0:LOG_LIMIT-1];
  int drops_total;
  bit overflow_model;

  // register model
  logic [31:0] model_ctrl;
  logic [31:0] model_guard;
  logic [31:0] model_dwell;
  logic [31:0] model_snr_min;
  logic [31:0] model_phase;
  logic [31:0] model_scale;
  logic [31:0] coef_memory [0:2*N-1];
  bit coef_known [0:2*N-1];
  logic [31:0] bin_memory [0:N-1];
  bit bin_known [0:N-1];
  bit reg_judging;
  bit reg_abandon;
  bit abandon_now;
  int reg_since_reset;
  logic ack_before;
  int reg_accesses;
  int reg_acks;
  realtime reg_reset_time;
  realtime last_ack_time;
  bit request_pending;
  bit request_write;
  int request_address;
  logic [31:0] request_value;
  bit request_aligned;
  int request_check;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string request_what;
  logic [31:0] request_data;
  bit request_acked;
  int request_linger;
  int request_waited;
  int reg_wait_limit;

  // configuration sets of the reconfigure run
  logic [31:0] prior [0:5];
  logic [31:0] update [0:6];

  // collision traffic
  bit collide_stop;
  int aimed_coef;
  int aimed_bin;

  // reporting

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("test %s: %0d cycles, %0d register accesses, worst latency %0d cycles over %0d words",
             test_name, cycle, reg_accesses, worst_latency, latency_count);
    for (int rule = 0; rule < RULES; rule++)
      if (rule_repeats[rule] > 1)
        $display("check %0d failed in %0d cycles in all", rule, rule_repeats[rule]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Checks made every cycle report their first failure and count the rest, so that one
  // steady fault neither floods the log nor hides the rest of the run.
  task automatic fail_rule(input int rule, input string message);
    if (rule_repeats[rule] == 0)
      fail({message, " (further cases counted)"});
    rule_repeats[rule]++;
  endtask

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int bitrev(int value);
    int result;
    result = 0;
    for (int i = 0; i < LOGN; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  // Clocks. Each starts with a whole low phase, because a random start may have had it high
  // before time 0 and the macro model checks every pulse width. The offsets keep the edges of
  // the three clocks apart. A sample clock that is not alive stays low, and the oneclock run
  // holds clk_a low from time 0.

  initial begin
    clk_a = 1'b0;
    clk_a_alive = !$test$plusargs("test=oneclock");
    rise_a = -1.0;
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 8.333;
    high_a = $floor(period_a * 500.0 + 0.5) / 1000.0;
    low_a = period_a - high_a;
    #(low_a + 0.7);
    forever begin
      if (clk_a_alive) begin
        clk_a = 1'b1;
        rise_a = $realtime;
      end
      #(high_a);
      clk_a = 1'b0;
      #(low_a);
    end
  end

  initial begin
    clk_b = 1'b0;
    clk_b_alive = 1;
    rise_b = -1.0;
    #7.9;
    forever begin
      if (clk_b_alive) begin
        clk_b = 1'b1;
        rise_b = $realtime;
      end
      #5.0;
      clk_b = 1'b0;
      #5.0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    rise_reg = -1.0;
    #16.1;
    forever begin
      clk_reg = 1'b1;
      rise_reg = $realtime;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // In the scan run clk_scan clocks the register side and the core, and clk_reg is ignored.
  initial begin
    if ($test$plusargs("test=scan")) begin
      #(SCAN_HALF_PERIOD + 4.2);
      forever begin
        clk_scan = 1'b1;
        #(SCAN_HALF_PERIOD);
        clk_scan = 1'b0;
        #(SCAN_HALF_PERIOD);
      end
    end
  end

  assign reg_clock = scan_run ? clk_scan : clk_reg;

  // bench state at time 0, before any clock edge
  initial begin
    scan_run = $test$plusargs("test=scan");
    clk_scan = 1'b0;
    scan_mode = scan_run;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    smp_valid = 1'b0;
    smp_sum_i = 8'h0;
    smp_sum_q = 8'h0;
    smp_dif_i = 8'h0;
    smp_dif_q = 8'h0;
    err_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;

    errors = 0;
    finished = 0;
    on_b = 0;
    core_judging = 0;
    cycle = 0;
    cycle_time = 0.0;
    select_before = 2'b00;
    valid_before = 1'b0;
    data_before = 32'h0;
    ready_before = 1'b0;
    ready_mode = READY_LOW;
    ready_percent = 50;
    ready_low_cycle = 0;
    start_expected = 0;
    stopping = 1;
    stop_cycle = 0;
    stop_seen_cycle = -1;
    handover_pending = 0;
    closing_expected = 0;
    handover_armed = 0;
    handover_target = 0;
    handover_cycles = 0;
    since_handover = REOPEN_MARGIN;
    restart_dwell = -1;
    sample_mode = SAMPLES_IDLE;
    sample_waiting = 0;
    pin_index = 0;
    sample_count = 0;
    word_count = 0;
    predicted_count = 0;
    dwells_done = 0;
    ever_started = 0;
    expect_next = 0;
    drops_allowed = 0;
    skipped = 0;
    worst_latency = 0;
    last_latency = 0;
    latency_count = 0;
    delivered_total = 0;
    drops_total = 0;
    overflow_model = 0;
    reg_judging = 0;
    reg_abandon = 0;
    abandon_now = 0;
    reg_since_reset = 0;
    ack_before = 1'b0;
    reg_accesses = 0;
    reg_acks = 0;
    reg_reset_time = 0.0;
    last_ack_time = 0.0;
    collide_stop = 0;
    aimed_coef = 0;
    aimed_bin = 0;
    for (int i = 0; i < 2 * N; i++)
      coef_known[i] = 0;
    for (int i = 0; i < N; i++)
      bin_known[i] = 0;
    for (int i = 0; i < DWELL_LIMIT; i++)
      handover_touched[i] = 0;
    for (int i = 0; i < RULES; i++)
      rule_repeats[i] = 0;
    model_reset_registers();

    // Both resets fall after time 0, so that every asynchronous reset in the block sees an
    // edge even when a simulation starts from random flop values.
    #3.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    #1.0;
    wait (errors >= ERROR_LIMIT);
    finish_run();
  end

  // case files

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic read_case_file(input string path);
    if (!file_exists(path))
      fail($sformatf("missing case file %s", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < SAMPLE_LIMIT; i++)
      samples[i] = '1;
    for (int i = 0; i < WORD_LIMIT; i++)
      words[i] = '1;
    count_file[0] = 0;
    status_file[0] = 0;

    read_case_file({folder, "params.hex"});
    read_case_file({folder, "coef.hex"});
    read_case_file({folder, "bin.hex"});
    read_case_file({folder, "samples.hex"});
    read_case_file({folder, "words.hex"});
    read_case_file({folder, "count.hex"});
    read_case_file({folder, "acc.hex"});
    read_case_file({folder, "status.hex"});
    if (errors > 0)
      finish_run();
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "bin.hex"}, case_bin);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "words.hex"}, words);
    $readmemh({folder, "count.hex"}, count_file);
    $readmemh({folder, "acc.hex"}, acc);
    $readmemh({folder, "status.hex"}, status_file);

    // the files hold no length, so count up to the fill value
    sample_count = 0;
    while (sample_count < SAMPLE_LIMIT && samples[sample_count][35:33] == 3'b000)
      sample_count++;
    word_count = count_file[0];
    if (word_count < 1 || word_count > WORD_LIMIT || words[word_count - 1][35:33] != 3'b000)
      fail($sformatf("case %s: count.hex and words.hex disagree", name));
    guard_frames = max_int(params[0] & 32'hFF, 3);
    dwell_frames = max_int(params[1] & 32'hFFFF, 1);
    dwell_length = (guard_frames + dwell_frames) * N;
    case_rate_b = params[5][0];
    predict_ends();
    $display("case %s: %0d samples, %0d words, GUARD %0d, DWELL %0d, rate %s", name, sample_count,
             word_count, guard_frames, dwell_frames, case_rate_b ? "B" : "A");
  endtask

  // Dwell ends of a replay, from the validity of each frame. After the file the bench
  // drives invalid samples, so no later dwell completes.
  function automatic void predict_ends();
    int frames;
    bit guard;
    int count;
    bit bad;
    frames = (sample_count + N - 1) / N + 1;
    guard = 1;
    count = 0;
    predicted_count = 0;
    for (int frame = 0; frame < frames; frame++) begin
      bad = 0;
      for (int i = 0; i < N; i++)
        if (frame * N + i >= sample_count || samples[frame * N + i][32] == 1'b0)
          bad = 1;
      if (bad) begin
        guard = 1;
        count = 0;
      end else if (guard && count == guard_frames - 1) begin
        guard = 0;
        count = 0;
      end else if (!guard && count == dwell_frames - 1) begin
        predicted_ends[predicted_count] = (frame + 1) * N;
        predicted_count++;
        guard = 1;
        count = 0;
      end else begin
        count++;
      end
    end
  endfunction

  // core side: one call a cycle of the running sample clock, just after its rising edge

  always @(posedge clk_a) begin
    #(DRIVE_DELAY);
    if (!scan_run && !on_b)
      core_cycle();
  end

  always @(posedge clk_b) begin
    #(DRIVE_DELAY);
    if (!scan_run && on_b)
      core_cycle();
  end

  always @(posedge clk_scan) begin
    #(DRIVE_DELAY);
    core_cycle();
  end

  // During a rate change the bench learns the new clock from the first output change that
  // falls on one of its rising edges. Outputs are registers on clk_core, so in a zero-delay
  // simulation they change in the same time step as the clock edge. A word that waits when
  // the change starts must be withdrawn on an edge of the outgoing clock.
  always @(dif_sel or err_valid or err_data) begin
    if (handover_pending) begin
      if (closing_expected && err_valid !== 1'b1 && $realtime == (handover_target ? rise_a : rise_b))
        closing_expected = 0;
      if (handover_target && $realtime == rise_b && $realtime != rise_a)
        handover_done();
      else if (!handover_target && $realtime == rise_a && $realtime != rise_b)
        handover_done();
    end
  end

  task automatic handover_done();
    if (closing_expected)
      fail("err_valid was still high when clk_core was handed over");
    closing_expected = 0;
    on_b = handover_target;
    handover_pending = 0;
    handover_armed = 0;
    since_handover = 0;
  endtask

  task automatic core_cycle();
    logic [1:0] select;
    logic valid;
    logic [31:0] data;
    bit exempt;
    bit started;
    bit ended;
    select = dif_sel;
    valid = err_valid;
    data = err_data;
    cycle++;
    cycle_time = $realtime - DRIVE_DELAY;
    started = 0;
    ended = 0;

    if (core_judging && !finished) begin
      if ($isunknown(select) || $isunknown(valid) || (valid === 1'b1 && $isunknown(data)))
        fail_rule(0, "unknown value on dif_sel or the error stream");

      // a word moves on the edge just taken when err_valid and err_ready were both high before it
      if (valid_before === 1'b1 && ready_before === 1'b1)
        word_moved(data_before);

      // difference select
      if (select !== select_before)
        select_changed(select_before, select, started, ended);
      else if (select === 2'b11)
        fail_rule(1, "dif_sel is 11");

      // stream rules outside starts, stops and rate changes
      exempt = stopping || handover_pending || since_handover < REOPEN_MARGIN;
      if (!exempt && valid_before === 1'b1 && ready_before === 1'b0) begin
        if (valid !== 1'b1)
          fail_rule(2, "err_valid fell before its word moved");
        else if (data !== data_before)
          fail_rule(2, $sformatf("err_data changed from %h to %h while waiting", data_before, data));
      end
      if (!exempt && valid === 1'b0 && data !== 32'h0)
        fail_rule(3, $sformatf("err_data is %h while the stream is empty", data));

      if (stopping && !started && cycle - stop_cycle > STOP_MARGIN) begin
        if (valid !== 1'b0)
          fail_rule(4, "err_valid high while the tracker is stopped");
        if (data !== 32'h0)
          fail_rule(5, $sformatf("err_data is %h while the tracker is stopped", data));
        if (select !== 2'b00)
          fail_rule(6, "dif_sel not 00 while the tracker is stopped");
      end

      // no word offered while the clock is handed over
      if (handover_pending) begin
        if (handover_armed)
          handover_cycles++;
        if (handover_cycles > HANDOVER_MARGIN && valid !== 1'b0)
          fail_rule(7, "err_valid high during a rate change");
        if (dwells_done <= DWELL_LIMIT - 1)
          handover_touched[dwells_done] = 1;
      end else if (since_handover < REOPEN_MARGIN) begin
        since_handover++;
      end
    end

    drive_sample(started, ended);
    drive_ready();

    select_before = select;
    valid_before = valid;
    data_before = data;
    ready_before = err_ready;
  endtask

  task automatic select_changed(input logic [1:0] old_select, input logic [1:0] new_select,
                                inout bit started, inout bit ended);
    if (new_select === 2'b11) begin
      fail("dif_sel is 11");
    end else if (new_select === 2'b00) begin
      if (!stopping)
        fail("dif_sel fell to 00 while the tracker runs");
      stop_seen_cycle = cycle;
    end else if (old_select === 2'b00) begin
      if (new_select !== 2'b01)
        fail("the first dwell after a start is not azimuth");
      if (!start_expected)
        fail("dif_sel left 00 without an enable");
      begin_run();
      started = 1;
    end else begin
      dwell_ended(new_select);
      ended = 1;
    end
  endtask

  task automatic begin_run();
    stopping = 0;
    start_expected = 0;
    ever_started = 1;
    dwells_done = 0;
    expect_next = 0;
    skipped = 0;
    start_cycle[0] = cycle;
    for (int i = 0; i < DWELL_LIMIT; i++)
      handover_touched[i] = 0;
  endtask

  task automatic dwell_ended(input logic [1:0] new_select);
    int dwell;
    int length;
    dwell = dwells_done;
    if (dwell >= DWELL_LIMIT - 1) begin
      fail("too many dwells");
      return;
    end
    end_cycle[dwell] = cycle;
    dwells_done++;
    start_cycle[dwells_done] = cycle;
    length = cycle - start_cycle[dwell];

    if (new_select !== (dwells_done % 2 == 0 ? 2'b01 : 2'b10))
      fail($sformatf("dif_sel %b after dwell %0d, axes must alternate", new_select, dwell));

    // The sample on the pins before this edge was the first of the next dwell.
    if (sample_mode == SAMPLES_REPLAY && !sample_waiting) begin
      if (dwell >= predicted_count)
        fail($sformatf("dwell %0d completed at sample %0d, the case completes only %0d", dwell, pin_index,
                       predicted_count));
      else if (pin_index != predicted_ends[dwell])
        fail($sformatf("dwell %0d ended at sample %0d, expected at sample %0d", dwell, pin_index,
                       predicted_ends[dwell]));
    end
    if (sample_mode == SAMPLES_PER_DWELL) begin
      if (dwell == restart_dwell) begin
        if (length < dwell_length + N / 2)
          fail($sformatf("dwell %0d took %0d cycles, so it was not repeated after the rate change", dwell,
                         length));
      end else if (!handover_touched[dwell] && length != dwell_length) begin
        fail($sformatf("dwell %0d took %0d cycles, expected %0d", dwell, length, dwell_length));
      end
    end
  endtask

  task automatic word_moved(input logic [31:0] data);
    int found;
    if (!ever_started) begin
      fail($sformatf("word %h before the tracker started", data));
      return;
    end
    if (expect_next >= word_count) begin
      fail($sformatf("word %h after the last expected word", data));
      return;
    end
    found = -1;
    if (data === words[expect_next][31:0]) begin
      found = expect_next;
    end else if (drops_allowed) begin
      // drops come in pairs, so the next word that leaves is an even number further on
      for (int index = expect_next + 2; index < word_count && found < 0; index += 2)
        if (data === words[index][31:0])
          found = index;
    end
    if (found < 0) begin
      fail($sformatf("word %0d of the run: got %h, expected %h", expect_next, data, words[expect_next][31:0]));
      expect_next++;
      return;
    end
    if (found > expect_next) begin
      $display("words %0d to %0d were dropped", expect_next, found - 1);
      skipped += found - expect_next;
      drops_total += found - expect_next;
      overflow_model = 1;
    end
    accept_word(found);
  endtask

  task automatic accept_word(input int index);
    int latency;
    if (words[index][32] != index[0])
      fail($sformatf("case file gives word %0d the wrong axis", index));
    if (index >= dwells_done) begin
      fail($sformatf("word %0d left before its dwell ended", index));
    end else if (ready_low_cycle < end_cycle[index]) begin
      latency = cycle - end_cycle[index];
      last_latency = latency;
      latency_count++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("word %0d took %0d cycles from its dwell's end, more than %0d", index, latency,
                       LATENCY_LIMIT));
    end
    expect_next = index + 1;
    if (delivered_total < LOG_LIMIT)
      seq_log[delivered_total] = index;
    delivered_total++;
  endtask

  task automatic drive_sample(input bit started, input bit ended);
    logic [35:0] value;
    value = 36'h0;
    if (sample_mode == SAMPLES_REPLAY) begin
      if (sample_waiting) begin
        if (started) begin
          sample_waiting = 0;
          pin_index = 1;
        end else begin
          pin_index = 0;
        end
      end else begin
        pin_index++;
      end
      if (pin_index < sample_count)
        value = samples[pin_index];
    end else if (sample_mode == SAMPLES_PER_DWELL) begin
      if (sample_waiting) begin
        if (started) begin
          sample_waiting = 0;
          pin_index = 1;
        end else begin
          pin_index = 0;
        end
      end else if (ended) begin
        pin_index = dwells_done * dwell_length + 1;
      end
      if (pin_index < sample_count)
        value = samples[pin_index];
    end
    smp_valid = value[32];
    smp_sum_i = value[31:24];
    smp_sum_q = value[23:16];
    smp_dif_i = value[15:8];
    smp_dif_q = value[7:0];
  endtask

  task automatic drive_ready();
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_RANDOM: ready = $urandom_range(99) < ready_percent;
      default: ready = 0;
    endcase
    err_ready = ready;
    if (!ready || stopping || handover_pending || since_handover < REOPEN_MARGIN)
      ready_low_cycle = cycle;
  endtask

  // waiting on the core side

  task automatic wait_cycles(input int count);
    int target;
    target = cycle + count;
    while (cycle < target && !finished)
      @(posedge clk_a or posedge clk_b or posedge clk_scan);
  endtask

  task automatic wait_dwells(input int count, input int limit);
    int begin_cycle;
    begin_cycle = cycle;
    while (dwells_done < count && !finished) begin
      @(posedge clk_a or posedge clk_b or posedge clk_scan);
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("no end of dwell %0d within %0d cycles", count - 1, limit));
        return;
      end
    end
  endtask

  task automatic wait_words(input int count, input int limit);
    int begin_cycle;
    begin_cycle = cycle;
    while (expect_next < count && !finished) begin
      @(posedge clk_a or posedge clk_b or posedge clk_scan);
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("word %0d did not come within %0d cycles (%0d dwells done)", count - 1, limit,
                       dwells_done));
        return;
      end
    end
  endtask

  function automatic int run_limit();
    return 3 * dwell_length + 2000;
  endfunction

  // register port

  // Protocol checks, half way between the edge and the bench's own drive point, so that
  // reg_req still shows what the block saw on the edge.
  always @(posedge reg_clock) begin
    #(LOOK_DELAY);
    if (reg_judging && !finished) begin
      if ($isunknown(reg_ack))
        fail_rule(8, "reg_ack unknown");
      else if (rst_reg_n === 1'b0 && reg_ack === 1'b1)
        fail_rule(8, "reg_ack high during the register reset");
      else if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail_rule(9, "reg_ack without a request");
      else if (reg_ack === 1'b1 && ack_before === 1'b1)
        fail_rule(9, "reg_ack high for more than one cycle");
      if (!(reg_ack === 1'b1 && reg_we === 1'b0) && reg_rdata !== 32'h0)
        fail_rule(10, $sformatf("reg_rdata is %h outside an acknowledged read", reg_rdata));
      if (!scan_run && scan_out !== 16'h0)
        fail_rule(11, "scan_out is not 0 with scan_mode low");
    end
    ack_before = reg_ack;
    if (rst_reg_n === 1'b1)
      reg_since_reset++;
    else
      reg_since_reset = 0;
  end

  // One access. With aligned set the caller is already at a drive point and reg_req rises
  // at once, so a request can meet the first edge after a reset. acked stays 0 when the
  // bench gives the access up at a register reset. One process below drives the port and
  // checks read data, because Verilator inlines every task call and a full access loop in
  // each of some 400 callers made the bench slow to build.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_MASKED = 2;

  task automatic reg_request(input bit write, input int address, input logic [31:0] value, input bit aligned,
                             input int check, input logic [31:0] expected, input logic [31:0] mask, input string what);
    request_write = write;
    request_address = address;
    request_value = value;
    request_aligned = aligned;
    request_check = check;
    request_expected = expected;
    request_mask = mask;
    request_what = what;
    request_pending = 1;
    wait (request_pending == 0);
  endtask

  task automatic reg_access(input bit write, input int address, input logic [31:0] value,
                            input bit aligned, output logic [31:0] data, output bit acked);
    reg_request(write, address, value, aligned, CHECK_NONE, 32'h0, 32'h0, "");
    data = request_data;
    acked = request_acked;
  endtask

  task automatic write_reg(input int address, input logic [31:0] value);
    reg_request(1, address, value, 0, CHECK_NONE, 32'h0, 32'h0, "");
  endtask

  task automatic read_reg(input int address, output logic [31:0] data);
    reg_request(0, address, 32'h0, 0, CHECK_NONE, 32'h0, 32'h0, "");
    data = request_data;
  endtask

  task automatic check_reg(input int address);
    reg_request(0, address, 32'h0, 0, CHECK_MODEL, 32'h0, 32'h0, "");
  endtask

  task automatic check_value(input int address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    reg_request(0, address, 32'h0, 0, CHECK_MASKED, expected, mask, what);
  endtask

  task automatic slow_access(input bit write, input int address, input logic [31:0] value, input int cycles);
    request_linger = cycles;
    reg_request(write, address, value, 0, write ? CHECK_NONE : CHECK_MODEL, 32'h0, 32'h0, "");
    request_linger = 0;
  endtask

  initial begin
    request_pending = 0;
    request_linger = 0;
    request_waited = 0;
    reg_wait_limit = REG_WAIT_LIMIT;
    forever begin
      wait (request_pending == 1);
      port_access();
      request_pending = 0;
    end
  end

  task automatic port_access();
    int waited;
    logic [31:0] expected;
    if (!request_aligned) begin
      @(posedge reg_clock);
      #(DRIVE_DELAY);
    end
    reg_we = request_write;
    reg_addr = request_address[11:0];
    reg_wdata = request_write ? request_value : $urandom;
    reg_req = 1'b1;
    reg_accesses++;
    request_acked = 0;
    request_data = 32'h0;
    waited = 0;
    while (!request_acked && !finished) begin
      @(posedge reg_clock or posedge abandon_now);
      #(DRIVE_DELAY);
      waited++;
      if (reg_abandon || abandon_now)
        break;
      if (reg_ack === 1'b1) begin
        request_acked = 1;
        request_data = reg_rdata;
        last_ack_time = $realtime;
      end else if (waited > reg_wait_limit) begin
        fail($sformatf("no reg_ack for the %s of %h", request_write ? "write" : "read", request_address[11:0]));
        break;
      end
    end
    request_waited = waited;

    // a slow processor keeps the request up after the acknowledge
    for (int i = 0; i < request_linger && request_acked && !finished; i++) begin
      @(posedge reg_clock);
      #(DRIVE_DELAY);
      if (reg_ack === 1'b1)
        fail($sformatf("second reg_ack for one access to %h", request_address[11:0]));
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    if (!request_acked)
      return;

    reg_acks++;
    if (request_address <= ADDR_SCALE && waited > REG_FAST_LIMIT && reg_since_reset > waited + 8)
      fail($sformatf("configuration access to %h took %0d clk_reg cycles", request_address[11:0], waited));
    if (request_write)
      model_write(request_address, request_value);
    if (request_check == CHECK_MODEL && model_read(request_address, expected) && request_data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", request_address[11:0], request_data, expected));
    if (request_check == CHECK_MASKED && (request_data & request_mask) !== (request_expected & request_mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", request_what, request_address[11:0],
                     request_data, request_expected, request_mask));
  endtask

  // register model

  task automatic model_reset_registers();
    model_ctrl = 32'h0;
    model_guard = 32'h3;
    model_dwell = 32'h1;
    model_snr_min = 32'h0100;
    model_phase = 32'h0000_7FFF;
    model_scale = 32'h0;
  endtask

  task automatic model_write(input int address, input logic [31:0] value);
    if (address == ADDR_CTRL)
      model_ctrl = value & 32'h3;
    else if (address == ADDR_GUARD)
      model_guard = value & 32'hFF;
    else if (address == ADDR_DWELL)
      model_dwell = value & 32'hFFFF;
    else if (address == ADDR_SNR_MIN)
      model_snr_min = value & 32'hFFFF;
    else if (address == ADDR_PHASE)
      model_phase = value;
    else if (address == ADDR_SCALE)
      model_scale = value & 32'hF;
    else if (address == ADDR_STATUS && value[2])
      overflow_model = 0;
    else if (address >= ADDR_COEF0 && address < ADDR_COEF0 + 2 * N) begin
      coef_memory[address - ADDR_COEF0] = value;
      coef_known[address - ADDR_COEF0] = 1;
    end else if (address >= ADDR_BIN && address < ADDR_BIN + N) begin
      bin_memory[address - ADDR_BIN] = value;
      bin_known[address - ADDR_BIN] = 1;
    end
  endtask

  // Returns 1 with the expected value where the model knows it.
  function automatic bit model_read(input int address, output logic [31:0] value);
    value = 32'h0;
    if (address == ADDR_CTRL)
      value = model_ctrl;
    else if (address == ADDR_GUARD)
      value = model_guard < 3 ? 32'h3 : model_guard;
    else if (address == ADDR_DWELL)
      value = model_dwell < 1 ? 32'h1 : model_dwell;
    else if (address == ADDR_SNR_MIN)
      value = model_snr_min;
    else if (address == ADDR_PHASE)
      value = model_phase;
    else if (address == ADDR_SCALE)
      value = model_scale;
    else if (address >= ADDR_STATUS && address <= ADDR_HOLD_BINS)
      return 0;
    else if (address >= ADDR_COEF0 && address < ADDR_COEF0 + 2 * N) begin
      value = coef_memory[address - ADDR_COEF0];
      return coef_known[address - ADDR_COEF0];
    end else if (address >= ADDR_BIN && address < ADDR_BIN + N) begin
      value = bin_memory[address - ADDR_BIN];
      return bin_known[address - ADDR_BIN];
    end else if (address >= ADDR_IDLE_RE && address < ADDR_IDLE_PW + N)
      return 0;
    return 1;
  endfunction

  // sequence steps

  task automatic set_ready(input int mode);
    ready_mode = mode;
  endtask

  task automatic power_up(input bit rate_b);
    release_resets(rate_b);
    check_core_reset_values();
  endtask

  task automatic release_resets(input bit rate_b);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge reg_clock);
    reg_judging = 1;
    repeat (4) @(posedge reg_clock);
    #(DRIVE_DELAY);
    rst_reg_n = 1'b1;
    model_reset_registers();
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);

    // RATE_SEL before the core starts, so that the switch starts on that clock
    if (rate_b)
      write_reg(ADDR_CTRL, 32'h2);
    repeat (4) @(posedge reg_clock);
    on_b = rate_b;
    stop_cycle = cycle - STOP_MARGIN - 1;
    stopping = 1;
    core_judging = 1;
    #3.3;
    rst_core_n = 1'b1;
  endtask

  // STATUS is a core register, so its read is answered only once clk_core runs. The limit
  // allows 64 cycles of clk_b (32 of clk_reg) for the start on one clock, and 60 more for
  // RATE_SEL's crossing, the core's reset release and the access's own crossing.
  task automatic expect_core_clock(input bit target, input string what);
    logic [31:0] status;
    realtime begin_time;
    begin_time = $realtime;
    reg_wait_limit = START_WAIT_LIMIT;
    read_reg(ADDR_STATUS, status);
    reg_wait_limit = REG_WAIT_LIMIT;
    if (!request_acked) begin
      fail($sformatf("clk_core did not start on clk_%s %s", target ? "b" : "a", what));
      finish_run();
      return;
    end
    $display("clk_core on clk_%s %s: STATUS answered after %0.0f ns", target ? "b" : "a", what,
             $realtime - begin_time);
    if (status[1] !== target)
      fail($sformatf("STATUS.RATE is %b on clk_%s %s", status[1], target ? "b" : "a", what));
    on_b = target;
  endtask

  // A core access that the core cannot answer, because clk_core is stopped or the core is in
  // reset, must still be acknowledged once the register port's time-out has run.
  task automatic timed_access(input bit write, input int address, input logic [31:0] value, input bit aligned,
                              input string what, output bit acked);
    logic [31:0] data;
    string kind;
    kind = write ? "write" : "read";
    reg_wait_limit = REG_TIMEOUT_LIMIT;
    reg_access(write, address, value, aligned, data, acked);
    reg_wait_limit = REG_WAIT_LIMIT;
    if (acked && request_waited > REG_TIMEOUT_LIMIT)
      fail($sformatf("register port time-out: reg_ack after %0d clk_reg cycles for the %s of %h %s", request_waited,
                     kind, address[11:0], what));
    else if (acked)
      $display("%s of %h %s: reg_ack after %0d clk_reg cycles", kind, address[11:0], what, request_waited);
    else
      fail($sformatf("register port time-out: no reg_ack within %0d clk_reg cycles for the %s of %h %s",
                     REG_TIMEOUT_LIMIT, kind, address[11:0], what));
  endtask

  // With EN high the tracker may already run again, so RUNNING is not checked then.
  task automatic check_core_reset_values();
    check_value(ADDR_STATUS, {30'h0, on_b, 1'b0}, model_ctrl[0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF,
                "STATUS after a core reset");
    check_value(ADDR_LAST_WORD, 32'h0, 32'hFFFF_FFFF, "LAST_WORD after a core reset");
    check_value(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after a core reset");
    check_value(ADDR_HOLD_BINS, 32'h0, 32'hFFFF_FFFF, "HOLD_BINS after a core reset");
  endtask

  // Loading skips words that the bench wrote before with the same value.
  task automatic load_memories();
    for (int i = 0; i < 2 * N; i++)
      if (!coef_known[i] || coef_memory[i] !== case_coef[i])
        write_reg(ADDR_COEF0 + i, case_coef[i]);
    for (int i = 0; i < N; i++)
      if (!bin_known[i] || bin_memory[i] !== case_bin[i])
        write_reg(ADDR_BIN + i, case_bin[i]);
  endtask

  task automatic check_memories(input int count);
    check_reg(ADDR_COEF0);
    check_reg(ADDR_COEF1 + N - 1);
    check_reg(ADDR_BIN + N - 1);
    for (int i = 0; i < count; i++) begin
      check_reg(ADDR_COEF0 + $urandom_range(2 * N - 1));
      check_reg(ADDR_BIN + $urandom_range(N - 1));
    end
  endtask

  task automatic write_configuration(input logic [31:0] guard, input logic [31:0] dwell, input logic [31:0] snr_min,
                                     input logic [31:0] phase, input logic [31:0] scale);
    write_reg(ADDR_GUARD, guard);
    write_reg(ADDR_DWELL, dwell);
    write_reg(ADDR_SNR_MIN, snr_min);
    write_reg(ADDR_PHASE, phase);
    write_reg(ADDR_SCALE, scale);
  endtask

  task automatic configure();
    write_configuration(params[0], params[1], params[2], params[3], params[4]);
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
  endtask

  task automatic enable(input int mode);
    sample_mode = mode;
    sample_waiting = 1;
    pin_index = 0;
    start_expected = 1;
    restart_dwell = -1;
    write_reg(ADDR_CTRL, {30'h0, model_ctrl[1], 1'b1});
  endtask

  task automatic stop_begin();
    stopping = 1;
    stop_cycle = cycle;
    start_expected = 0;
  endtask

  task automatic disable_tracking();
    stop_begin();
    write_reg(ADDR_CTRL, {30'h0, model_ctrl[1], 1'b0});
    sample_mode = SAMPLES_IDLE;
  endtask

  // A rate change with EN high. The bench follows the new clock from the first output
  // change on it, or from STATUS.RATE, whichever comes first. With words waiting and
  // err_ready low, err_valid falls when the block closes the stream, and only then does
  // err_ready take the given mode, so that the words are still there when the clock stops.
  task automatic rate_change(input bit target, input int ready_then);
    logic [31:0] status;
    int polls;
    int begin_cycle;
    handover_target = target;
    handover_cycles = 0;
    handover_pending = 1;
    closing_expected = err_valid === 1'b1;
    if (dwells_done < DWELL_LIMIT)
      handover_touched[dwells_done] = 1;
    write_reg(ADDR_CTRL, {30'h0, target, model_ctrl[0]});
    handover_cycles = 0;
    handover_armed = 1;
    begin_cycle = cycle;
    while (err_valid === 1'b1 && cycle - begin_cycle < 2 * HANDOVER_MARGIN)
      @(posedge clk_a or posedge clk_b or posedge clk_scan);
    set_ready(ready_then);
    polls = 0;
    status = 32'h0;
    while (status[1] !== target && polls < 50 && !finished) begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end
    if (status[1] !== target)
      fail("STATUS.RATE did not follow RATE_SEL");
    else if (handover_pending)
      handover_done();
  endtask

  // A rate change while the tracker is stopped, where no output moves.
  task automatic rate_change_stopped(input bit target);
    logic [31:0] status;
    int polls;
    write_reg(ADDR_CTRL, {30'h0, target, model_ctrl[0]});
    polls = 0;
    status = {30'h0, ~target, 1'b0};
    while (status[1] !== target && polls < 50 && !finished) begin
      read_reg(ADDR_STATUS, status);
      polls++;
    end
    if (status[1] !== target)
      fail("STATUS.RATE did not follow RATE_SEL while stopped");
    on_b = target;
  endtask

  task automatic check_last_word();
    logic [31:0] data;
    int words_then;
    int words_now;
    bit match;
    words_then = delivered_total;
    read_reg(ADDR_LAST_WORD, data);
    words_now = delivered_total;
    match = 0;
    if (words_then == 0 && data === 32'h0)
      match = 1;
    for (int i = max_int(words_then - 1, 0); i < words_now && i < LOG_LIMIT; i++)
      if (data === {1'b1, 14'h0, seq_log[i][0], seq_log[i][15:0]})
        match = 1;
    if (!match)
      fail($sformatf("LAST_WORD reads %h after %0d words", data, words_now));
  endtask

  task automatic wait_words_polling(input int count, input int every);
    int begin_cycle;
    int next_poll;
    begin_cycle = cycle;
    next_poll = cycle + every;
    while (expect_next < count && !finished) begin
      @(posedge clk_a or posedge clk_b or posedge clk_scan);
      if (cycle >= next_poll) begin
        check_last_word();
        next_poll = cycle + every;
      end
      if (cycle - begin_cycle > run_limit() * word_count) begin
        fail($sformatf("word %0d did not come", expect_next));
        return;
      end
    end
  endtask

  task automatic check_idle_set();
    int picks [0:11];
    int b;
    picks = '{0, 1, 37, 90, 128, 255, 0, 0, 0, 0, 0, 0};
    for (int i = 6; i < 12; i++)
      picks[i] = $urandom_range(N - 1);
    for (int i = 0; i < 12; i++) begin
      b = picks[i];
      check_value(ADDR_IDLE_RE + b, acc[b], 32'hFFFF_FFFF, $sformatf("idle RE of bin %0d", b));
      check_value(ADDR_IDLE_IM + b, acc[N + b], 32'hFFFF_FFFF, $sformatf("idle IM of bin %0d", b));
      check_value(ADDR_IDLE_PW + b, acc[2 * N + b], 32'hFFFF_FFFF, $sformatf("idle PW of bin %0d", b));
    end
  endtask

  // After the case's last word: no further word, the status registers, then a stop and the
  // idle bank set, which is the last dwell's.
  task automatic finish_case();
    wait_words(word_count, run_limit() * (word_count - expect_next + 1));
    wait_cycles(LATENCY_LIMIT + 200);
    if (expect_next != word_count)
      fail($sformatf("%0d of %0d words accounted for", expect_next, word_count));
    if (sample_mode == SAMPLES_REPLAY && dwells_done != predicted_count)
      fail($sformatf("%0d dwells completed, expected %0d", dwells_done, predicted_count));
    if (sample_mode == SAMPLES_PER_DWELL && dwells_done != word_count)
      fail($sformatf("%0d dwells completed, expected %0d", dwells_done, word_count));

    check_value(ADDR_DROP_COUNT, drops_total > 16'hFFFF ? 32'hFFFF : drops_total, 32'hFFFF_FFFF, "DROP_COUNT");
    check_value(ADDR_STATUS, {29'h0, overflow_model, on_b, 1'b1}, 32'hFFFF_FFFF, "STATUS while running");
    if (delivered_total > 0 && delivered_total <= LOG_LIMIT)
      check_value(ADDR_LAST_WORD, {1'b1, 14'h0, seq_log[delivered_total - 1][0],
                  seq_log[delivered_total - 1][15:0]}, 32'hFFFF_FFFF, "LAST_WORD");
    check_value(ADDR_HOLD_BINS, status_file[0], 32'hFFFF_FFFF, "HOLD_BINS");

    disable_tracking();
    wait_cycles(STOP_MARGIN + 10);
    check_value(ADDR_STATUS, {29'h0, overflow_model, on_b, 1'b0}, 32'hFFFF_FFFF, "STATUS after EN low");
    check_idle_set();
  endtask

  task automatic prepare_case();
    load_memories();
    configure();
    check_memories(4);
  endtask

  // core reset with EN high: every core-side count starts again and the tracker restarts
  task automatic core_reset_assert();
    stop_begin();
    set_ready(READY_LOW);
    sample_mode = SAMPLES_IDLE;
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_release(input int mode);
    on_b = model_ctrl[1];
    delivered_total = 0;
    drops_total = 0;
    overflow_model = 0;
    sample_mode = mode;
    sample_waiting = 1;
    pin_index = 0;
    start_expected = model_ctrl[0];
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    if (model_ctrl[0]) begin
      stop_begin();
      sample_mode = SAMPLES_IDLE;
    end
    rst_reg_n = 1'b0;
    reg_reset_time = $realtime;
    model_reset_registers();
  endtask

  // scenarios, each between the common start and finish_case

  // Throughput is counted from the dwell ends that the block shows on dif_sel, over whole
  // dwells. The run also prints the window of full activity, for the power estimate.
  task automatic run_workload();
    real samples_per_cycle;
    int frames;
    realtime busy_start;
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait (ever_started == 1);
    busy_start = $realtime;
    wait_words_polling(word_count, 3000);

    if (dwells_done == 0)
      return;
    frames = dwells_done * (guard_frames + dwell_frames);
    samples_per_cycle = real'(frames * N) / real'(end_cycle[dwells_done - 1] - start_cycle[0]);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE error_latency_cycles %0d", worst_latency);
    $display("FIGURE activity_start_ns %0d", longint'(busy_start));
    $display("FIGURE activity_end_ns %0d", longint'($realtime));
    if (latency_count != word_count)
      fail($sformatf("latency measured on %0d of %0d words", latency_count, word_count));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] expected;
    bit acked;
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_words(1, run_limit());

    // core reset with a core access outstanding, which waits and completes once after it
    fork
      check_reg(ADDR_COEF0 + 17);
      begin
        @(posedge reg_clock);
        #3.0;
        core_reset_assert();
        repeat (12) @(posedge reg_clock);
        #7.0;
        core_reset_release(SAMPLES_REPLAY);
      end
    join
    set_ready(READY_HIGH);
    check_core_reset_values();
    wait_words(1, run_limit());

    // core reset with register-side traffic during it, and a core access on the first edge after it
    wait_cycles(300);
    core_reset_assert();
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
    write_reg(ADDR_SNR_MIN, model_snr_min);
    write_reg('h0FF, 32'hFFFF_FFFF);
    check_reg('h0FF);
    repeat (3) @(posedge reg_clock);
    #(DRIVE_DELAY);
    core_reset_release(SAMPLES_REPLAY);
    reg_access(0, ADDR_COEF1 + 33, 32'h0, 1, data, acked);
    if (!acked || data !== coef_memory[N + 33])
      fail($sformatf("first access after the core reset read %h, expected %h", data, coef_memory[N + 33]));
    set_ready(READY_HIGH);
    check_core_reset_values();
    check_memories(8);
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
    wait_words(2, 2 * run_limit());

    // Register resets at several points of a core access. The access is dropped, and the access
    // on the first edge after the reset must get its own data, not the dropped one's.
    for (int trial = 0; trial < 5; trial++) begin
      reg_reset_time = WATCHDOG_NS;
      fork
        begin
          reg_access(0, ADDR_COEF0 + 5 + trial, 32'h0, 0, data, acked);
          if (acked && last_ack_time > reg_reset_time)
            fail($sformatf("an access cut by register reset %0d was acknowledged", trial));
          else if (acked && data !== coef_memory[5 + trial])
            fail($sformatf("read before register reset %0d gave %h", trial, data));
        end
        begin
          @(posedge reg_clock);
          #(DRIVE_DELAY);
          repeat (trial < 4 ? 1 + trial : 6) @(posedge reg_clock);
          #3.0;
          reg_abandon = 1;
          reg_reset_assert();
          wait (request_pending == 0);
          reg_abandon = 0;
          repeat (2 + trial % 2) @(posedge reg_clock);
          #(DRIVE_DELAY);
          rst_reg_n = 1'b1;
          reg_access(0, ADDR_COEF1 + 77 + trial, 32'h0, 1, data, acked);
          expected = coef_memory[N + 77 + trial];
          if (!acked || data !== expected)
            fail($sformatf("first access after register reset %0d read %h, expected %h", trial, data, expected));
        end
      join
      if (trial == 0) begin
        for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
          check_reg(address);
        wait_cycles(STOP_MARGIN + 10);
        check_value(ADDR_STATUS, 32'h0, 32'h0000_0001, "STATUS.RUNNING after EN fell");
        rate_change_stopped(0);
      end
    end

    // the same while a rate change has the core clock stopped with the access in flight
    for (int trial = 0; trial < 3; trial++) begin
      reg_reset_time = WATCHDOG_NS;
      write_reg(ADDR_CTRL, 32'h2);
      fork
        begin
          reg_access(0, ADDR_COEF0 + 20 + trial, 32'h0, 0, data, acked);
          if (acked && last_ack_time > reg_reset_time)
            fail($sformatf("an access cut by register reset %0d in a rate change was acknowledged", trial));
          else if (acked && data !== coef_memory[20 + trial])
            fail($sformatf("read in rate change %0d gave %h", trial, data));
        end
        begin
          @(posedge reg_clock);
          #(DRIVE_DELAY);
          repeat (1 + trial) @(posedge reg_clock);
          #3.0;
          reg_abandon = 1;
          reg_reset_assert();
          wait (request_pending == 0);
          reg_abandon = 0;
          repeat (2) @(posedge reg_clock);
          #(DRIVE_DELAY);
          rst_reg_n = 1'b1;
          reg_access(0, ADDR_COEF1 + 90 + trial, 32'h0, 1, data, acked);
          expected = coef_memory[N + 90 + trial];
          if (!acked || data !== expected)
            fail($sformatf("first access after register reset %0d in a rate change read %h, expected %h", trial,
                           data, expected));
        end
      join
      rate_change_stopped(0);
    end

    // a configuration write held over a register reset is taken once after it
    fork
      write_reg(ADDR_GUARD, 32'h9);
      begin
        @(posedge reg_clock);
        #3.0;
        reg_reset_assert();
        repeat (3) @(posedge reg_clock);
        #7.0;
        rst_reg_n = 1'b1;
      end
    join
    check_reg(ADDR_GUARD);
    check_memories(8);

    // configuration and tracking again from the register side's reset values
    rate_change_stopped(1);
    configure();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
  endtask

  task automatic run_rate();
    enable(SAMPLES_PER_DWELL);
    set_ready(READY_HIGH);
    wait_words(1, run_limit());

    // two words waiting, then a rate change in the middle of dwell 3 with err_ready toggling
    set_ready(READY_LOW);
    wait_dwells(3, run_limit());
    wait_cycles(LATENCY_LIMIT);
    if (err_valid !== 1'b1)
      fail("no word waiting before the rate change");
    restart_dwell = dwells_done;
    rate_change(1, READY_RANDOM);
    wait_words(4, 2 * run_limit());

    // a rate change shortly after a dwell's end: that dwell's word must still leave
    set_ready(READY_HIGH);
    wait_dwells(5, run_limit());
    wait_cycles(40);
    restart_dwell = dwells_done;
    rate_change(0, READY_RANDOM);
  endtask

  // Drops come in pairs and the words that leave keep their axes. Word 4 finds the
  // stream full, then room opens before word 5, which must still be dropped. Later 9 and 10
  // are dropped with the stream full throughout. A rate change falls among the first drops.
  task automatic run_backpressure();
    drops_allowed = 1;
    enable(SAMPLES_PER_DWELL);
    set_ready(READY_HIGH);
    wait_words(2, 2 * run_limit());

    set_ready(READY_LOW);
    wait_dwells(5, 4 * run_limit());
    wait_cycles(dwell_length / 2);
    restart_dwell = dwells_done;
    rate_change(1, READY_LOW);
    check_value(ADDR_STATUS, 32'h4, 32'h4, "OVERFLOW after the first drop");
    check_value(ADDR_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROP_COUNT after the first drop");
    set_ready(READY_RANDOM);
    wait_words(7, 4 * run_limit());
    check_last_word();

    set_ready(READY_LOW);
    wait_dwells(11, 6 * run_limit());
    wait_cycles(LATENCY_LIMIT + 40);
    set_ready(READY_RANDOM);
    wait_words_polling(word_count, 1500);
    if (skipped != 4)
      fail($sformatf("%0d words dropped, expected 4", skipped));

    // OVERFLOW clears only on a 1 in bit 2, and the drop count stays
    write_reg(ADDR_STATUS, 32'hFFFF_FFFB);
    check_value(ADDR_STATUS, 32'h4, 32'h4, "OVERFLOW after writing 0");
    write_reg(ADDR_STATUS, 32'h4);
    check_value(ADDR_STATUS, 32'h0, 32'h4, "OVERFLOW after writing 1");
  endtask

  task automatic run_gaps();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_words_polling(word_count, 2500);
  endtask

  // A cleared bin table first, then GUARD 0 and DWELL 0 with bin 37 passing and fading
  // and bin 90 masked
  task automatic run_bins();
    int unmapped [0:8];
    write_reg(ADDR_GUARD, 32'h0);
    check_reg(ADDR_GUARD);
    write_reg(ADDR_GUARD, 32'h2);
    check_reg(ADDR_GUARD);
    write_reg(ADDR_GUARD, 32'h1FE);
    check_reg(ADDR_GUARD);
    write_reg(ADDR_DWELL, 32'h0);
    check_reg(ADDR_DWELL);
    write_reg(ADDR_DWELL, 32'h1_0000);
    check_reg(ADDR_DWELL);
    write_reg(ADDR_DWELL, 32'hFFFF);
    check_reg(ADDR_DWELL);
    write_reg(ADDR_SNR_MIN, 32'h1234_5678);
    check_reg(ADDR_SNR_MIN);
    write_reg(ADDR_SCALE, 32'hFF);
    check_reg(ADDR_SCALE);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
    check_reg(ADDR_CTRL);

    // read-only and unmapped addresses
    unmapped = '{'h006, 'h014, 'h3FF, 'h600, 'h7FF, 'h900, 'hBFF, 'hF00, 'hFFF};
    write_reg(ADDR_LAST_WORD, 32'hFFFF_FFFF);
    write_reg(ADDR_HOLD_BINS, 32'hFFFF_FFFF);
    write_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFB);
    check_core_reset_values();
    write_reg(ADDR_IDLE_RE + 3, 32'h1234_5678);
    write_reg('h006, 32'hFFFF_FFFF);
    write_reg('h600, 32'hFFFF_FFFF);
    write_reg('hF00, 32'hFFFF_FFFF);
    for (int i = 0; i < 9; i++)
      check_reg(unmapped[i]);
    slow_access(0, ADDR_GUARD, 32'h0, 2);
    slow_access(1, ADDR_BIN + 7, bin_memory[7], 3);
    slow_access(0, 'hF00, 32'h0, 1);

    configure();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    finish_case();

    load_case("masked");
    prepare_case();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
  endtask

  task automatic run_saturate();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
  endtask

  // Writes of the same value, aimed at the address that the datapath reads about when the
  // write arrives. The coef read follows the sample index at the input. The bin table is read
  // in the last frame, bin bitrev(k) at a fixed delay after the dwell's end, and its last read
  // comes about 50 cycles before the word (weighting tail and divides). That delay, less the
  // write's crossing time of about 10 cycles, is swept over 33 cycles around the value that
  // the measured latency gives.
  task automatic collide_traffic();
    int turn;
    int sweep_coef;
    int sweep_bin;
    int estimate;
    int since_end;
    int offset;
    int position;
    logic [31:0] data;
    bit acked;
    turn = 0;
    sweep_coef = 0;
    sweep_bin = 0;
    while (!collide_stop && !finished) begin
      @(posedge reg_clock);
      #(DRIVE_DELAY);
      estimate = latency_count > 0 ? last_latency : 336;
      since_end = dwells_done > 0 ? cycle - end_cycle[dwells_done - 1] : 1 << 20;
      offset = estimate - N - 63 + sweep_bin - 16;
      position = since_end - offset;
      turn++;
      if (position >= 0 && position < N && since_end < estimate) begin
        reg_access(1, ADDR_BIN + bitrev(position), bin_memory[bitrev(position)], 1, data, acked);
        aimed_bin++;
        sweep_bin = (sweep_bin + 1) % 33;
      end else if (turn % 5 == 0) begin
        check_reg(ADDR_COEF0 + $urandom_range(2 * N - 1));
        check_reg(ADDR_BIN + $urandom_range(N - 1));
        read_reg(ADDR_IDLE_PW + $urandom_range(N - 1), data);
      end else begin
        position = (pin_index + sweep_coef + N - 2) % N + (turn % 2) * N;
        reg_access(1, ADDR_COEF0 + position, coef_memory[position], 1, data, acked);
        aimed_coef++;
        sweep_coef = (sweep_coef + 1) % 16;
      end
    end
  endtask

  task automatic run_collide();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    collide_stop = 0;
    fork
      collide_traffic();
      begin
        wait_words(word_count, run_limit() * word_count);
        collide_stop = 1;
      end
    join
    $display("collide: %0d coef writes and %0d bin writes aimed at the read address", aimed_coef, aimed_bin);

    // then stops that leave the sequencer's index at 1, each followed by a start
    disable_tracking();
    wait_cycles(STOP_MARGIN + 10);
    restart_at_index_one();
  endtask

  // Nothing from before EN low may leave after the next start.
  task automatic run_disable();
    int measured;
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_words(2, 2 * run_limit());
    measured = last_latency;

    // two words waiting, a third on its way and the next dwell at the input
    set_ready(READY_LOW);
    wait_dwells(4, 2 * run_limit());
    wait_cycles(LATENCY_LIMIT);
    wait_dwells(5, 2 * run_limit());
    wait_cycles(150);
    if (err_valid !== 1'b1)
      fail("no word waiting before EN low");
    disable_tracking();
    set_ready(READY_HIGH);
    wait_cycles(2 * LATENCY_LIMIT);
    check_value(ADDR_STATUS, 32'h0, 32'h5, "STATUS after EN low with words waiting");
    check_value(ADDR_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after EN low");
    enable(SAMPLES_REPLAY);
    wait_words(2, 2 * run_limit());

    // EN low while the word is in the divides
    wait_dwells(3, 2 * run_limit());
    wait_cycles(max_int(measured - 40, 0));
    disable_tracking();
    wait_cycles(2 * LATENCY_LIMIT);
    enable(SAMPLES_REPLAY);
    wait_words(1, 2 * run_limit());

    // EN low in the middle of a dwell, and a quick start again
    wait_cycles(600);
    disable_tracking();
    wait_cycles(STOP_MARGIN + 60);
    enable(SAMPLES_REPLAY);
  endtask

  // EN low is aimed so that the tracker stops on the second edge of a frame, which leaves the
  // sequencer's index at 1, and EN comes back some time later. The write leaves on a clk_reg
  // edge and crosses to clk_a, so the stop is the first clk_a edge that comes a settling time
  // after the write, and only frames whose second edge falls well between two such points can
  // be hit. Every round narrows the bounds on that time from the stop it saw, and aims at the
  // frame ahead that lies best for the middle of the bounds. The index left is one less than
  // the stop's edge in the frame, since the stop takes the edge that would capture that
  // position, and the rounds that left it at 1 are counted.
  task automatic restart_at_index_one();
    realtime settle_low;
    realtime settle_high;
    realtime settle;
    realtime target;
    realtime issue;
    realtime miss;
    realtime best_miss;
    realtime best_issue;
    realtime seen;
    int frame_start;
    int best_frame;
    int index_left;
    int hits;
    logic [31:0] data;
    bit acked;
    // wide bounds for the first round
    settle_low = 0.0;
    settle_high = 20.0 * period_a;
    hits = 0;
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    for (int round = 0; round < INDEX_ROUNDS && !finished; round++) begin
      wait_start($sformatf("in round %0d", round));
      wait_words(2, 2 * run_limit());

      // frames start every N cycles from the run's first dwell
      settle = (settle_low + settle_high) / 2.0;
      frame_start = start_cycle[0] + ((cycle - start_cycle[0]) / N + 1) * N;
      best_miss = REG_PERIOD;
      best_frame = frame_start;
      best_issue = 0.0;
      for (int ahead = 0; ahead < INDEX_FRAMES; ahead++) begin
        target = cycle_time + (frame_start + N * ahead + 2 - cycle) * period_a;
        issue = rise_reg + DRIVE_DELAY + $floor((target - settle - rise_reg - DRIVE_DELAY) / REG_PERIOD) * REG_PERIOD;
        miss = target - settle - issue - period_a / 2.0;
        if (miss < 0.0)
          miss = -miss;
        if (issue > $realtime + REG_PERIOD && miss < best_miss) begin
          best_miss = miss;
          best_frame = frame_start + N * ahead;
          best_issue = issue;
        end
      end
      frame_start = best_frame;
      #(best_issue - $realtime);
      stop_begin();
      stop_seen_cycle = -1;
      reg_access(1, ADDR_CTRL, {30'h0, model_ctrl[1], 1'b0}, 1, data, acked);
      sample_mode = SAMPLES_IDLE;
      wait_cycles(STOP_MARGIN);
      if (stop_seen_cycle < 0) begin
        fail($sformatf("dif_sel did not fall to 00 in round %0d", round));
        return;
      end

      // the stop is the first edge at least the settling time after the write
      seen = cycle_time + (stop_seen_cycle - cycle) * period_a - best_issue;
      if (seen - period_a > settle_low)
        settle_low = seen - period_a;
      if (seen < settle_high)
        settle_high = seen;
      if (settle_low >= settle_high) begin
        settle_low = seen - period_a;
        settle_high = seen;
      end
      index_left = (stop_seen_cycle - frame_start - 1 + N) % N;
      if (index_left == 1)
        hits++;
      $display("round %0d: stop on edge %0d of the frame, %0.1f ns after the EN write, index %0d", round,
               stop_seen_cycle - frame_start, seen, index_left);

      // a different pause before each start
      wait_cycles(STOP_MARGIN + 37 * round);
      enable(SAMPLES_REPLAY);
    end

    wait_start("after the last round");
    if (hits == 0)
      fail($sformatf("none of %0d rounds left the sequencer's index at 1", INDEX_ROUNDS));
  endtask

  // The core holds a prior set, then the case's set is written and EN follows at once, so the
  // first dwell shows whether EN waited for the configuration. The PHASE write starts a
  // transfer to the core and the SCALE write just after it needs the next one. A third set is
  // written one frame into the dwell that update.hex names, and is used from the next dwell on.
  task automatic run_reconfigure();
    read_case_file("tests/cases/reconfigure/prior.hex");
    read_case_file("tests/cases/reconfigure/update.hex");
    if (errors > 0)
      finish_run();
    $readmemh("tests/cases/reconfigure/prior.hex", prior);
    $readmemh("tests/cases/reconfigure/update.hex", update);
    write_configuration(prior[0], prior[1], prior[2], prior[3], prior[4]);
    repeat (40) @(posedge reg_clock);
    write_reg(ADDR_GUARD, params[0]);
    write_reg(ADDR_DWELL, params[1]);
    write_reg(ADDR_SNR_MIN, params[2]);
    repeat (40) @(posedge reg_clock);

    write_reg(ADDR_PHASE, params[3]);
    write_reg(ADDR_SCALE, params[4]);
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);

    wait_dwells(update[0], run_limit() * update[0]);
    wait_cycles(N);
    write_configuration(update[1], update[2], update[3], update[4], update[5]);
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
  endtask

  // The word count of the run before stays until dif_sel leaves 00, so each run waits for that.
  task automatic wait_start(input string what);
    int begin_cycle;
    begin_cycle = cycle;
    while (stopping && !finished) begin
      @(posedge clk_a or posedge clk_b);
      if (cycle - begin_cycle > 2000) begin
        fail($sformatf("the tracker did not start %s", what));
        return;
      end
    end
  endtask

  task automatic check_axes(input string what);
    if (dwells_done < 2)
      fail($sformatf("dif_sel did not move from azimuth to elevation %s", what));
  endtask

  // clk_a has been held low since time 0. The first access after the resets is a table write,
  // which only the register port's time-out ends, and the core starts on clk_b alone when
  // RATE_SEL is written. Register resets alone follow at rate B. Then the same case runs on
  // clk_a alone after a second reset of both sides, and then each clock stops low while the
  // core runs on it, with the tracker stopped, and RATE_SEL moves to the other one. Each
  // stopped clock starts again in the middle of a later run, and the words must not notice.
  task automatic run_oneclock();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_start("on clk_b alone");
    finish_case();
    check_axes("on clk_b alone");
    register_resets_on_clk_b();

    // both resets, clk_b stopped in them and clk_a started for the first time
    core_reset_assert();
    reg_reset_assert();
    repeat (4) @(posedge reg_clock);
    clk_b_alive = 0;
    repeat (2) @(posedge reg_clock);
    clk_a_alive = 1;
    repeat (4) @(posedge reg_clock);
    #(DRIVE_DELAY);
    rst_reg_n = 1'b1;
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
    core_reset_release(SAMPLES_IDLE);
    expect_core_clock(0, "with clk_b held low in the reset");
    check_core_reset_values();
    prepare_case();
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_start("on clk_a alone");
    wait_words(2, 2 * run_limit());
    clk_b_alive = 1;
    finish_case();
    check_axes("on clk_a alone");

    // clk_a stops while the core runs on it
    clk_a_alive = 0;
    repeat (3) @(posedge reg_clock);
    write_reg(ADDR_CTRL, 32'h2);
    expect_core_clock(1, "after clk_a stopped");
    enable(SAMPLES_REPLAY);
    wait_start("after clk_a stopped");
    wait_words(2, 2 * run_limit());
    clk_a_alive = 1;
    wait_words(3, run_limit());
    check_axes("after clk_a stopped");
    disable_tracking();
    wait_cycles(STOP_MARGIN + 10);

    // and clk_b the same way, with the whole case after it
    clk_b_alive = 0;
    repeat (3) @(posedge reg_clock);
    write_reg(ADDR_CTRL, 32'h0);
    expect_core_clock(0, "after clk_b stopped");
    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_start("after clk_b stopped");
  endtask

  // Both resets together with clk_a held low, released at once. The bench counts core cycles
  // on clk_b, the only sample clock that runs.
  task automatic dead_clock_resets();
    stop_begin();
    set_ready(READY_LOW);
    sample_mode = SAMPLES_IDLE;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_reset_time = $realtime;
    model_reset_registers();
    repeat (DEAD_RESET_CYCLES) @(posedge reg_clock);
    #(DRIVE_DELAY);
    on_b = 1;
    delivered_total = 0;
    drops_total = 0;
    overflow_model = 0;
    reg_judging = 1;
    core_judging = 1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // RATE_SEL is still A after the resets, so clk_core cannot start, and software's first
  // access is the first table write. Its outcome is open, so the table word is marked
  // unknown and loaded again. Without the time-out the port stays busy, and both resets are
  // given again so that the run can go on to the register reset below.
  task automatic power_up_dead_clock();
    bit acked;
    dead_clock_resets();
    timed_access(1, ADDR_COEF0, case_coef[0], 0, "at power-up with clk_a held low", acked);
    if (acked && request_waited < REG_TIMEOUT_CYCLES)
      fail($sformatf("the write at power-up with clk_a held low was acknowledged after %0d clk_reg cycles, before the time-out",
                     request_waited));
    coef_known[0] = 0;
    if (!acked) begin
      $display("both resets again to free the register port");
      dead_clock_resets();
    end

    write_reg(ADDR_CTRL, 32'h2);
    expect_core_clock(1, "after the first table write at power-up");
    check_core_reset_values();
  endtask

  // A register reset alone returns RATE_SEL to A while the core runs on clk_b, so clk_core is
  // handed to the stopped clk_a and stops. The STATUS read on the first edge after the reset
  // must still be acknowledged, and the tracker must come back at rate B after CTRL is written.
  task automatic register_resets_on_clk_b();
    string what;
    bit acked;
    for (int low_cycles = 2; low_cycles <= 6; low_cycles++) begin
      what = $sformatf("after a register reset of %0d cycles", low_cycles);
      enable(SAMPLES_REPLAY);
      set_ready(READY_HIGH);
      wait_start(what);
      wait_words(2, 2 * run_limit());

      reg_reset_assert();
      repeat (low_cycles) @(posedge reg_clock);
      #(DRIVE_DELAY);
      rst_reg_n = 1'b1;
      timed_access(0, ADDR_STATUS, 32'h0, 1, what, acked);
      if (!acked)
        finish_run();

      write_reg(ADDR_CTRL, 32'h2);
      expect_core_clock(1, what);
      configure();
    end

    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
    wait_start("after the last register reset");
    finish_case();
    check_axes("after the register resets");
  endtask

  // Scan mode with scan_en low: clk_scan clocks both sides of the register port and the
  // whole core, and both reset pins act directly.
  task automatic run_scan();
    logic [31:0] data;
    bit acked;
    slow_access(0, ADDR_PHASE, 32'h0, 3);
    slow_access(1, ADDR_COEF1 + 9, coef_memory[N + 9], 2);
    slow_access(0, ADDR_BIN + 200, 32'h0, 2);

    // A short register reset at each step of a coefficient write, with a bin write on the
    // first edge after it. Whether the cut write lands is open, but it must not land anywhere
    // else, and the bin write goes to the bin table alone. The pulse fits between two edges,
    // which only scan allows because the reset pin then bypasses its synchronizer.
    for (int step = 2; step < 14; step++) begin
      reg_reset_time = WATCHDOG_NS;
      fork
        begin
          reg_access(1, ADDR_COEF0 + 100 + step, 32'h5A5A_0000 + step, 0, data, acked);
          if (acked && last_ack_time > reg_reset_time)
            fail($sformatf("an access cut by scan register reset %0d was acknowledged", step));
          else if (!acked)
            coef_known[100 + step] = 0;
        end
        begin
          @(posedge reg_clock);
          #(DRIVE_DELAY);
          repeat (step) @(posedge reg_clock);
          #3.0;
          abandon_now = 1;
          reg_reset_assert();
          wait (request_pending == 0);
          abandon_now = 0;
          #5.0;
          rst_reg_n = 1'b1;
          #1.0;
          reg_access(1, ADDR_BIN + 40 + step, 32'h0001_0000 * step + 32'h3, 1, data, acked);
          if (!acked)
            fail($sformatf("no reg_ack for the bin write after scan register reset %0d", step));
        end
      join
    end
    for (int step = 2; step < 14; step++) begin
      check_reg(ADDR_COEF0 + 40 + step);
      check_reg(ADDR_BIN + 40 + step);
    end

    // configuration is back at its reset values, memories are kept
    for (int address = ADDR_CTRL; address <= ADDR_SCALE; address++)
      check_reg(address);
    check_memories(4);
    load_memories();
    configure();

    // core reset from its pin
    core_reset_assert();
    repeat (3) @(posedge reg_clock);
    #(DRIVE_DELAY);
    core_reset_release(SAMPLES_IDLE);
    check_core_reset_values();

    enable(SAMPLES_REPLAY);
    set_ready(READY_HIGH);
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "resets", "disable", "oneclock": case_name = "restart";
      "bins": case_name = "cleared";
      default: case_name = test_name;
    endcase
    @(posedge reg_clock);
    load_case(case_name);
    case (test_name)
      "oneclock": power_up_dead_clock();
      default: power_up(case_rate_b);
    endcase
    prepare_case();
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "rate": run_rate();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "bins": run_bins();
      "saturate": run_saturate();
      "collide": run_collide();
      "disable": run_disable();
      "reconfigure": run_reconfigure();
      "scan": run_scan();
      "oneclock": run_oneclock();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    finish_case();
    finish_run();
  end

endmodule
