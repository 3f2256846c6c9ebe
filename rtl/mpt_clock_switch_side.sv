// One side of the clock switch, on the falling edge of its own clock
module mpt_clock_switch_side #(
  parameter bit HOME = 1'b0,
  parameter bit SELECT = 1'b0
) (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rate_sel,
  input  logic permit,
  input  logic other_enable,
  input  logic other_token,
  output logic side_rst_n,
  output logic enable,
  output logic token
);

  logic rate_seen;
  logic permit_seen;
  logic other_running;
  logic other_token_seen;
  logic released;
  logic deciding;
  logic selected;
  logic owner;
  logic handover;
  logic pass;
  logic start;

  // local reset
  // Release waits until the enable has been seen low, so every reset pulse, however
  // short, stops this side at least two edges before the side leaves reset.
  mpt_clock_switch_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (side_rst_n || !enable),
    .q     (side_rst_n)
  );

  // requests and the other side
  // The other side counts as running from reset until its enable has been seen low,
  // because after a short reset pulse it may still be stopping.
  mpt_clock_switch_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0010)
  ) u_sync (
    .clk   (clk),
    .rst_n (side_rst_n),
    .d     ({rate_sel, permit, other_enable, other_token}),
    .q     ({rate_seen, permit_seen, other_running, other_token_seen})
  );

  // token ownership
  // Each side toggles its token when it gives the clock away. The home side owns
  // the clock when both tokens are equal, the other side when they differ.
  assign selected = (rate_seen == SELECT);
  assign owner = HOME ? (token == other_token_seen) : (token != other_token_seen);

  // first decision after reset
  // The home side holds the token after reset and starts or passes it on as rate_sel
  // says, without waiting for permit.
  if (HOME) begin : g_home
    always_ff @(negedge clk or negedge side_rst_n) begin
      if (!side_rst_n) begin
        deciding <= 1'b1;
      end else if (owner && !other_running) begin
        deciding <= 1'b0;
      end
    end
  end else begin : g_away
    assign deciding = 1'b0;
  end

  assign handover = enable && !selected && permit_seen;
  assign pass = deciding && owner && !other_running && !selected;
  assign start = !enable && owner && !other_running && (selected || !deciding);

  // gate enable
  // The enable has no asynchronous reset. Clearing it at an arbitrary time could meet the
  // rising edge that closes the gate's latch, so a reset stops the clock through released,
  // one falling edge after the local reset synchronizer.
  always_ff @(negedge clk) begin
    released <= side_rst_n;
    enable <= released && (start || (enable && !handover));
  end

  // token toggle
  always_ff @(negedge clk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      token <= 1'b0;
    end else if (handover || pass) begin
      token <= !token;
    end
  end

endmodule
