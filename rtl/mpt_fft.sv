// Radix-2^2 single-delay-feedback FFT of N points, one complex sample per cycle, natural order in and
// bit-reversed order out (output position k carries bin bitrev(k)). Each stage of length L has a butterfly
// with a feedback delay of L/2, a second one of L/4 with the -j turn, and a twiddle multiplier while L > 4.
// All control comes from the input index delayed along with the data, so after the sequencer restarts the
// index the first complete frame comes out right.
module mpt_fft #(
  parameter int N = 256,
  localparam int LOGN = $clog2(N)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               scan_en,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [LOGN-1:0]    in_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [LOGN-1:0]    out_pos,
  output logic               out_first
);

  localparam int STAGES = LOGN / 2;

  // Cycles from the input register to the first butterfly of each stage: three for the buffer
  // butterfly, two for the others and three for a twiddle multiplier.
  function automatic int stage_start(int stage);
    int cycles = 0;
    for (int s = 0; s < stage; s++) begin
      cycles += (s == 0) ? 3 : 2;
      cycles += 2;
      if ((N >> (2 * s)) > 4) begin
        cycles += 3;
      end
    end
    return cycles;
  endfunction

  localparam int DEPTH = stage_start(STAGES);

  // Cycles from index 0 of a frame at the input to its position 0 at the output (283 at N = 256).
  localparam int LATENCY = N - 1 + DEPTH + 2;

  logic                     gated_clk;
  logic signed [15:0]       input_re;
  logic signed [15:0]       input_im;
  logic [LOGN-1:0]          index_pipe [DEPTH+1];
  logic signed [15:0]       stage_re [STAGES+1];
  logic signed [15:0]       stage_im [STAGES+1];
  logic                     buffer_read_enable;
  logic [7:0]               buffer_read_address;
  logic [31:0]              buffer_read_data;
  logic                     buffer_write_enable;
  logic [7:0]               buffer_write_address;
  logic [31:0]              buffer_write_data;

  mpt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // input register
  always_ff @(posedge gated_clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  assign stage_re[0] = input_re;
  assign stage_im[0] = input_im;

  // frame index along the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= DEPTH; i++) begin
        index_pipe[i] <= '0;
      end
    end else begin
      index_pipe[0] <= in_index;
      for (int i = 1; i <= DEPTH; i++) begin
        index_pipe[i] <= index_pipe[i-1];
      end
    end
  end

  // first-stage feedback delay
  mpt_sram u_buffer (
    .clk      (clk),
    .rw_en    (buffer_write_enable),
    .rw_we    (1'b1),
    .rw_addr  (buffer_write_address),
    .rw_wdata (buffer_write_data),
    .rw_rdata (),
    .rd_en    (buffer_read_enable),
    .rd_addr  (buffer_read_address),
    .rd_rdata (buffer_read_data)
  );

  // stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int L = N >> (2 * s);
    localparam int K = $clog2(L);
    localparam int FIRST = stage_start(s);
    localparam int SECOND = FIRST + ((s == 0) ? 3 : 2);

    logic signed [15:0] first_re;
    logic signed [15:0] first_im;
    logic signed [15:0] second_re;
    logic signed [15:0] second_im;

    // Delays before this stage add up to N - L, so the low K bits of the raw index are the position.
    if (s == 0) begin : g_buffer
      mpt_fft_buffer_butterfly #(
        .SLOT_BITS (K - 1)
      ) u_first (
        .clk           (gated_clk),
        .run           (run),
        .read_slot     (index_pipe[FIRST][K-2:0]),
        .write_slot    (index_pipe[FIRST+2][K-2:0]),
        .combine       (index_pipe[FIRST+2][K-1]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_re        (first_re),
        .out_im        (first_im),
        .read_enable   (buffer_read_enable),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data),
        .write_enable  (buffer_write_enable),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data)
      );
    end else begin : g_flops
      mpt_fft_butterfly #(
        .DELAY (L / 2)
      ) u_first (
        .clk     (gated_clk),
        .rotate  (1'b0),
        .combine (index_pipe[FIRST+1][K-1]),
        .in_re   (stage_re[s]),
        .in_im   (stage_im[s]),
        .out_re  (first_re),
        .out_im  (first_im)
      );
    end

    // After the first butterfly the position is the index minus L/2. The second butterfly combines in
    // the second quarter of each half block, and turns its input by -j in the last quarter.
    mpt_fft_butterfly #(
      .DELAY (L / 4)
    ) u_second (
      .clk     (gated_clk),
      .rotate  (!index_pipe[SECOND][K-1] && index_pipe[SECOND][K-2]),
      .combine (index_pipe[SECOND+1][K-2]),
      .in_re   (first_re),
      .in_im   (first_im),
      .out_re  (second_re),
      .out_im  (second_im)
    );

    if (L > 4) begin : g_twiddle
      mpt_fft_twiddle #(
        .L (L)
      ) u_twiddle (
        .clk         (gated_clk),
        .early_index (index_pipe[SECOND][K-1:0]),
        .in_re       (second_re),
        .in_im       (second_im),
        .out_re      (stage_re[s+1]),
        .out_im      (stage_im[s+1])
      );
    end else begin : g_last
      assign stage_re[s+1] = second_re;
      assign stage_im[s+1] = second_im;
    end
  end

  // output register
  always_ff @(posedge gated_clk) begin
    out_re <= stage_re[STAGES];
    out_im <= stage_im[STAGES];
  end

  // The delays add up to N - 1, so the output position is the index plus one. out_pos resets to the
  // value that the cleared index pipeline gives.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pos <= LOGN'(1);
      out_first <= 1'b0;
    end else begin
      out_pos <= index_pipe[DEPTH] + LOGN'(1);
      out_first <= &index_pipe[DEPTH];
    end
  end

endmodule
