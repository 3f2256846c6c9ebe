// One side of the clock switch, on the falling edge of its own clock. Besides its gate
// enable and token, each side watches the other clock through a beat flop that toggles on
// every edge of it. When that beat has stood still for eight of our edges, we hold the other
// side's enable cleared and may take the clock over without its token.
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
  input  logic other_beat,
  input  logic stopped,
  input  logic found,
  output logic side_rst_n,
  output logic side_held_n,
  output logic enable,
  output logic token,
  output logic beat,
  output logic other_stopped,
  output logic other_found,
  output logic other_waived
);

  logic rate_seen;
  logic permit_seen;
  logic other_enable_seen;
  logic other_token_seen;
  logic other_beat_seen;
  logic other_beat_last;
  logic other_beat_moved;
  logic other_heard;
  logic [3:0] quiet;
  logic watch_rst_n;
  logic state_rst_n;
  logic release_clear;
  logic held;
  logic found_rise;
  logic found_fall;
  logic other_running;
  logic released;
  logic deciding;
  logic selected;
  logic owner;
  logic handover;
  logic pass;
  logic takeover;
  logic start;

  // local reset
  // Release waits until the enable and held have been seen low, so every reset pulse,
  // however short, stops this side and holds the core reset for at least two edges before
  // the side leaves reset.
  mpt_clock_switch_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (side_rst_n || !(enable || held)),
    .q     (side_rst_n)
  );

  // Decisions are blocked first: the local reset clears released, which holds the enable's
  // input low, and the token and the synchronizers are cleared only once released is low.
  // So a falling edge near the reset sees either the state from before it or a blocked
  // enable, never a mix of cleared and uncleared flops, whatever the skew of the reset
  // nets. The pin reaches them only through the local reset, which stretches a short pulse.
  assign state_rst_n = side_rst_n || released;

  // The enable can still rise at the edge that meets the clear of released, so this side
  // lets the core reset fall only two edges after released has fallen, once the enable
  // is low for good.
  mpt_clock_switch_sync u_hold_sync (
    .clk   (clk),
    .rst_n (!stopped),
    .d     (released),
    .q     (held)
  );

  assign side_held_n = side_rst_n || held;

  // requests and the other side
  // The other side counts as running from reset until its enable has been seen low,
  // because after a short reset pulse it may still be stopping.
  mpt_clock_switch_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0010)
  ) u_sync (
    .clk   (clk),
    .rst_n (state_rst_n),
    .d     ({rate_sel, permit, other_enable, other_token}),
    .q     ({rate_seen, permit_seen, other_enable_seen, other_token_seen})
  );

  // beats
  always_ff @(negedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat <= 1'b0;
    end else begin
      beat <= !beat;
    end
  end

  mpt_clock_switch_sync u_beat_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (other_beat),
    .q     (other_beat_seen)
  );

  // other clock stopped
  // A running beat stands still for at most two of our edges, and a stop of our own adds
  // two edges of old samples, so eight edges mean a stopped clock. After a takeover the count
  // holds from eight to eleven, so that the other side sees our token before it may start.
  // The pin clears this count directly, so that it restarts at the pin's release. A partial
  // clear can only make the other side look running, which blocks a decision, or move a
  // count of eight on, when the other enable is already cleared.
  assign other_beat_moved = other_beat_seen != other_beat_last;
  assign watch_rst_n = rst_core_n && !found;

  always_ff @(negedge clk or negedge watch_rst_n) begin
    if (!watch_rst_n) begin
      other_beat_last <= 1'b0;
      other_heard <= 1'b0;
      quiet <= 4'd2;
    end else begin
      other_beat_last <= other_beat_seen;
      if (takeover) begin
        quiet <= 4'd8;
      end else if (other_beat_moved && (!quiet[3] || quiet[2])) begin
        other_heard <= 1'b1;
        quiet <= '0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // reset age
  // A clock held low from power-up leaves its side's enable and hold flops unknown, since
  // only a finding clears them. So while rst_core_n is low, each side counts five of its own
  // edges and then clears the other side's flops as a finding does, and the core reset is
  // known before the pin rises. A running other side has cleared its enable one of its
  // edges and its hold flop two edges after its own reset, well within five of ours, so the
  // clear acts only on a side whose clock is stopped. The pin's release clears the count at
  // once; the cleared flops' inputs are low until their local reset is released two edges
  // later. A side whose clock has not run leaves its count unknown, which can only clear
  // flops that the reset clears anyway.
  logic [4:0] reset_age;

  always_ff @(negedge clk or posedge rst_core_n) begin
    if (rst_core_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[3:0], 1'b1};
    end
  end

  assign other_stopped = quiet[3] || reset_age[4];

  // finding
  // A side whose clock stops keeps its count, and a stale finding would hold the other side
  // cleared. So a new finding, or being held ourselves, restarts the other count with a
  // pulse in our high phase, which can't outlast our clock because it stops low.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      found_rise <= 1'b0;
    end else begin
      found_rise <= quiet[3] && (quiet[2:0] == 3'd0 || stopped);
    end
  end

  always_ff @(negedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      found_fall <= 1'b0;
    end else begin
      found_fall <= found_rise;
    end
  end

  assign other_found = found_rise && !found_fall;

  // A clock that has not run since power-up leaves its enable unknown until we clear it, so
  // that enable counts only once its beat has moved.
  assign other_running = (other_enable_seen || !other_heard) && !(quiet[3] && quiet[2:0] != 3'd0);

  // token ownership
  // Each side toggles its token when it gives the clock away. The home side owns
  // the clock when both tokens are equal, the other side when they differ.
  assign selected = (rate_seen == SELECT);
  assign owner = HOME ? (token == other_token_seen) : (token != other_token_seen);

  // first decision after reset
  // The home side holds the token after reset and starts or passes it on as rate_sel
  // says, without waiting for permit.
  if (HOME) begin : g_home
    always_ff @(negedge clk or negedge state_rst_n) begin
      if (!state_rst_n) begin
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
  assign takeover = quiet[3] && selected && !owner;
  assign start = !enable && owner && !other_running && (selected || !deciding);

  // gate enable
  // A reset stops the clock through released, so the enable never changes near the rising
  // edge that closes the gate's latch. The other side clears both flops at once, but only
  // once our clock has stopped low and left the latch open, and released then takes the
  // release of that clear like the first stage of a synchronizer.
  assign release_clear = stopped || !side_rst_n;

  always_ff @(negedge clk or posedge release_clear) begin
    if (release_clear) begin
      released <= 1'b0;
    end else begin
      released <= side_rst_n;
    end
  end

  always_ff @(negedge clk or posedge stopped) begin
    if (stopped) begin
      enable <= 1'b0;
    end else begin
      enable <= released && (start || (enable && !handover));
    end
  end

  // core reset waiver
  // Once we have run with the other clock stopped, the core reset stops waiting for the
  // other side's reset, so a later switch to that clock doesn't reset the core.
  always_ff @(negedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      other_waived <= 1'b0;
    end else if (!side_rst_n) begin
      other_waived <= 1'b0;
    end else if (quiet[3] && enable) begin
      other_waived <= 1'b1;
    end
  end

  // token toggle
  // The local reset clears the token, so that a side never clocked still shows a known token.
  always_ff @(negedge clk or negedge state_rst_n) begin
    if (!state_rst_n) begin
      token <= 1'b0;
    end else if (handover || pass || takeover) begin
      token <= !token;
    end
  end

endmodule
