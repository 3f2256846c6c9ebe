// Scan shift through every chain of an mpt_top netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 256;
  localparam int MIN_COMPARED = 128;
  localparam real PERIOD_A = 8.333;
  localparam real PERIOD_B = 10.0;
  localparam real PERIOD_SCAN = 10.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [1:0] dif_sel;
  wire [31:0] err_data;
  wire err_valid;
  wire [31:0] reg_rdata;
  wire reg_ack;

  mpt_top dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .clk_reg   (1'b0),
    .clk_scan  (clk_scan),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .smp_sum_i (8'd0),
    .smp_sum_q (8'd0),
    .smp_dif_i (8'd0),
    .smp_dif_q (8'd0),
    .smp_valid (1'b0),
    .dif_sel   (dif_sel),
    .err_data  (err_data),
    .err_valid (err_valid),
    .err_ready (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // expected chains, as the runner traced them in the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      inverted[chain] = $test$plusargs($sformatf("inverted_%0d", chain));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = (longest > 0) ? longest + MARGIN : MAX_CYCLES;
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end
  end

  // sample clocks, for the clock switch only
  bit sample_clocks = 1'b1;

  initial begin
    forever begin
      #(PERIOD_A / 2.0);
      clk_a = sample_clocks ? !clk_a : 1'b0;
    end
  end

  initial begin
    forever begin
      #(PERIOD_B / 2.0);
      clk_b = sample_clocks ? !clk_b : 1'b0;
    end
  end

  // The scan clock runs from time 0 with a period below the memory model's arming gap, so
  // the model never arms its pin checks. The shift clocks the macros with whatever the
  // chains hold, which is harmless on silicon but would trip those checks.
  initial begin
    forever begin
      #(PERIOD_SCAN / 2.0);
      clk_scan = !clk_scan;
    end
  end

  // reset, then shift
  bit [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  initial begin
    int passed;
    int failed;
    int measured;
    bit measured_inverted;

    // The core reset synchronizer's flops are on the chains, but their clear comes from
    // the clock switch, whose flops are on clk_a and clk_b and start unknown. So the
    // reset pins are pulsed with both sample clocks running before the shift.
    #(20 * PERIOD_B);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(40 * PERIOD_B);
    sample_clocks = 1'b0;

    @(negedge clk_scan);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      seen[cycle] = scan_out;
      pattern[cycle] = CHAINS'($urandom());
      scan_in = pattern[cycle];
    end

    // each chain's delay, and whether its output is inverted
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      measured_inverted = 1'b0;
      for (int delay = 1; delay <= cycles - MIN_COMPARED && measured == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            match = seen[cycle][chain] === (pattern[cycle - delay][chain] ^ 1'(polarity));
          end
          if (match) begin
            measured = delay;
            measured_inverted = 1'(polarity);
          end
        end
      end
      if (measured == length[chain] && measured != 0 && measured_inverted == inverted[chain]) begin
        passed++;
        $display("chain %2d: %4d flops%s", chain, measured, measured_inverted ? ", inverted" : "");
      end else begin
        failed++;
        if (measured == 0) begin
          $display("chain %2d: scan_in never reaches scan_out, expected %s", chain,
                   length[chain] != 0 ? $sformatf("%0d flops", length[chain]) : "nothing, as the trace breaks");
        end else begin
          $display("chain %2d: %4d flops%s, expected %0d%s", chain, measured, measured_inverted ? " inverted" : "",
                   length[chain], inverted[chain] ? " inverted" : "");
        end
      end
    end

    if (failed != 0) begin
      $error("scan shift failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
