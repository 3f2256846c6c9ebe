// Complex product a * b in Q1.15, rounded half up and saturated, three cycles from input to output.
// Each 16 x 16 product is split on b into a high and a low byte, so the first stage builds eight 16 x 8
// products, the second adds them with the rounding constant, and the third saturates.
module mpt_complex_multiply (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [15:0] re,
  output logic signed [15:0] im
);

  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_high;
  logic signed [31:0] re_total;
  logic signed [31:0] im_total;
  logic signed [16:0] re_scaled;
  logic signed [16:0] im_scaled;

  // Partial products. A low byte is at most 255, so its product fits in 24 bits.
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  always_ff @(posedge clk) begin
    re_re_low <= a_re * b_re_low;
    im_im_low <= a_im * b_im_low;
    re_im_low <= a_re * b_im_low;
    im_re_low <= a_im * b_re_low;
    re_re_high <= a_re * b_re_high;
    im_im_high <= a_im * b_im_high;
    re_im_high <= a_re * b_im_high;
    im_re_high <= a_im * b_re_high;
  end

  // Sums with 2^14 for the rounding. With |b| <= 32767 both stay within 32 bits.
  assign re_total = (re_re_high <<< 8) - (im_im_high <<< 8) + re_re_low - im_im_low + 32'sd16384;
  assign im_total = (re_im_high <<< 8) + (im_re_high <<< 8) + re_im_low + im_re_low + 32'sd16384;

  always_ff @(posedge clk) begin
    re_scaled <= re_total[31:15];
    im_scaled <= im_total[31:15];
  end

  // saturate
  always_ff @(posedge clk) begin
    if (re_scaled[16] != re_scaled[15]) begin
      re <= re_scaled[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      re <= re_scaled[15:0];
    end
    if (im_scaled[16] != im_scaled[15]) begin
      im <= im_scaled[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      im <= im_scaled[15:0];
    end
  end

endmodule
