`timescale 1ns/1ps
// Unit testbench of mpt_channelizer on vectors written by channelizer_golden.py
module channelizer_tb;

  parameter int N = 256;
  localparam int LOGN = $clog2(N);
  localparam int LATENCY = 4;
  localparam int ACCESS_CYCLES = 3;
  localparam int MAX_CYCLES = 12 * N + 64;
  localparam int MAX_ACCESSES = 16;
  localparam int REPORT_LIMIT = 10;

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            run = 1'b0;
  logic [31:0]     sample = '0;
  logic [LOGN-1:0] index = '0;
  logic [15:0]     sum_re;
  logic [15:0]     sum_im;
  logic [15:0]     dif_re;
  logic [15:0]     dif_im;
  logic [LOGN-1:0] out_index;
  logic            coef_req = 1'b0;
  logic            coef_we = 1'b0;
  logic [8:0]      coef_addr = '0;
  logic [31:0]     coef_wdata = '0;
  logic            coef_done;
  logic [31:0]     coef_rdata;

  always #5 clk = ~clk;

  mpt_channelizer #(.N(N)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .run        (run),
    .scan_en    (1'b0),
    .sample     (sample),
    .index      (index),
    .read       (run),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .dif_re     (dif_re),
    .dif_im     (dif_im),
    .out_index  (out_index),
    .coef_req   (coef_req),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata)
  );

  // vectors
  logic [43:0] stimulus [MAX_CYCLES];
  logic [72:0] expected [MAX_CYCLES];
  logic [31:0] coef_start [2*N];
  logic [31:0] coef_final [2*N];
  int          access_cycle [MAX_ACCESSES];
  logic        access_we [MAX_ACCESSES];
  logic [8:0]  access_address [MAX_ACCESSES];
  logic [31:0] access_data [MAX_ACCESSES];
  int          cycle_count;
  int          access_count;

  task automatic load_vectors();
    string folder;
    int    file;
    int    fields;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/channelizer/vectors";
    end
    file = $fopen({folder, "/counts.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    fields = $fscanf(file, "%h %h", cycle_count, access_count);
    $fclose(file);
    if (fields != 2 || cycle_count > MAX_CYCLES || access_count > MAX_ACCESSES) begin
      $fatal(1, "bad counts in %s", folder);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycle_count - 1);
    $readmemh({folder, "/coef.hex"}, coef_start);
    $readmemh({folder, "/final_coef.hex"}, coef_final);
    file = $fopen({folder, "/accesses.hex"}, "r");
    for (int k = 0; k < access_count; k++) begin
      fields = $fscanf(file, "%h %h %h %h", access_cycle[k], access_we[k], access_address[k], access_data[k]);
    end
    $fclose(file);
  endtask

  // results
  int errors = 0;
  int compared = 0;
  int saturated = 0;
  int accesses_done = 0;
  int waits_seen = 0;
  int waits_expected = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // register access engine, one request at a time
  logic [31:0] mirror [512];
  logic        engine_busy = 1'b0;
  logic        engine_sent = 1'b0;
  int          engine_age;
  int          engine_latency;
  logic        engine_we;
  logic [8:0]  engine_address;
  logic [31:0] engine_data;

  task automatic launch(input logic we, input logic [8:0] address, input logic [31:0] data, input int latency);
    engine_busy = 1'b1;
    engine_sent = 1'b0;
    engine_we = we;
    engine_address = address;
    engine_data = data;
    engine_latency = latency;
  endtask

  task automatic watch_access();
    if (engine_sent) begin
      engine_age++;
    end
    if (coef_done !== 1'b0 && !(engine_sent && engine_age >= 1)) begin
      fail("coef_done without a request");
    end else if (coef_done === 1'b1) begin
      accesses_done++;
      if (engine_age != engine_latency) begin
        fail($sformatf("access to %03x done after %0d cycles, expected %0d", engine_address, engine_age, engine_latency));
      end
      if (engine_age > ACCESS_CYCLES) begin
        waits_seen++;
      end
      if (engine_we) begin
        mirror[engine_address] = engine_data;
      end else if (coef_rdata !== mirror[engine_address]) begin
        fail($sformatf("read of %03x gave %08x, expected %08x", engine_address, coef_rdata, mirror[engine_address]));
      end
      engine_busy = 1'b0;
      engine_sent = 1'b0;
    end else if (engine_sent && engine_age > 8) begin
      fail($sformatf("access to %03x not done", engine_address));
      engine_busy = 1'b0;
      engine_sent = 1'b0;
    end
  endtask

  task automatic drive_access();
    coef_req = 1'b0;
    if (engine_busy && !engine_sent) begin
      coef_req = 1'b1;
      coef_we = engine_we;
      coef_addr = engine_address;
      coef_wdata = engine_data;
      engine_sent = 1'b1;
      engine_age = 0;
    end
  endtask

  // datapath check: the output in a cycle belongs to the sample of LATENCY cycles before,
  // if run was high in every cycle in between
  logic recent_run [LATENCY];
  int   recent_vector [LATENCY];

  initial begin
    for (int k = 0; k < LATENCY; k++) begin
      recent_run[k] = 1'b0;
      recent_vector[k] = -1;
    end
  end

  task automatic watch_outputs();
    logic        all_run;
    int          vector;
    logic [72:0] want;
    logic [63:0] got;
    all_run = 1'b1;
    for (int k = 0; k < LATENCY; k++) begin
      all_run &= recent_run[k];
    end
    vector = recent_vector[LATENCY-1];
    if (all_run && vector >= 0) begin
      want = expected[vector];
      if (want[72]) begin
        got = {sum_re, sum_im, dif_re, dif_im};
        compared++;
        for (int k = 0; k < 4; k++) begin
          if (got[16*k +: 16] == 16'h7fff || got[16*k +: 16] == 16'h8000) begin
            saturated++;
          end
        end
        if (got !== want[63:0] || out_index !== want[64 +: LOGN]) begin
          fail($sformatf("vector %0d index %0d: got %0d %016x, expected %0d %016x",
                         vector, want[64 +: LOGN], out_index, got, want[64 +: LOGN], want[63:0]));
        end
      end
    end
  endtask

  // one clock cycle: look at what the last edge gave, then drive this cycle's inputs
  task automatic step(input logic run_value, input logic [LOGN-1:0] index_value, input logic [31:0] sample_value,
                      input int vector);
    @(negedge clk);
    watch_access();
    watch_outputs();
    for (int k = LATENCY - 1; k > 0; k--) begin
      recent_run[k] = recent_run[k-1];
      recent_vector[k] = recent_vector[k-1];
    end
    recent_run[0] = run_value;
    recent_vector[0] = vector;
    run = run_value;
    index = index_value;
    sample = sample_value;
    drive_access();
  endtask

  task automatic idle_until_done();
    do begin
      step(1'b0, LOGN'($urandom), $urandom, -1);
    end while (engine_busy);
  endtask

  // test sequence
  int next_access;

  initial begin
    load_vectors();
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (out_index !== '0 || coef_done !== 1'b0) begin
      fail("control outputs not reset");
    end

    // load the coefficients with the datapath stopped, then read some back
    for (int k = 0; k < 2 * N; k++) begin
      logic [8:0] address;
      address = (k < N) ? 9'(k) : 9'(256 + k - N);
      launch(1'b1, address, coef_start[k], ACCESS_CYCLES);
      idle_until_done();
    end
    for (int k = 0; k < 24; k++) begin
      logic [8:0] address;
      address = {1'($urandom), 8'($urandom % N)};
      launch(1'b0, address, '0, ACCESS_CYCLES);
      idle_until_done();
    end

    // run the frames, with the register accesses that meet the datapath reads
    next_access = 0;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      if (next_access < access_count && access_cycle[next_access] == cycle) begin
        if (engine_busy) begin
          $fatal(1, "access %0d overlaps the one before", next_access);
        end
        launch(access_we[next_access], access_address[next_access], access_data[next_access],
               access_we[next_access] ? ACCESS_CYCLES + 1 : ACCESS_CYCLES);
        waits_expected += int'(access_we[next_access]);
        next_access++;
      end
      step(stimulus[cycle][40], stimulus[cycle][32 +: LOGN], stimulus[cycle][31:0], cycle);
    end
    idle_until_done();

    // every coefficient with the datapath stopped
    for (int k = 0; k < 2 * N; k++) begin
      logic [8:0] address;
      address = (k < N) ? 9'(k) : 9'(256 + k - N);
      if (mirror[address] !== coef_final[k]) begin
        fail($sformatf("coefficient %03x is %08x in the testbench, %08x in the model", address, mirror[address],
                       coef_final[k]));
      end
      launch(1'b0, address, '0, ACCESS_CYCLES);
      idle_until_done();
    end
    repeat (2) step(1'b0, '0, '0, -1);

    $display("channelizer_tb N=%0d: %0d outputs compared, %0d components saturated, %0d register accesses, %0d waited",
             N, compared, saturated, accesses_done, waits_seen);
    if (compared == 0 || waits_seen != waits_expected) begin
      fail("the vectors did not reach the checks");
    end
    if (errors != 0) begin
      $fatal(1, "channelizer_tb FAILED with %0d errors", errors);
    end
    $display("channelizer_tb PASSED");
    $finish;
  end

endmodule
