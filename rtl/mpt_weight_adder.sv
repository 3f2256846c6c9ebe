// Two-operand sum in two register stages, the low half first
module mpt_weight_adder #(
  parameter int WIDTH = 52,
  parameter int LOW_WIDTH = (WIDTH + 1) / 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic                  carry;
  logic [HIGH_WIDTH-1:0] a_high;
  logic [HIGH_WIDTH-1:0] b_high;
  logic [LOW_WIDTH-1:0]  sum_low;
  logic [HIGH_WIDTH-1:0] sum_high;

  always_ff @(posedge clk) begin
    {carry, low} <= {1'b0, a[LOW_WIDTH-1:0]} + {1'b0, b[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(carry_in);
    a_high <= a[WIDTH-1:LOW_WIDTH];
    b_high <= b[WIDTH-1:LOW_WIDTH];
  end

  always_ff @(posedge clk) begin
    sum_low <= low;
    sum_high <= a_high + b_high + HIGH_WIDTH'(carry);
  end

  assign sum = {sum_high, sum_low};

endmodule
