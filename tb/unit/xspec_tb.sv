`timescale 1ns/1ps
// Unit testbench of mpt_xspec on vectors written by xspec_golden.py
module xspec_tb;

  parameter int N = 256;
  localparam int LOGN = $clog2(N);
  localparam int LATENCY = 3;
  localparam int MAX_CYCLES = 8192;
  localparam int REPORT_LIMIT = 10;

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            run = 1'b0;
  logic [15:0]     s_re = '0;
  logic [15:0]     s_im = '0;
  logic [15:0]     d_re = '0;
  logic [15:0]     d_im = '0;
  logic [LOGN-1:0] pos = '0;
  logic [2:0]      tags = '0;
  logic [3:0]      scale = '0;
  logic [31:0]     re;
  logic [31:0]     im;
  logic [31:0]     pw;
  logic [LOGN-1:0] bin;
  logic [2:0]      out_tags;

  always #5 clk = ~clk;

  mpt_xspec #(.N(N)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .scan_en   (1'b0),
    .s_re      (s_re),
    .s_im      (s_im),
    .d_re      (d_re),
    .d_im      (d_im),
    .pos       (pos),
    .tag_acc   (tags[2]),
    .tag_first (tags[1]),
    .tag_last  (tags[0]),
    .scale     (scale),
    .re        (re),
    .im        (im),
    .pw        (pw),
    .bin       (bin),
    .out_acc   (out_tags[2]),
    .out_first (out_tags[1]),
    .out_last  (out_tags[0])
  );

  // vectors
  logic [79:0]  stimulus [MAX_CYCLES];
  logic [106:0] expected [MAX_CYCLES];
  int           cycle_count;

  task automatic load_vectors();
    string folder;
    int    file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/xspec/vectors";
    end
    file = $fopen({folder, "/counts.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    if ($fscanf(file, "%h", cycle_count) != 1 || cycle_count > MAX_CYCLES) begin
      $fatal(1, "bad count in %s", folder);
    end
    $fclose(file);
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycle_count - 1);
  endtask

  // results
  int errors = 0;
  int compared = 0;
  int at_limits = 0;
  int idle_compared = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // The unit is one gated pipeline, so its outputs belong to the input of the LATENCY-th
  // cycle back among those with run high.
  int taken [$];

  task automatic watch_outputs(input logic run_before);
    logic [106:0] want;
    if (taken.size() < LATENCY) begin
      if (bin !== '0 || out_tags !== '0) begin
        fail($sformatf("bin %0d tags %b after reset", bin, out_tags));
      end
      return;
    end
    want = expected[taken[taken.size() - LATENCY]];
    compared++;
    idle_compared += int'(!run_before);
    if (want[95:64] == 32'h40000000 || want[31:0] == 32'h40000000 || want[63:32] == 32'hc0000000) begin
      at_limits++;
    end

    // the data hold while stopped, the tags clear at once
    if (!run_before) begin
      want[98:96] = '0;
    end
    if ({bin, out_tags, re, im, pw} !== {want[99 +: LOGN], want[98:0]}) begin
      fail($sformatf("vector %0d: got bin %0d tags %b %08x %08x %08x, expected bin %0d tags %b %08x %08x %08x",
                     taken[taken.size() - LATENCY], bin, out_tags, re, im, pw,
                     want[99 +: LOGN], want[98:96], want[95:64], want[63:32], want[31:0]));
    end
  endtask

  // tags zero from the third stopped cycle until run rises
  int stopped_cycles = 0;
  int stop_checks = 0;
  int stop_gaps = 0;

  task automatic watch_stop(input logic run_before);
    if (run_before) begin
      stopped_cycles = 0;
      return;
    end
    stopped_cycles++;
    if (stopped_cycles == 3) begin
      stop_gaps++;
    end
    if (stopped_cycles >= 3) begin
      stop_checks++;
      if (out_tags !== '0) begin
        fail($sformatf("tags %b in stopped cycle %0d", out_tags, stopped_cycles));
      end
    end
  endtask

  // test sequence
  initial begin
    load_vectors();
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycle_count + LATENCY; cycle++) begin
      logic run_before;
      @(negedge clk);
      run_before = run;
      if (run_before) begin
        taken.push_back(cycle - 1);
      end
      watch_outputs(run_before);
      watch_stop(run_before);
      if (cycle < cycle_count) begin
        {run, tags, scale} = stimulus[cycle][79:72];
        pos = stimulus[cycle][64 +: LOGN];
        {s_re, s_im, d_re, d_im} = stimulus[cycle][63:0];
      end else begin
        run = 1'b1;
        {s_re, s_im, d_re, d_im} = {$urandom, $urandom};
      end
    end

    $display("xspec_tb N=%0d: %0d outputs compared (%0d while run was low), %0d at the limits of re, im or pw",
             N, compared, idle_compared, at_limits);
    $display("xspec_tb: tags checked in %0d cycles of %0d stops of three cycles or more", stop_checks, stop_gaps);
    if (compared == 0 || at_limits == 0 || stop_checks == 0) begin
      fail("the vectors did not reach the checks");
    end
    if (errors != 0) begin
      $fatal(1, "xspec_tb FAILED with %0d errors", errors);
    end
    $display("xspec_tb PASSED");
    $finish;
  end

endmodule
