// Unit testbench of mpt_regs
`timescale 1ns/1ps

module regs_tb;

  localparam realtime REG_HALF = 10.0;
  localparam realtime CORE_NOMINAL_HALF = 4.1665;
  localparam realtime CORE_SLOW_HALF = 100.0;
  localparam realtime CORE_FAST_HALF = 1.0;
  localparam int ACCESS_TIMEOUT = 4000;

  logic        clk_reg;
  logic        clk_core;
  logic        rst_reg_n;
  logic        rst_core_n;

  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        rate_sel;

  logic        run_request;
  logic        rate_sel_core;
  logic [7:0]  cfg_guard;
  logic [15:0] cfg_dwell;
  logic [15:0] cfg_snr_min;
  logic [15:0] cfg_phase_cos;
  logic [15:0] cfg_phase_sin;
  logic [3:0]  cfg_scale;

  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        bin_req;
  logic        bin_we;
  logic [7:0]  bin_addr;
  logic [31:0] bin_wdata;
  logic        bin_done;
  logic [31:0] bin_rdata;
  logic        bank_req;
  logic [9:0]  bank_addr;
  logic        bank_done;
  logic [31:0] bank_rdata;

  logic        clear_overflow;
  logic        status_running;
  logic        status_rate;
  logic        status_overflow;
  logic [15:0] drop_count;
  logic [15:0] last_seq;
  logic        last_axis;
  logic        word_seen;
  logic [8:0]  hold_bins;

  mpt_regs dut (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .rate_sel        (rate_sel),
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .run_request     (run_request),
    .rate_sel_core   (rate_sel_core),
    .cfg_guard       (cfg_guard),
    .cfg_dwell       (cfg_dwell),
    .cfg_snr_min     (cfg_snr_min),
    .cfg_phase_cos   (cfg_phase_cos),
    .cfg_phase_sin   (cfg_phase_sin),
    .cfg_scale       (cfg_scale),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .bin_req         (bin_req),
    .bin_we          (bin_we),
    .bin_addr        (bin_addr),
    .bin_wdata       (bin_wdata),
    .bin_done        (bin_done),
    .bin_rdata       (bin_rdata),
    .bank_req        (bank_req),
    .bank_addr       (bank_addr),
    .bank_done       (bank_done),
    .bank_rdata      (bank_rdata),
    .clear_overflow  (clear_overflow),
    .status_running  (status_running),
    .status_rate     (status_rate),
    .status_overflow (status_overflow),
    .drop_count      (drop_count),
    .last_seq        (last_seq),
    .last_axis       (last_axis),
    .word_seen       (word_seen),
    .hold_bins       (hold_bins)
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

  // clocks
  realtime core_half;
  bit      core_clock_on;

  initial begin
    clk_reg = 1'b0;
    forever begin
      #(REG_HALF);
      clk_reg = !clk_reg;
    end
  end

  initial begin
    clk_core = 1'b0;
    core_half = CORE_NOMINAL_HALF;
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

  // memories behind the three access buses
  localparam int COEF_LATENCY = 2;
  localparam int BIN_LATENCY = 0;
  localparam int BANK_LATENCY = 3;

  logic [31:0] coef_mem [512];
  logic [31:0] bin_mem [256];

  function automatic logic [31:0] bank_word(input logic [9:0] address);
    return 32'hBA000000 | (32'(address) * 32'd40503);
  endfunction

  int          coef_count;
  int          bin_count;
  int          bank_count;
  int          coef_wait;
  int          bin_wait;
  int          bank_wait;
  bit          coef_busy;
  bit          bin_busy;
  bit          bank_busy;
  logic [8:0]  coef_addr_held;
  logic        coef_we_held;
  logic [31:0] coef_wdata_held;
  logic [7:0]  bin_addr_held;
  logic        bin_we_held;
  logic [31:0] bin_wdata_held;
  logic [9:0]  bank_addr_held;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      coef_busy = 1'b0;
      coef_done <= 1'b0;
    end else begin
      coef_done <= 1'b0;
      if (coef_busy) begin
        check(coef_addr == coef_addr_held && coef_we == coef_we_held && coef_wdata == coef_wdata_held,
              "bus held", "coef request changed before done");
        check(!coef_req, "bus one outstanding", "coef request while busy");
        if (coef_wait == 0) begin
          coef_busy = 1'b0;
          coef_done <= 1'b1;
          coef_rdata <= coef_mem[coef_addr];
          if (coef_we) begin
            coef_mem[coef_addr] = coef_wdata;
          end
        end else begin
          coef_wait--;
        end
      end else if (coef_req) begin
        coef_count++;
        coef_busy = 1'b1;
        coef_wait = COEF_LATENCY;
        coef_addr_held = coef_addr;
        coef_we_held = coef_we;
        coef_wdata_held = coef_wdata;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bin_busy = 1'b0;
      bin_done <= 1'b0;
    end else begin
      bin_done <= 1'b0;
      if (bin_busy) begin
        check(bin_addr == bin_addr_held && bin_we == bin_we_held && bin_wdata == bin_wdata_held,
              "bus held", "bin request changed before done");
        check(!bin_req, "bus one outstanding", "bin request while busy");
        if (bin_wait == 0) begin
          bin_busy = 1'b0;
          bin_done <= 1'b1;
          bin_rdata <= bin_mem[bin_addr];
          if (bin_we) begin
            bin_mem[bin_addr] = bin_wdata;
          end
        end else begin
          bin_wait--;
        end
      end else if (bin_req) begin
        bin_count++;
        bin_busy = 1'b1;
        bin_wait = BIN_LATENCY;
        bin_addr_held = bin_addr;
        bin_we_held = bin_we;
        bin_wdata_held = bin_wdata;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_busy = 1'b0;
      bank_done <= 1'b0;
    end else begin
      bank_done <= 1'b0;
      if (bank_busy) begin
        check(bank_addr == bank_addr_held, "bus held", "bank request changed before done");
        check(!bank_req, "bus one outstanding", "bank request while busy");
        if (bank_wait == 0) begin
          bank_busy = 1'b0;
          bank_done <= 1'b1;
          bank_rdata <= bank_word(bank_addr);
        end else begin
          bank_wait--;
        end
      end else if (bank_req) begin
        bank_count++;
        bank_busy = 1'b1;
        bank_wait = BANK_LATENCY;
        bank_addr_held = bank_addr;
      end
    end
  end

  // overflow clears seen by the error stream
  int clear_count;

  always @(posedge clk_core) begin
    if (rst_core_n && clear_overflow) begin
      clear_count++;
    end
  end

  // port monitors
  int  ack_count;
  bit  ack_last;

  always @(posedge clk_reg) begin
    bit req_seen;
    req_seen = reg_req;
    #1;
    if (reg_ack) begin
      ack_count++;
      check(!ack_last, "ack pulse", "reg_ack high for two cycles");
      check(req_seen, "ack pulse", "reg_ack without reg_req");
    end
    ack_last = reg_ack;
  end

  always @(posedge clk_reg or negedge clk_reg) begin
    #1;
    if (!rst_reg_n) begin
      check(!reg_ack, "no ack in reset", "reg_ack high while the register side is in reset");
    end
  end

  // the core copy is at its reset values whenever it is not valid
  bit reset_seen;

  always @(negedge rst_core_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk_core) begin
    if (reset_seen && !dut.u_core.config_valid) begin
      check(cfg_guard == 8'd3 && cfg_dwell == 16'd1 && cfg_snr_min == 16'h0100 && cfg_phase_cos == 16'h7FFF &&
            cfg_phase_sin == 16'h0000 && cfg_scale == 4'd0, "core config reset", "core copy not at its reset values");
    end
  end

  // no unknown control output once out of reset, for four-state simulators
  always @(negedge clk_reg) begin
    if (reset_seen && rst_reg_n) begin
      check(!$isunknown({reg_ack, reg_rdata, rate_sel}), "known outputs", "unknown register-side output");
    end
  end

  always @(negedge clk_core) begin
    if (reset_seen && rst_core_n) begin
      check(!$isunknown({run_request, rate_sel_core, coef_req, bin_req, bank_req, clear_overflow,
                         cfg_guard, cfg_dwell, cfg_snr_min, cfg_phase_cos, cfg_phase_sin, cfg_scale}),
            "known outputs", "unknown core-side output");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      check(!coef_req && !bin_req && !bank_req, "no bus request in reset", "access bus request while the core is in reset");
    end
  end

  // processor
  bit processor_drop;

  task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit acked);
    int cycles;
    acked = 1'b0;
    rdata = 'x;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (processor_drop || cycles == ACCESS_TIMEOUT) begin
        break;
      end
      cycles++;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    check(acked || processor_drop, "access answered", $sformatf("no reg_ack for address %03h", address));

    // reg_req stays low for one cycle before the next access
    if (acked) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    access(1'b1, address, data, rdata, acked);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] rdata);
    bit acked;
    access(1'b0, address, 32'd0, rdata, acked);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read_reg(address, rdata);
    check(rdata === expected, name, $sformatf("address %03h read %08h, expected %08h", address, rdata, expected));
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge clk_reg);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // expected configuration in the core
  logic [7:0]  want_guard;
  logic [15:0] want_dwell;
  logic [15:0] want_snr_min;
  logic [15:0] want_phase_cos;
  logic [15:0] want_phase_sin;
  logic [3:0]  want_scale;

  function automatic bit core_config_is_wanted();
    return cfg_guard == want_guard && cfg_dwell == want_dwell && cfg_snr_min == want_snr_min &&
           cfg_phase_cos == want_phase_cos && cfg_phase_sin == want_phase_sin && cfg_scale == want_scale;
  endfunction

  function automatic string core_config_text();
    return $sformatf("core holds %02h %04h %04h %04h %04h %01h, expected %02h %04h %04h %04h %04h %01h",
                     cfg_guard, cfg_dwell, cfg_snr_min, cfg_phase_cos, cfg_phase_sin, cfg_scale,
                     want_guard, want_dwell, want_snr_min, want_phase_cos, want_phase_sin, want_scale);
  endfunction

  task automatic want_reset_config();
    want_guard = 8'd3;
    want_dwell = 16'd1;
    want_snr_min = 16'h0100;
    want_phase_cos = 16'h7FFF;
    want_phase_sin = 16'h0000;
    want_scale = 4'd0;
  endtask

  task automatic write_config(input int seed);
    want_guard = 8'(4 + seed % 200);
    want_dwell = 16'(2 + seed * 37);
    want_snr_min = 16'(16'h0180 + seed);
    want_phase_cos = 16'(16'h5A82 - seed);
    want_phase_sin = 16'(16'hA57E + seed);
    want_scale = 4'(seed + 1);
    write_reg(12'h001, {24'd0, want_guard});
    write_reg(12'h002, {16'd0, want_dwell});
    write_reg(12'h003, {16'd0, want_snr_min});
    write_reg(12'h004, {want_phase_sin, want_phase_cos});
    write_reg(12'h005, {28'd0, want_scale});
  endtask

  // The core copy must be the configuration written before EN when run_request first rises.
  task automatic enable_and_check(input string name);
    int cycles;
    write_reg(12'h000, 32'h1);
    cycles = 0;
    while (!run_request && cycles < ACCESS_TIMEOUT) begin
      @(posedge clk_core or posedge clk_reg);
      cycles++;
    end
    check(run_request === 1'b1, name, "run_request did not rise after EN");
    check(core_config_is_wanted(), name, core_config_text());
    @(negedge clk_reg);
  endtask

  task automatic wait_config_settled();
    int cycles;
    cycles = 0;
    while (!(dut.u_core.config_valid && core_config_is_wanted()) && cycles < ACCESS_TIMEOUT) begin
      @(negedge clk_reg);
      cycles++;
    end
  endtask

  // resets
  task automatic reset_both();
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    #3;
    rst_reg_n = 1'b0;
    rst_core_n = 1'b0;
    reg_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  // one pass of core accesses of every kind
  task automatic core_access_set(input int seed, input string name);
    logic [8:0]  coef_index;
    logic [7:0]  bin_index;
    logic [9:0]  bank_index;
    int          earlier;

    for (int i = 0; i < 4; i++) begin
      coef_index = 9'(seed * 67 + i * 131);
      bin_index = 8'(seed * 29 + i * 71);
      write_reg(12'h400 + 12'(coef_index), 32'hC0EF0000 ^ {seed[7:0], 15'd0, coef_index});
      write_reg(12'h800 + 12'(bin_index), 32'hB1B00000 ^ {seed[7:0], 16'd0, bin_index});
    end
    for (int i = 0; i < 4; i++) begin
      coef_index = 9'(seed * 67 + i * 131);
      bin_index = 8'(seed * 29 + i * 71);
      expect_reg(12'h400 + 12'(coef_index), coef_mem[coef_index], name);
      expect_reg(12'h800 + 12'(bin_index), bin_mem[bin_index], name);
    end

    for (int field = 0; field < 3; field++) begin
      bank_index = {2'(field), 8'(seed * 13 + field * 50)};
      expect_reg(12'hC00 + 12'(bank_index), bank_word(bank_index), name);
    end

    // idle bank writes are answered without a bank request
    earlier = bank_count;
    write_reg(12'hD05, 32'hFFFFFFFF);
    check(bank_count == earlier, "bank write ignored", "a write to the idle bank reached the bank bus");

    // status registers and the overflow clear
    status_running = seed[0];
    status_rate = seed[1];
    status_overflow = !seed[0];
    drop_count = 16'(16'h1234 + seed);
    last_seq = 16'(16'hBEEF - seed);
    last_axis = seed[1];
    word_seen = 1'b1;
    hold_bins = 9'(9'h155 + seed);
    expect_reg(12'h010, {29'd0, status_overflow, status_rate, status_running}, "status read");
    expect_reg(12'h011, {word_seen, 14'd0, last_axis, last_seq}, "status read");
    expect_reg(12'h012, {16'd0, drop_count}, "status read");
    expect_reg(12'h013, {23'd0, hold_bins}, "status read");

    earlier = clear_count;
    write_reg(12'h010, 32'h4);
    core_cycles(2);
    check(clear_count == earlier + 1, "overflow clear", "a write of 1 to STATUS bit 2 gave no single clear pulse");
    earlier = clear_count;
    write_reg(12'h010, 32'hFFFFFFFB);
    write_reg(12'h011, 32'hFFFFFFFF);
    core_cycles(2);
    check(clear_count == earlier, "overflow clear", "a clear pulse without STATUS bit 2");
    expect_reg(12'h011, {word_seen, 14'd0, last_axis, last_seq}, "status read");
  endtask

  // rough time of one core access, over which the resets below are placed
  function automatic realtime access_span(input realtime half);
    return 5.0 * 2.0 * REG_HALF + 12.0 * 2.0 * half;
  endfunction

  // a core read that survives a register reset in the middle of another access
  task automatic register_reset_case(input int stop_delay, input realtime stop_time, input int core_gap);
    logic [31:0] rdata;
    bit          acked;
    int          acks_before;
    logic [8:0]  first_index;
    logic [8:0]  second_index;

    first_index = 9'(3 + stop_delay * 5);
    second_index = 9'(300 + stop_delay * 7);
    coef_mem[first_index] = 32'hAAAA0000 | 32'(first_index);
    coef_mem[second_index] = 32'h55550000 | 32'(second_index);

    // the first access is cut off by the reset, with clk_core stopped at a varying point
    processor_drop = 1'b0;
    fork
      begin
        access(1'b0, 12'h400 + 12'(first_index), 32'd0, rdata, acked);
      end
      begin
        #(stop_time);
        core_clock_on = 1'b0;
        reg_cycles(2);
        processor_drop = 1'b1;
        rst_reg_n = 1'b0;
      end
    join
    processor_drop = 1'b0;
    reg_cycles(3);
    acks_before = ack_count;

    // release, then a new access in the first cycle out of reset
    rst_reg_n = 1'b1;
    fork
      begin
        access(1'b0, 12'h400 + 12'(second_index), 32'd0, rdata, acked);
      end
      begin
        reg_cycles(core_gap);
        check(ack_count == acks_before, "core access waits", "a core access was answered while clk_core was stopped");
        check(rate_sel == 1'b0, "register reset values", "RATE_SEL did not return to A");
        core_clock_on = 1'b1;
      end
    join
    check(acked && rdata == coef_mem[second_index], "own answer after register reset",
          $sformatf("read %08h, expected %08h (the cut-off access holds %08h)", rdata, coef_mem[second_index], coef_mem[first_index]));
    check(ack_count == acks_before + 1, "own answer after register reset", "not exactly one reg_ack for the new access");

    // configuration is back at its reset values on both sides
    want_reset_config();
    wait_config_settled();
    check(core_config_is_wanted(), "core config after register reset", core_config_text());
    check(!run_request, "core config after register reset", "run_request high after a register reset");
    expect_reg(12'h001, 32'd3, "register reset values");
    expect_reg(12'h004, 32'h00007FFF, "register reset values");
  endtask

  // a core reset in the middle of an access
  task automatic core_reset_case(input int reset_delay, input realtime reset_time, input bit clock_stop);
    logic [31:0] rdata;
    bit          acked;
    int          acks_before;
    logic [7:0]  bin_index;
    logic [31:0] value;

    bin_index = 8'(17 + reset_delay * 3);
    value = 32'h7E570000 | {16'(reset_delay), 8'd0, bin_index};
    acks_before = ack_count;

    fork
      begin
        if (reset_delay % 2 == 0) begin
          access(1'b1, 12'h800 + 12'(bin_index), value, rdata, acked);
        end else begin
          bin_mem[bin_index] = value;
          access(1'b0, 12'h800 + 12'(bin_index), 32'd0, rdata, acked);
          check(rdata == value, "access across core reset", $sformatf("read %08h, expected %08h", rdata, value));
        end
      end
      begin
        #(reset_time);
        rst_core_n = 1'b0;
        if (clock_stop) begin
          core_clock_on = 1'b0;
          reg_cycles(6);
          core_clock_on = 1'b1;
        end
        core_cycles(3);
        rst_core_n = 1'b1;
      end
    join
    reg_cycles(6);
    check(acked && ack_count == acks_before + 1, "access across core reset", "not exactly one reg_ack for the access");
    check(bin_mem[bin_index] == value, "access across core reset", "the bin word is not the written value");

    // the configuration is sent again and the core runs again
    wait_config_settled();
    check(core_config_is_wanted(), "config re-sent after core reset", core_config_text());
    reg_cycles(4);
    check(run_request === 1'b1, "config re-sent after core reset", "run_request low after the core reset");
  endtask

  // run
  logic [31:0] rdata;
  bit          acked;
  int          acks_before;
  realtime     ratios [3];
  logic [11:0] unmapped [8] = '{12'h006, 12'h00F, 12'h014, 12'h3FF, 12'h600, 12'h9FF, 12'hBFF, 12'hF00};

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    processor_drop = 1'b0;
    status_running = 1'b0;
    status_rate = 1'b0;
    status_overflow = 1'b0;
    drop_count = '0;
    last_seq = '0;
    last_axis = 1'b0;
    word_seen = 1'b0;
    hold_bins = '0;
    for (int i = 0; i < 512; i++) begin
      coef_mem[i] = 32'h0C000000 | 32'(i);
    end
    for (int i = 0; i < 256; i++) begin
      bin_mem[i] = 32'h0B000000 | 32'(i);
    end

    reset_both();
    @(negedge clk_reg);

    // reset values
    expect_reg(12'h000, 32'h00000000, "reset CTRL");
    expect_reg(12'h001, 32'h00000003, "reset GUARD_FRAMES");
    expect_reg(12'h002, 32'h00000001, "reset DWELL_FRAMES");
    expect_reg(12'h003, 32'h00000100, "reset SNR_MIN");
    expect_reg(12'h004, 32'h00007FFF, "reset PHASE");
    expect_reg(12'h005, 32'h00000000, "reset SCALE");
    expect_reg(12'h010, 32'h00000000, "reset STATUS");
    expect_reg(12'h011, 32'h00000000, "reset LAST_WORD");
    expect_reg(12'h012, 32'h00000000, "reset DROP_COUNT");
    expect_reg(12'h013, 32'h00000000, "reset HOLD_BINS");
    want_reset_config();
    wait_config_settled();
    check(core_config_is_wanted(), "reset core config", core_config_text());
    check(!run_request && !rate_sel_core && !rate_sel, "reset core config", "run or rate select high after reset");

    // read-back and minimums
    write_reg(12'h001, 32'h00000000);
    expect_reg(12'h001, 32'h00000003, "minimum GUARD_FRAMES");
    write_reg(12'h001, 32'h00000002);
    expect_reg(12'h001, 32'h00000003, "minimum GUARD_FRAMES");
    write_reg(12'h001, 32'hFFFFFF04);
    expect_reg(12'h001, 32'h00000004, "read-back");
    write_reg(12'h002, 32'h00000000);
    expect_reg(12'h002, 32'h00000001, "minimum DWELL_FRAMES");
    write_reg(12'h002, 32'hABCD0002);
    expect_reg(12'h002, 32'h00000002, "read-back");
    write_reg(12'h003, 32'h1234F00D);
    expect_reg(12'h003, 32'h0000F00D, "read-back");
    write_reg(12'h004, 32'h89ABCDEF);
    expect_reg(12'h004, 32'h89ABCDEF, "read-back");
    write_reg(12'h005, 32'hFFFFFFF9);
    expect_reg(12'h005, 32'h00000009, "read-back");
    write_reg(12'h000, 32'hFFFFFFFE);
    expect_reg(12'h000, 32'h00000002, "read-back");
    check(rate_sel == 1'b1, "read-back", "RATE_SEL did not reach the switch");
    core_cycles(3);
    check(rate_sel_core == 1'b1, "read-back", "RATE_SEL did not reach the core");
    write_reg(12'h000, 32'h00000000);
    for (int i = 0; i < 8; i++) begin
      write_reg(unmapped[i], 32'hFFFFFFFF);
      expect_reg(unmapped[i], 32'h00000000, "unmapped address");
    end

    // configuration copy and enable
    write_config(1);
    enable_and_check("config before enable");
    write_reg(12'h000, 32'h0);
    reg_cycles(4);
    check(!run_request, "config before enable", "run_request still high after EN = 0");

    // core accesses at three clock ratios
    ratios = '{CORE_NOMINAL_HALF, CORE_SLOW_HALF, CORE_FAST_HALF};
    for (int r = 0; r < 3; r++) begin
      core_half = ratios[r];
      core_cycles(2);
      core_access_set(r + 1, $sformatf("core access at %0.1f ns", 2.0 * ratios[r]));
      write_config(10 + r);
      enable_and_check("config before enable");
      write_reg(12'h000, 32'h0);
    end
    core_half = CORE_NOMINAL_HALF;

    // register reset in the middle of a core access, with clk_core stopped
    for (int d = 0; d < 24; d++) begin
      write_config(20 + d);
      write_reg(12'h000, 32'h3);
      register_reset_case(d, d * access_span(CORE_NOMINAL_HALF) / 24.0, 12 + d % 3);
    end

    // core reset in the middle of an access, at each ratio
    for (int r = 0; r < 3; r++) begin
      core_half = ratios[r];
      write_config(40 + r);
      write_reg(12'h000, 32'h1);
      wait_config_settled();
      reg_cycles(4);
      for (int d = 0; d < 24; d++) begin
        core_reset_case(d, d * access_span(ratios[r]) / 24.0, d % 5 == 4);
      end
      write_reg(12'h000, 32'h0);
    end
    core_half = CORE_NOMINAL_HALF;

    // an access in the first cycle after a register reset
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_cycles(3);
    rst_reg_n = 1'b1;
    expect_reg(12'h002, 32'h00000001, "first cycle after register reset");
    rst_reg_n = 1'b0;
    reg_cycles(3);
    rst_reg_n = 1'b1;
    expect_reg(12'h47F, coef_mem[9'h07F], "first cycle after register reset");
    rst_reg_n = 1'b0;
    reg_cycles(3);
    rst_reg_n = 1'b1;
    write_reg(12'h001, 32'h9);
    expect_reg(12'h001, 32'h9, "first cycle after register reset");

    // an access in the first cycle after a core reset
    for (int r = 0; r < 3; r++) begin
      core_half = ratios[r];
      core_cycles(2);
      rst_core_n = 1'b0;
      core_cycles(3);
      @(negedge clk_reg);
      @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      acks_before = ack_count;
      access(1'b0, 12'h47E, 32'd0, rdata, acked);
      check(acked && rdata == coef_mem[9'h07E] && ack_count == acks_before + 1, "first cycle after core reset",
            $sformatf("read %08h, expected %08h", rdata, coef_mem[9'h07E]));
      core_cycles(2);
      rst_core_n = 1'b0;
      core_cycles(3);
      @(posedge clk_core);
      #0.1;
      rst_core_n = 1'b1;
      @(negedge clk_core);
      write_reg(12'h47D, 32'h600DF00D);
      check(coef_mem[9'h07D] == 32'h600DF00D, "first cycle after core reset", "write lost");
    end

    // core accesses with clk_core stopped: each is answered with 0 after the time-out, CTRL
    // can still be written, and the stale answers are never taken for a later access
    core_half = CORE_NOMINAL_HALF;
    reg_cycles(4);
    bin_mem[8'd5] = 32'h5A5A0005;
    bin_mem[8'd6] = 32'h5A5A0006;
    bin_mem[8'd7] = 32'h5A5A0007;
    bin_mem[8'd9] = 32'h5A5A0009;
    core_clock_on = 1'b0;
    core_cycles(1);
    for (int attempt = 0; attempt < 2; attempt++) begin
      realtime begin_time;
      realtime waited;
      acks_before = ack_count;
      begin_time = $realtime;
      access(1'b0, 12'h805 + 12'(attempt), 32'd0, rdata, acked);
      waited = ($realtime - begin_time) / (2.0 * REG_HALF);
      check(acked && rdata == 32'd0 && ack_count == acks_before + 1, "time-out",
            $sformatf("read %08h with clk_core stopped, acknowledged %b", rdata, acked));
      check(waited >= 1024.0 && waited <= 1026.0, "time-out",
            $sformatf("answered after %0.1f clk_reg cycles", waited));
    end
    write_reg(12'h000, 32'h2);
    expect_reg(12'h000, 32'h2, "CTRL with clk_core stopped");
    access(1'b1, 12'h809, 32'hC0DE0009, rdata, acked);
    check(acked, "time-out", "write with clk_core stopped not acknowledged");

    // clk_core runs again just as the next access is raised
    fork
      begin
        reg_cycles(1);
        core_clock_on = 1'b1;
      end
      begin
        access(1'b0, 12'h807, 32'd0, rdata, acked);
        check(acked && rdata == 32'h5A5A0007, "own answer after a time-out",
              $sformatf("read %08h, expected 5a5a0007", rdata));
      end
    join
    check(bin_mem[8'd9] == 32'h5A5A0009 || bin_mem[8'd9] == 32'hC0DE0009, "time-out",
          $sformatf("timed-out write left %08h", bin_mem[8'd9]));
    write_reg(12'h809, 32'h600D0009);
    expect_reg(12'h809, 32'h600D0009, "write after a time-out");
    write_reg(12'h000, 32'h0);

    reg_cycles(10);
    $display("regs_tb: %0d checks passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "regs_tb FAILED");
    end
    $display("regs_tb PASSED");
    $finish;
  end

  // overall guard
  initial begin
    #20ms;
    $fatal(1, "regs_tb: time limit");
  end

endmodule
