// Running sum in two halves, the carry between them taken one cycle later
module mpt_weight_sum #(
  parameter int WIDTH = 56,
  parameter int LOW_WIDTH = WIDTH / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             first,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic                  high_valid;
  logic                  high_first;
  logic [LOW_WIDTH-1:0]  low;
  logic                  carry;
  logic [HIGH_WIDTH-1:0] high_addend;
  logic [HIGH_WIDTH-1:0] high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_first <= 1'b0;
    end else begin
      high_valid <= valid;
      high_first <= first;
    end
  end

  // low half
  always_ff @(posedge clk) begin
    if (valid) begin
      {carry, low} <= (first ? '0 : {1'b0, low}) + {1'b0, addend[LOW_WIDTH-1:0]};
      high_addend <= addend[WIDTH-1:LOW_WIDTH];
    end
  end

  // high half, one cycle behind
  always_ff @(posedge clk) begin
    if (high_valid) begin
      high <= (high_first ? '0 : high) + high_addend + HIGH_WIDTH'(carry);
    end
  end

  assign total = {high, low};

endmodule
