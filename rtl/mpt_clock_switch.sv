// Glitch-free switch of clk_core between clk_a and clk_b. Each side gates its own clock
// with a latch clock gate whose enable is a flop on that clock's falling edge, and the
// two gated clocks are ORed. The right to run passes between the sides as a token, and the
// incoming side starts only once it holds the token and has seen the outgoing enable low,
// or has found the outgoing clock stopped and cleared that enable itself. A core reset
// stops each side through its own synchronizer, and core_rst_n falls only when both
// enables are low.
module mpt_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_core_n,
  input  logic rate_sel,
  input  logic permit,
  output logic clk_out,
  output logic core_rst_n,
  output logic running_a,
  output logic running_b
);

  logic enable_a;
  logic enable_b;
  logic token_a;
  logic token_b;
  logic beat_a;
  logic beat_b;
  logic stopped_a;
  logic stopped_b;
  logic found_a;
  logic found_b;
  logic waived_a;
  logic waived_b;
  logic side_a_rst_n;
  logic side_b_rst_n;
  logic side_a_held_n;
  logic side_b_held_n;
  logic gated_a;
  logic gated_b;

  // side A, home after reset
  mpt_clock_switch_side #(
    .HOME   (1'b1),
    .SELECT (1'b0)
  ) u_side_a (
    .clk           (clk_a),
    .rst_core_n    (rst_core_n),
    .rate_sel      (rate_sel),
    .permit        (permit),
    .other_enable  (enable_b),
    .other_token   (token_b),
    .other_beat    (beat_b),
    .stopped       (stopped_a),
    .found         (found_a),
    .side_rst_n    (side_a_rst_n),
    .side_held_n   (side_a_held_n),
    .enable        (enable_a),
    .token         (token_a),
    .beat          (beat_a),
    .other_stopped (stopped_b),
    .other_found   (found_b),
    .other_waived  (waived_b)
  );

  // side B
  mpt_clock_switch_side #(
    .HOME   (1'b0),
    .SELECT (1'b1)
  ) u_side_b (
    .clk           (clk_b),
    .rst_core_n    (rst_core_n),
    .rate_sel      (rate_sel),
    .permit        (permit),
    .other_enable  (enable_a),
    .other_token   (token_a),
    .other_beat    (beat_a),
    .stopped       (stopped_b),
    .found         (found_b),
    .side_rst_n    (side_b_rst_n),
    .side_held_n   (side_b_held_n),
    .enable        (enable_b),
    .token         (token_b),
    .beat          (beat_b),
    .other_stopped (stopped_a),
    .other_found   (found_a),
    .other_waived  (waived_a)
  );

  // clock gates
  mpt_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gclk        (gated_a)
  );

  mpt_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gclk        (gated_b)
  );

  assign clk_out = gated_a | gated_b;

  // core reset
  // Each side holds the core reset off until two of its edges after its enable was blocked,
  // so no enable rises once the core reset has fallen. Each side reset is released two edges
  // after its own enable has fallen, so the inputs of this OR never change together and
  // core_rst_n can't pulse. A side found stopped is waived once the other side has run.
  assign core_rst_n = ((side_a_held_n || waived_a) && (side_b_held_n || waived_b))
                      || enable_a || enable_b;

  assign running_a = enable_a;
  assign running_b = enable_b;

endmodule
