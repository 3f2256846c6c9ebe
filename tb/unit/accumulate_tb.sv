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
  logic            live_set;
  logic [LOGN-1:0] lookup_bin;
  logic            lookup_last;
  logic            final_valid;
  logic [31:0]     final_re;
  logic [31:0]     final_im;
  logic [31:0]     final_pw;
  logic [LOGN-1:0] final_bin;
  logic            final_end;
  logic [8:0]      hold_bins;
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
    .lookup_bin  (lookup_bin),
    .lookup_last (lookup_last),
    .final_valid (final_valid),
    .final_re    (final_re),
    .final_im    (final_im),
    .final_pw    (final_pw),
    .final_bin   (final_bin),
    .final_end   (final_end),
    .hold_bins   (hold_bins),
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
      cases = "build/unit/accumulate/vectors";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/final.hex"}, expected_final);
    $readmemh({cases, "/idle.hex"}, expected_idle);
    $readmemh({cases, "/hold.hex"}, expected_hold);
    $readmemh({cases, "/count.hex"}, counts);

    run = 1'b0;
    {in_acc, in_first, in_last, live_set} = '0;
    bin = '0;
    re = '0;
    im = '0;
    pw = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < int'(counts[0]); index++) begin
      #1;
      {run, in_acc, in_first, in_last, live_set} = stimulus[index][108:104];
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

  // dwell ends and writes into the macros
  // The idle set starts at 1 and becomes the set of each completed dwell. No write may go into
  // it, neither from a dwell that is started again nor after a stop.
  int dwells = 0;
  int idle_set = 1;
  int dwell_set [$];
  int set_writes [2] = '{0, 0};
  logic [1:0] set_written;

  assign set_written[0] = u_dut.u_acc_re0.rw_en && u_dut.u_acc_re0.rw_we
                          || u_dut.u_acc_im0.rw_en && u_dut.u_acc_im0.rw_we
                          || u_dut.u_acc_pw0.rw_en && u_dut.u_acc_pw0.rw_we;
  assign set_written[1] = u_dut.u_acc_re1.rw_en && u_dut.u_acc_re1.rw_we
                          || u_dut.u_acc_im1.rw_en && u_dut.u_acc_im1.rw_we
                          || u_dut.u_acc_pw1.rw_en && u_dut.u_acc_pw1.rw_we;

  always @(posedge clk) begin
    if (rst_n && run && in_acc && in_last && bin == LOGN'(N - 1)) begin
      dwell_set.push_back(int'(live_set));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int set = 0; set < 2; set++) begin
        set_writes[set] += int'(set_written[set]);
      end
      if (set_written[idle_set]) begin
        fail($sformatf("cycle %0d: write into the idle set %0d", cycle, idle_set));
      end
    end
    if (rst_n && final_valid && final_end) begin
      idle_set = dwell_set.pop_front();
      checks++;
      if (hold_bins !== expected_hold[dwells][8:0]) begin
        fail($sformatf("dwell %0d: HOLD_BINS %0d, expected %0d", dwells, hold_bins, expected_hold[dwells]));
      end
      dwells++;
    end
  end

  // Register reads of the idle set, checked against every dwell the read may have seen. Half
  // of them take the bin whose live-set read is issued in the same cycle. A read never waits,
  // so every one takes the same number of cycles.
  int reads = 0;
  int busy_reads = 0;
  int stopped_reads = 0;
  int shortest_read = 1000;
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
      word_bin = $urandom_range(0, 1) ? int'(bin) : $urandom_range(0, N - 1);
      bank_addr = {2'(field), 8'(word_bin)};
      bank_req = 1'b1;
      first_dwell = dwells;
      start = cycle;
      busy_reads += int'(run && in_acc);
      stopped_reads += int'(!run);
      @(posedge clk);
      #1 bank_req = 1'b0;
      while (!bank_done) begin
        @(posedge clk);
      end
      longest_read = (cycle - start > longest_read) ? cycle - start : longest_read;
      shortest_read = (cycle - start < shortest_read) ? cycle - start : shortest_read;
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
    if (shortest_read != longest_read) begin
      fail($sformatf("register reads took %0d to %0d cycles", shortest_read, longest_read));
    end
    $display("accumulate_tb N=%0d: %0d final values, %0d dwells, writes %0d into set 0 and %0d into set 1",
             N, final_index, dwells, set_writes[0], set_writes[1]);
    $display("accumulate_tb: %0d register reads of %0d cycles, %0d during accumulation, %0d while stopped",
             reads, longest_read, busy_reads, stopped_reads);
    if (errors != 0) begin
      $fatal(1, "accumulate_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("accumulate_tb: %0d checks passed", checks);
    $finish;
  end

endmodule
