// Unit testbench of mpt_fft, checked cycle by cycle against the model's frames
`timescale 1ns/1ps

module fft_tb #(
  parameter int N = 256,
  parameter string STIMULUS = "stimulus.hex",
  parameter string EXPECT = "expect.hex",
  parameter int CYCLES = 1
);

  localparam int LOGN = $clog2(N);

  // stimulus word: 40 run, 39:32 index, 31:16 re, 15:0 im
  // expected word: 41 check data, 40 first, 39:32 position, 31:16 re, 15:0 im
  logic [47:0] stimulus [CYCLES];
  logic [47:0] expected [CYCLES];

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               run = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic [LOGN-1:0]    in_index = '0;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic [LOGN-1:0]    out_pos;
  logic               out_first;

  int active = 0;
  int checked = 0;
  int firsts = 0;
  int errors = 0;

  always #4.1665 clk = !clk;

  mpt_fft #(
    .N (N)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .scan_en   (1'b0),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_index  (in_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_pos   (out_pos),
    .out_first (out_first)
  );

  // Outputs are compared in the middle of each running cycle, where the inputs change too.
  task automatic compare(input logic [47:0] word);
    if (out_first !== word[40]) begin
      errors++;
      if (errors <= 10) begin
        $display("fft_tb: cycle %0d out_first %b, expected %b", active, out_first, word[40]);
      end
    end
    firsts += int'(word[40]);
    if (word[41]) begin
      checked++;
      if (out_pos !== word[32 +: LOGN] || out_re !== word[31:16] || out_im !== word[15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("fft_tb: cycle %0d position %0d (%0d, %0d), expected position %0d (%0d, %0d)",
                   active, out_pos, out_re, out_im, word[32 +: LOGN],
                   $signed(word[31:16]), $signed(word[15:0]));
        end
      end
    end
  endtask

  initial begin
    $readmemh(STIMULUS, stimulus);
    $readmemh(EXPECT, expected);

    // reset needs an edge, also in a simulator that starts from zero
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      run = stimulus[i][40];
      in_index = stimulus[i][32 +: LOGN];
      in_re = stimulus[i][31:16];
      in_im = stimulus[i][15:0];
      if (run) begin
        if (active >= u_dut.LATENCY) begin
          compare(expected[active - u_dut.LATENCY]);
        end else if (out_first !== 1'b0) begin
          errors++;
          $display("fft_tb: cycle %0d out_first %b during the first fill", active, out_first);
        end
        active++;
      end
    end

    $display("fft_tb: N=%0d latency %0d cycles, %0d running cycles, %0d frame starts, %0d outputs checked, %0d errors",
             N, u_dut.LATENCY, active, firsts, checked, errors);
    if (errors != 0 || checked == 0) begin
      $error("fft_tb: FAILED");
    end else begin
      $display("fft_tb: PASSED");
    end
    $finish;
  end

endmodule
