// Twiddle multiplier after the second butterfly of a stage of length L. The table holds, for position i of
// the sample in its block, W_L(m) with m = (i % (L/4)) * [0,2,1,3][i / (L/4)]. We start the lookup from
// early_index, the frame index of the sample that arrives two cycles later, so the table word is ready when
// that sample reaches the multiplier. The output follows the input by three cycles.
module mpt_fft_twiddle #(
  parameter int L = 16,
  localparam int BITS = $clog2(L)
) (
  input  logic               clk,
  input  logic [BITS-1:0]    early_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic [1:0]         quarter;
  logic [BITS-1:0]    position;
  logic signed [15:0] rom_re;
  logic signed [15:0] rom_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  // The two butterflies before us have delayed the data by 3L/4 in the block, so the position is the raw
  // index plus L/4.
  assign quarter = early_index[BITS-1:BITS-2] + 2'd1;

  always_ff @(posedge clk) begin
    position <= {quarter, early_index[BITS-3:0]};
  end

  // table lookup
  mpt_twiddle_rom #(
    .L (L)
  ) u_rom (
    .position (position),
    .w_re     (rom_re),
    .w_im     (rom_im)
  );

  always_ff @(posedge clk) begin
    weight_re <= rom_re;
    weight_im <= rom_im;
  end

  // multiply
  mpt_complex_multiply u_multiply (
    .clk  (clk),
    .a_re (in_re),
    .a_im (in_im),
    .b_re (weight_re),
    .b_im (weight_im),
    .re   (out_re),
    .im   (out_im)
  );

endmodule
