// Signed 17 x B_WIDTH product in two register stages, split on a into three digits
module mpt_weight_multiply #(
  parameter int B_WIDTH = 33
) (
  input  logic                        clk,
  input  logic signed [16:0]          a,
  input  logic signed [B_WIDTH-1:0]   b,
  output logic signed [B_WIDTH+16:0]  product
);

  // digit products
  // Bits 5:0 and 11:6 of a are unsigned digits, bits 16:12 carry the sign.
  logic signed [B_WIDTH+5:0] part [3];

  always_ff @(posedge clk) begin
    part[0] <= b * $signed({1'b0, a[5:0]});
    part[1] <= b * $signed({1'b0, a[11:6]});
    part[2] <= b * $signed(a[16:12]);
  end

  // product
  always_ff @(posedge clk) begin
    product <= (B_WIDTH+17)'(part[0]) + ((B_WIDTH+17)'(part[1]) <<< 6) + ((B_WIDTH+17)'(part[2]) <<< 12);
  end

endmodule
