// Serial restoring divide of an unsigned numerator by an unsigned divisor, one quotient bit
// every two cycles. The first step compares the numerator's top bits with the divisor and sets
// over when the quotient needs more than QUOTIENT_WIDTH bits; the caller saturates then. Each
// step's subtract is split in halves over two cycles to keep the carry chain short. The divisor
// is not copied, so the caller holds it steady until done.
module mpt_divider #(
  parameter int NUMERATOR_WIDTH = 72,
  parameter int DIVISOR_WIDTH = 56,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic                       done,
  output logic [QUOTIENT_WIDTH-1:0]  quotient,
  output logic                       over
);

  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 1;
  localparam int LOW_WIDTH = (TRIAL_WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = TRIAL_WIDTH - LOW_WIDTH;
  localparam int STEP_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  // control
  logic                  busy;
  logic                  second_half;
  logic [STEP_WIDTH-1:0] step;
  logic                  last_step;

  assign last_step = (step == STEP_WIDTH'(QUOTIENT_WIDTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second_half <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && second_half && last_step;
      if (start) begin
        busy <= 1'b1;
        second_half <= 1'b0;
        step <= '0;
      end else if (busy) begin
        second_half <= !second_half;
        if (second_half) begin
          step <= step + 1'b1;
          if (last_step) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // trial subtract
  // NUMERATOR_WIDTH - QUOTIENT_WIDTH must not exceed DIVISOR_WIDTH + 1, or the first compare
  // would lose the numerator's top bits.
  logic [TRIAL_WIDTH-1:0]     trial;
  logic [TRIAL_WIDTH-1:0]     divisor_wide;
  logic [QUOTIENT_WIDTH-1:0]  feed;
  logic [LOW_WIDTH:0]         low_difference;
  logic [LOW_WIDTH-1:0]       low_held;
  logic                       low_borrow;
  logic [HIGH_WIDTH:0]        high_difference;
  logic                       fits;
  logic [TRIAL_WIDTH-1:0]     remainder;

  assign divisor_wide = TRIAL_WIDTH'(divisor);
  assign low_difference = {1'b0, trial[LOW_WIDTH-1:0]} - {1'b0, divisor_wide[LOW_WIDTH-1:0]};
  assign high_difference = {1'b0, trial[TRIAL_WIDTH-1:LOW_WIDTH]}
                           - {1'b0, divisor_wide[TRIAL_WIDTH-1:LOW_WIDTH]}
                           - (HIGH_WIDTH+1)'(low_borrow);
  assign fits = !high_difference[HIGH_WIDTH];
  assign remainder = fits ? {high_difference[HIGH_WIDTH-1:0], low_held} : trial;

  always_ff @(posedge clk) begin
    if (start) begin
      trial <= TRIAL_WIDTH'(numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH]);
      feed <= numerator[QUOTIENT_WIDTH-1:0];
    end else if (busy && !second_half) begin
      low_held <= low_difference[LOW_WIDTH-1:0];
      low_borrow <= low_difference[LOW_WIDTH];
    end else if (busy) begin
      trial <= {remainder[TRIAL_WIDTH-2:0], feed[QUOTIENT_WIDTH-1]};
      feed <= feed << 1;
      if (step == '0) begin
        over <= fits;
      end else begin
        quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
      end
    end
  end

endmodule
