// Cross-spectrum of one bin a cycle: S times conj(D) and |S|^2, exact to 33 bits, then
// shifted down by scale + 1. Each 16 x 16 product is formed as two 16 x 8 halves in the
// first stage, and the halves of both products of a result meet in one sum in the second.
// The tag bits and the bin (bit-reversed position) travel alongside.
module mpt_xspec #(
  parameter  int N = 256,
  localparam int LOGN = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            scan_en,

  input  logic [15:0]     s_re,
  input  logic [15:0]     s_im,
  input  logic [15:0]     d_re,
  input  logic [15:0]     d_im,
  input  logic [LOGN-1:0] pos,
  input  logic            tag_acc,
  input  logic            tag_first,
  input  logic            tag_last,
  input  logic [3:0]      scale,

  output logic [31:0]     re,
  output logic [31:0]     im,
  output logic [31:0]     pw,
  output logic [LOGN-1:0] bin,
  output logic            out_acc,
  output logic            out_first,
  output logic            out_last
);

  // cycles from the inputs to the outputs
  localparam int LATENCY = 3;

  logic datapath_clk;

  mpt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Half products. The right operand of each product splits into a signed high byte and an
  // unsigned low byte.
  logic signed [15:0] left [6];
  logic signed [15:0] right [6];
  logic signed [23:0] high_part [6];
  logic signed [23:0] low_part [6];

  // products 0 and 1 give re, 2 and 3 im, 4 and 5 pw
  assign left[0] = s_re;
  assign right[0] = d_re;
  assign left[1] = s_im;
  assign right[1] = d_im;
  assign left[2] = s_im;
  assign right[2] = d_re;
  assign left[3] = s_re;
  assign right[3] = d_im;
  assign left[4] = s_re;
  assign right[4] = s_re;
  assign left[5] = s_im;
  assign right[5] = s_im;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 6; k++) begin
      high_part[k] <= left[k] * $signed(right[k][15:8]);
      low_part[k] <= left[k] * $signed({1'b0, right[k][7:0]});
    end
  end

  // raw sums
  logic signed [32:0] product [6];
  logic signed [31:0] re_half;
  logic signed [31:0] im_half;
  logic [31:0]        pw_half;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      product[k] = (33'(high_part[k]) <<< 8) + 33'(low_part[k]);
    end
  end

  // The shift is at least one place, so the sums are stored already halved.
  always_ff @(posedge datapath_clk) begin
    re_half <= 32'((product[0] + product[1]) >>> 1);
    im_half <= 32'((product[2] - product[3]) >>> 1);
    pw_half <= 32'((product[4] + product[5]) >>> 1);
  end

  // scale and shift
  logic [3:0] scale_pipe [2];

  always_ff @(posedge datapath_clk) begin
    scale_pipe[0] <= scale;
    scale_pipe[1] <= scale_pipe[0];
  end

  always_ff @(posedge datapath_clk) begin
    re <= re_half >>> scale_pipe[1];
    im <= im_half >>> scale_pipe[1];
    pw <= pw_half >> scale_pipe[1];
  end

  // tags and bin
  logic [LOGN-1:0] reversed_pos;
  logic [LOGN-1:0] bin_pipe [LATENCY];
  logic [2:0]      tag_pipe [LATENCY];

  always_comb begin
    for (int bit_index = 0; bit_index < LOGN; bit_index++) begin
      reversed_pos[bit_index] = pos[LOGN-1-bit_index];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        bin_pipe[stage] <= '0;
      end
    end else begin
      bin_pipe[0] <= reversed_pos;
      for (int stage = 1; stage < LATENCY; stage++) begin
        bin_pipe[stage] <= bin_pipe[stage-1];
      end
    end
  end

  // The tags run on the free clock and clear while stopped, so that a frame frozen in the
  // pipeline at a stop can never be accumulated after the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else if (!run) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      tag_pipe[0] <= {tag_acc, tag_first, tag_last};
      for (int stage = 1; stage < LATENCY; stage++) begin
        tag_pipe[stage] <= tag_pipe[stage-1];
      end
    end
  end

  assign bin = bin_pipe[LATENCY-1];
  assign {out_acc, out_first, out_last} = tag_pipe[LATENCY-1];

endmodule
