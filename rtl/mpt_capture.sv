// Input registers for the sum and difference samples
module mpt_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        scan_en,
  input  logic [7:0]  smp_sum_i,
  input  logic [7:0]  smp_sum_q,
  input  logic [7:0]  smp_dif_i,
  input  logic [7:0]  smp_dif_q,
  input  logic        smp_valid,
  output logic [31:0] sample,
  output logic        sample_valid
);

  logic gclk;

  mpt_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // a missing sample enters as zero
  always_ff @(posedge gclk) begin
    if (smp_valid) begin
      sample <= {smp_sum_i, smp_sum_q, smp_dif_i, smp_dif_q};
    end else begin
      sample <= '0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

endmodule
