// Butterfly sum a + b, halved with rounding and clamped at the top
module mpt_fft_half_sum (
  input  logic signed [15:0] a,
  input  logic signed [16:0] b,
  output logic signed [15:0] sum
);

  logic signed [18:0] doubled;
  logic signed [16:0] rounded;

  // Both operands get a 1 below their LSB, so one adder gives 2 * (a + b + 1).
  assign doubled = {a[15], a[15], a, 1'b1} + {b[16], b, 1'b1};
  assign rounded = doubled[18:2];

  // only a + b = 65535 rounds past the top, to 32768
  assign sum = (rounded[16:15] == 2'b01) ? 16'sh7fff : rounded[15:0];

endmodule
