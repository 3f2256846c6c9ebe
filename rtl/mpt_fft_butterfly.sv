// Radix-2 butterfly with a feedback delay of DELAY words in flip-flops. While combine is low we store the
// incoming sample and pass on the difference stored in the previous block. While it is high the incoming
// sample meets the one stored DELAY cycles earlier, the rounded sum leaves and the rounded difference goes
// back into the delay. rotate (aligned with the input, combine one cycle later) turns the input by -j.
module mpt_fft_butterfly #(
  parameter int DELAY = 1
) (
  input  logic               clk,
  input  logic               rotate,
  input  logic               combine,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [16:0] wide_re;
  logic signed [16:0] wide_im;
  logic signed [16:0] negative_re;
  logic signed [16:0] negative_im;
  logic signed [15:0] take_re;
  logic signed [16:0] take_im;
  logic signed [16:0] give_re;
  logic signed [16:0] give_im;
  logic signed [15:0] delay_re [DELAY];
  logic signed [15:0] delay_im [DELAY];
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // We negate the operand a cycle ahead, so the feedback loop holds a single adder.
  assign wide_re = 17'(in_re);
  assign wide_im = 17'(in_im);
  assign negative_re = -wide_re;
  assign negative_im = -wide_im;

  always_ff @(posedge clk) begin
    take_re <= rotate ? in_im : in_re;
    take_im <= rotate ? negative_re : wide_im;
    give_re <= rotate ? negative_im : negative_re;
    give_im <= rotate ? wide_re : negative_im;
  end

  // combine with the stored sample
  assign stored_re = delay_re[DELAY-1];
  assign stored_im = delay_im[DELAY-1];

  mpt_fft_half_sum u_sum_re (
    .a   (stored_re),
    .b   (17'(take_re)),
    .sum (sum_re)
  );

  mpt_fft_half_sum u_sum_im (
    .a   (stored_im),
    .b   (take_im),
    .sum (sum_im)
  );

  mpt_fft_half_sum u_difference_re (
    .a   (stored_re),
    .b   (give_re),
    .sum (difference_re)
  );

  mpt_fft_half_sum u_difference_im (
    .a   (stored_im),
    .b   (give_im),
    .sum (difference_im)
  );

  // feedback delay and output
  always_ff @(posedge clk) begin
    delay_re[0] <= combine ? difference_re : take_re;
    delay_im[0] <= combine ? difference_im : take_im[15:0];
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
    out_re <= combine ? sum_re : stored_re;
    out_im <= combine ? sum_im : stored_im;
  end

endmodule
