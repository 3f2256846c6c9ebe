// Unit test of mpt_accumulate against accumulate_golden.py (+cases=DIR)
`timescale 1ns/1ps
module accumulate_tb;

  parameter int N = 256;
  localparam int LOGN = $clog2(N);
  localparam int MAX_CYCLES = 64 * N;
  localparam int MAX_DWELLS = 16;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // stimulus and expected values
  string       cases;
  logic [111:0] stimulus [MAX_CYCLES];
  logic [111:0] expected_final [MAX_CYCLES];
  logic [31:0]  expected_idle [MAX_DWELLS * 3 * N];
  logic [11:0]  expected_hold [MAX_DWELLS];
  logic [31:0]  counts [3];

  // device under test
  logic            run;
  logic [31:0]     re;
  logic [31:0]     im;
  logic [31:0]     pw;
  logic [LOGN-1:0] bin;
  logic            in_acc;
  logic            in_first;
  logic            in_last;
  logic            in_set;
  logic [LOGN-1:0] lookup_bin;
  logic            lookup_last;
  logic            final_valid;
  logic [31:0]     final_re;
  logic [31:0]     final_im;
  logic [31:0]     final_pw;
  logic [LOGN-1:0] final_bin;
  logic            final_end;
  logic [8:0]      hold_bins;
  logic            idle_set;
  logic            bank_req;
  logic [9:0]      bank_addr;
  logic            bank_done;
  logic [31:0]     bank_rdata;

  mpt_accumulate #(.N(N)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .scan_en     (1'b0),
    .re          (re),
    .im          (im),
    .pw          (pw),
    .bin         (bin),
    .in_acc      (in_acc),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_set      (in_set),
    .lookup_bin  (lookup_bin),
    .lookup_last (lookup_last),
    .final_valid (final_valid),
    .final_re    (final_re),
    .final_im    (final_im),
    .final_pw    (final_pw),
    .final_bin   (final_bin),
    .final_end   (final_end),
    .hold_bins   (hold_bins),
    .idle_set    (idle_set),
    .bank_req    (bank_req),
    .bank_addr   (bank_addr),
    .bank_done   (bank_done),
    .bank_rdata  (bank_rdata)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int stimulus_done = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive one product a cycle
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/unit/accumulate";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/final.hex"}, expected_final);
    $readmemh({cases, "/idle.hex"}, expected_idle);
    $readmemh({cases, "/hold.hex"}, expected_hold);
    $readmemh({cases, "/count.hex"}, counts);

    run = 1'b0;
    {in_acc, in_first, in_last, in_set} = '0;
    bin = '0;
    re = '0;
    im = '0;
    pw = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < int'(counts[0]); index++) begin
      #1;
      {run, in_acc, in_first, in_last, in_set} = stimulus[index][108:104];
      bin = stimulus[index][96 +: LOGN];
      re = stimulus[index][95:64];
      im = stimulus[index][63:32];
      pw = stimulus[index][31:0];
      @(posedge clk);
    end
    #1;
    in_acc = 1'b0;
    run = 1'b1;
    repeat (20) @(posedge clk);

    // reads go on with the tracker stopped
    #1 run = 1'b0;
    repeat (200) @(posedge clk);
    stimulus_done = 1;
  end

  // lookup view follows the input
  always @(posedge clk) begin
    if (rst_n && (lookup_bin !== bin || lookup_last !== (in_acc && in_last))) begin
      fail("lookup view does not follow the input");
    end
  end

  // final view: values, order and latency
  int final_index = 0;
  int last_entry [$];

  always @(posedge clk) begin
    if (rst_n && run && in_acc && in_last) begin
      last_entry.push_back(cycle);
    end
    if (rst_n && final_valid) begin
      logic [111:0] want;
      int entered;
      want = expected_final[final_index];
      entered = last_entry.pop_front();
      checks++;
      if (final_index >= int'(counts[1])) begin
        fail("final view beyond the expected values");
      end else if ({final_end, final_bin, final_re, final_im, final_pw}
                   !== {want[104], want[96 +: LOGN], want[95:0]}) begin
        fail($sformatf("final %0d: bin %0d end %0d re %h im %h pw %h, expected bin %0d end %0d %h",
                       final_index, final_bin, final_end, final_re, final_im, final_pw,
                       want[96 +: LOGN], want[104], want[95:0]));
      end
      if (cycle - entered != LATENCY) begin
        fail($sformatf("final view %0d cycles after the input", cycle - entered));
      end
      final_index++;
    end
  end

  // dwell ends: HOLD_BINS and the idle set
  int dwells = 0;
  int dwell_set [$];

  always @(posedge clk) begin
    if (rst_n && run && in_acc && in_last && bin == LOGN'(N - 1)) begin
      dwell_set.push_back(int'(in_set));
    end
  end

  always @(posedge clk) begin
    if (rst_n && final_valid && final_end) begin
      int set_now;
      set_now = dwell_set.pop_front();
      checks++;
      if (hold_bins !== expected_hold[dwells][8:0] || idle_set !== 1'(set_now)) begin
        fail($sformatf("dwell %0d: HOLD_BINS %0d idle set %0d, expected %0d and %0d",
                       dwells, hold_bins, idle_set, expected_hold[dwells], set_now));
      end
      dwells++;
    end
  end

  // register reads of the idle set, checked against every dwell the read may have seen
  int reads = 0;
  int longest_read = 0;

  initial begin
    bank_req = 1'b0;
    bank_addr = '0;
    wait (dwells >= 1);
    while (!stimulus_done) begin
      int field;
      int word_bin;
      int first_dwell;
      int start;
      logic matched;
      @(posedge clk);
      #1;
      field = $urandom_range(0, 15) == 0 ? 3 : $urandom_range(0, 2);
      word_bin = $urandom_range(0, N - 1);
      bank_addr = {2'(field), 8'(word_bin)};
      bank_req = 1'b1;
      first_dwell = dwells;
      start = cycle;
      @(posedge clk);
      #1 bank_req = 1'b0;
      while (!bank_done) begin
        @(posedge clk);
      end
      longest_read = (cycle - start > longest_read) ? cycle - start : longest_read;
      matched = 1'b0;
      for (int dwell = first_dwell; dwell <= dwells; dwell++) begin
        if (field == 3 ? bank_rdata === '0
                       : bank_rdata === expected_idle[((dwell - 1) * 3 + field) * N + word_bin]) begin
          matched = 1'b1;
        end
      end
      checks++;
      reads++;
      if (!matched) begin
        fail($sformatf("read field %0d bin %0d gave %h", field, word_bin, bank_rdata));
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
  end

  // end of test
  initial begin
    wait (stimulus_done);
    if (final_index != int'(counts[1]) || dwells != int'(counts[2])) begin
      fail($sformatf("%0d final values and %0d dwells seen, expected %0d and %0d",
                     final_index, dwells, counts[1], counts[2]));
    end
    $display("accumulate_tb N=%0d: %0d final values, %0d dwells, %0d register reads (longest %0d cycles)",
             N, final_index, dwells, reads, longest_read);
    if (errors != 0) begin
      $fatal(1, "accumulate_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("accumulate_tb: %0d checks passed", checks);
    $finish;
  end

endmodule
