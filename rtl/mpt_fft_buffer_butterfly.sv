// First butterfly of the FFT, as mpt_fft_butterfly but with its feedback delay of 2^SLOT_BITS words in the
// buffer macro. We read the slot in the input cycle, register the data at the next edge, and write the slot
// back two cycles after the read (write_slot and combine are aligned with that cycle). The output follows
// the input by three cycles.
module mpt_fft_buffer_butterfly #(
  parameter int SLOT_BITS = 7
) (
  input  logic                 clk,
  input  logic                 run,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic                 combine,
  input  logic signed [15:0]   in_re,
  input  logic signed [15:0]   in_im,
  output logic signed [15:0]   out_re,
  output logic signed [15:0]   out_im,
  output logic                 read_enable,
  output logic [7:0]           read_address,
  input  logic [31:0]          read_data,
  output logic                 write_enable,
  output logic [7:0]           write_address,
  output logic [31:0]          write_data
);

  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;
  logic signed [15:0] take_re;
  logic signed [15:0] take_im;
  logic signed [16:0] give_re;
  logic signed [16:0] give_im;
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // macro access
  assign read_enable = run;
  assign read_address = 8'(read_slot);
  assign write_address = 8'(write_slot);

  // After a reset or an index restart a pending write can meet the read slot. It belongs to no complete
  // frame, so we drop it rather than let both ports use one address in a cycle.
  assign write_enable = run && (write_slot != read_slot);

  // wait for the read, then negate
  always_ff @(posedge clk) begin
    hold_re <= in_re;
    hold_im <= in_im;
    take_re <= hold_re;
    take_im <= hold_im;
    give_re <= -17'(hold_re);
    give_im <= -17'(hold_im);
  end

  // Read data is valid only until just after the edge that follows the read.
  always_ff @(posedge clk) begin
    stored_re <= read_data[31:16];
    stored_im <= read_data[15:0];
  end

  // combine with the stored sample
  mpt_fft_half_sum u_sum_re (
    .a   (stored_re),
    .b   (17'(take_re)),
    .sum (sum_re)
  );

  mpt_fft_half_sum u_sum_im (
    .a   (stored_im),
    .b   (17'(take_im)),
    .sum (sum_im)
  );

  mpt_fft_half_sum u_difference_re (
    .a   (stored_re),
    .b   (give_re),
    .sum (difference_re)
  );

  mpt_fft_half_sum u_difference_im (
    .a   (stored_im),
    .b   (give_im),
    .sum (difference_im)
  );

  assign write_data = combine ? {difference_re, difference_im} : {take_re, take_im};

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re : stored_re;
    out_im <= combine ? sum_im : stored_im;
  end

endmodule
