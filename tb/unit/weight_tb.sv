// Unit test of mpt_weight against weight_golden.py (+cases=DIR)
`timescale 1ns/1ps
module weight_tb;

  parameter int N = 256;
  localparam int LOGN = $clog2(N);
  localparam int MAX_FRAMES = 64;
  localparam int ACCUMULATE_LATENCY = 3;
  localparam int WORD_DEADLINE = 70;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // frames and expected words
  string        cases;
  logic [31:0]  tables [MAX_FRAMES * N];
  logic [95:0]  finals [MAX_FRAMES * N];
  logic [71:0]  tags [MAX_FRAMES];
  logic [51:0]  words [MAX_FRAMES];
  logic [31:0]  counts [1];

  // device under test
  logic            run;
  logic [LOGN-1:0] lookup_bin;
  logic            lookup_last;
  logic            final_valid;
  logic [31:0]     final_re;
  logic [31:0]     final_im;
  logic [31:0]     final_pw;
  logic [LOGN-1:0] final_bin;
  logic            final_end;
  logic [15:0]     tag_snr_min;
  logic [15:0]     tag_phase_cos;
  logic [15:0]     tag_phase_sin;
  logic            tag_axis;
  logic [15:0]     tag_seq;
  logic            word_push;
  logic [31:0]     word;
  logic            word_axis;
  logic [15:0]     word_seq;
  logic            bin_req;
  logic            bin_we;
  logic [7:0]      bin_addr;
  logic [31:0]     bin_wdata;
  logic            bin_done;
  logic [31:0]     bin_rdata;

  mpt_weight #(.N(N)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .scan_en       (1'b0),
    .lookup_bin    (lookup_bin),
    .lookup_last   (lookup_last),
    .final_valid   (final_valid),
    .final_re      (final_re),
    .final_im      (final_im),
    .final_pw      (final_pw),
    .final_bin     (final_bin),
    .final_end     (final_end),
    .tag_snr_min   (tag_snr_min),
    .tag_phase_cos (tag_phase_cos),
    .tag_phase_sin (tag_phase_sin),
    .tag_axis      (tag_axis),
    .tag_seq       (tag_seq),
    .word_push     (word_push),
    .word          (word),
    .word_axis     (word_axis),
    .word_seq      (word_seq),
    .bin_req       (bin_req),
    .bin_we        (bin_we),
    .bin_addr      (bin_addr),
    .bin_wdata     (bin_wdata),
    .bin_done      (bin_done),
    .bin_rdata     (bin_rdata)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [LOGN-1:0] reversed(input int position);
    for (int index = 0; index < LOGN; index++) begin
      reversed[index] = 1'(position >> (LOGN - 1 - index));
    end
  endfunction

  // register port, one access at a time
  // The frame driver and the background traffic share it through this lock.
  semaphore port = new(1);
  int longest_access = 0;

  task automatic access(input logic write, input int address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int start;
    port.get(1);
    #1;
    bin_req = 1'b1;
    bin_we = write;
    bin_addr = 8'(address);
    bin_wdata = data;
    start = cycle;
    @(posedge clk);
    #1 bin_req = 1'b0;
    while (!bin_done) begin
      @(posedge clk);
    end
    read_data = bin_rdata;
    longest_access = (cycle - start > longest_access) ? cycle - start : longest_access;
    @(posedge clk);
    port.put(1);
  endtask

  // lookup and final view, as the accumulator drives them
  logic [LOGN-1:0] final_pipe_bin [ACCUMULATE_LATENCY];
  logic            final_pipe_valid [ACCUMULATE_LATENCY];
  int              frame_now = 0;

  always @(posedge clk) begin
    final_pipe_bin[0] <= lookup_bin;
    final_pipe_valid[0] <= run && lookup_last;
    for (int stage = 1; stage < ACCUMULATE_LATENCY; stage++) begin
      final_pipe_bin[stage] <= final_pipe_bin[stage-1];
      final_pipe_valid[stage] <= run && final_pipe_valid[stage-1];
    end
  end

  always_comb begin
    final_valid = run && final_pipe_valid[ACCUMULATE_LATENCY-1];
    final_bin = final_pipe_bin[ACCUMULATE_LATENCY-1];
    final_end = (final_bin == LOGN'(N - 1));
    {final_re, final_im, final_pw} = finals[frame_now * N + int'(final_bin)];
  end

  // word checks
  int expected_frame = -1;
  int last_lookup = 0;
  int words_seen = 0;
  int longest_latency = 0;

  always @(posedge clk) begin
    if (rst_n && word_push) begin
      logic [51:0] want;
      checks++;
      if (expected_frame < 0) begin
        fail("word pushed with none due");
      end else begin
        want = words[expected_frame];
        if ({word_axis, word_seq, word} !== {want[48], want[47:32], want[31:0]}) begin
          fail($sformatf("frame %0d: word %h axis %0d seq %h, expected %h axis %0d seq %h",
                         expected_frame, word, word_axis, word_seq, want[31:0], want[48], want[47:32]));
        end
        if (cycle - last_lookup > WORD_DEADLINE) begin
          fail($sformatf("word %0d cycles after the last lookup", cycle - last_lookup));
        end
        longest_latency = (cycle - last_lookup > longest_latency) ? cycle - last_lookup : longest_latency;
      end
      expected_frame = -1;
      words_seen++;
    end
  end

  // background register traffic during frames
  // Reads check the table, and writes put back the word at the address being looked up now,
  // which must wait a cycle for the port-1 read and leave the frame's result unchanged.
  logic traffic = 1'b0;
  int   conflicts = 0;
  int   waits = 0;

  always @(posedge clk) begin
    if (u_dut.request_pending && !u_dut.request_issue) begin
      waits++;
    end
  end

  initial begin
    logic [31:0] data;
    forever begin
      wait (traffic);
      if ($urandom_range(0, 1) == 1) begin
        int address;
        address = $urandom_range(0, N - 1);
        access(1'b0, address, '0, data);
        checks++;
        if (data !== tables[frame_now * N + address]) begin
          fail($sformatf("table read %0d gave %h, expected %h", address, data,
                         tables[frame_now * N + address]));
        end
      end else begin
        int address;
        @(posedge clk);
        #2;
        address = int'(lookup_bin);
        conflicts++;
        access(1'b1, address, tables[frame_now * N + address], data);
      end
    end
  end

  // frames
  initial begin
    logic [31:0] data;
    logic [71:0] tag;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/unit/weight/vectors";
    end
    $readmemh({cases, "/table.hex"}, tables);
    $readmemh({cases, "/final.hex"}, finals);
    $readmemh({cases, "/tag.hex"}, tags);
    $readmemh({cases, "/word.hex"}, words);
    $readmemh({cases, "/count.hex"}, counts);

    run = 1'b1;
    lookup_last = 1'b0;
    lookup_bin = '0;
    {tag_snr_min, tag_phase_cos, tag_phase_sin, tag_axis, tag_seq} = '0;
    bin_req = 1'b0;
    bin_we = 1'b0;
    bin_addr = '0;
    bin_wdata = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // an access in the first cycle after reset
    access(1'b1, 0, 32'h1234_5678, data);
    access(1'b0, 0, '0, data);
    checks++;
    if (data !== 32'h1234_5678) begin
      fail($sformatf("table read after reset gave %h", data));
    end

    for (int frame = 0; frame < int'(counts[0]); frame++) begin
      tag = tags[frame];

      // the table goes in through the register port, here with the datapath stopped
      #1 run = 1'b0;
      for (int address = 0; address < N; address++) begin
        access(1'b1, address, tables[frame * N + address], data);
      end
      #1 run = 1'b1;
      frame_now = frame;
      repeat (5) @(posedge clk);

      // The tag is visible only around the frame's start, to catch a late latch.
      #1;
      {tag_seq, tag_axis, tag_snr_min, tag_phase_cos, tag_phase_sin} =
        {tag[67:52], tag[48], tag[47:0]};
      traffic = 1'b1;
      for (int position = 0; position < N; position++) begin
        lookup_bin = reversed(position);
        lookup_last = 1'b1;
        @(posedge clk);
        #1;
        if (position == 1) begin
          {tag_seq, tag_axis, tag_snr_min, tag_phase_cos, tag_phase_sin} = {16'hDEAD, 1'b1, 48'hBAD0_BAD0_BAD0};
        end
        if (tag[68] && position == N / 2) begin
          run = 1'b0;
        end
      end
      lookup_last = 1'b0;
      last_lookup = cycle - 1;
      traffic = 1'b0;

      if (tag[68]) begin
        // stopped mid-frame: no word, then the datapath starts again
        repeat (20) @(posedge clk);
        #1 run = 1'b1;
        repeat (150) @(posedge clk);
      end else begin
        expected_frame = frame;
        repeat (WORD_DEADLINE + ACCUMULATE_LATENCY + 10) @(posedge clk);
        if (expected_frame >= 0) begin
          fail($sformatf("frame %0d gave no word", frame));
          expected_frame = -1;
        end
      end
      port.get(1);
      port.put(1);
    end

    $display("weight_tb N=%0d: %0d frames, %0d words, longest latency %0d cycles from the last lookup,",
             N, counts[0], words_seen, longest_latency);
    $display("  %0d table writes at the lookup address, %0d of them waited, longest register access %0d cycles",
             conflicts, waits, longest_access);
    if (errors != 0) begin
      $fatal(1, "weight_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("weight_tb: %0d checks passed", checks);
    $finish;
  end

endmodule
