// Weighting and divides of the dwell's last frame. As each bin's final fields arrive from the
// accumulator we read its weight and floor, test PW against floor * SNR_MIN and add the passing
// bins into A, B, C, P and F. After the frame's last bin the same multipliers form the two
// halves of PHASE_COS * A + PHASE_SIN * B, and two serial dividers give err and snr, all on a
// clock that is gated on from the first lookup of a last frame until the word is pushed.
module mpt_weight #(
  parameter  int N = 256,
  localparam int LOGN = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            scan_en,

  input  logic [LOGN-1:0] lookup_bin,
  input  logic            lookup_last,
  input  logic            final_valid,
  input  logic [31:0]     final_re,
  input  logic [31:0]     final_im,
  input  logic [31:0]     final_pw,
  input  logic [LOGN-1:0] final_bin,
  input  logic            final_end,

  input  logic [15:0]     tag_snr_min,
  input  logic [15:0]     tag_phase_cos,
  input  logic [15:0]     tag_phase_sin,
  input  logic            tag_axis,
  input  logic [15:0]     tag_seq,

  output logic            word_push,
  output logic [31:0]     word,
  output logic            word_axis,
  output logic [15:0]     word_seq,

  input  logic            bin_req,
  input  logic            bin_we,
  input  logic [7:0]      bin_addr,
  input  logic [31:0]     bin_wdata,
  output logic            bin_done,
  output logic [31:0]     bin_rdata
);

  // end sequence steps, counted from the cycle in which the sums are complete
  localparam int STEP_FEED_HIGH = 1;
  localparam int STEP_LOW_SUM = 5;
  localparam int STEP_TOP_SUM = 8;
  localparam int STEP_DIVIDE = 10;

  typedef enum logic [1:0] {
    IDLE,
    NUMERATOR,
    DIVIDE
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic       active;
  logic       work_clk;
  logic       feed;
  logic       feed_high;

  // The gate opens in the cycle of the first last-frame lookup, before active is set.
  mpt_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (run && (lookup_last || active)),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  // lookup and dwell fields
  logic            lookup_valid;
  logic [LOGN-1:0] lookup_addr;
  logic [15:0]     snr_min;
  logic [15:0]     phase_cos;
  logic [15:0]     phase_sin;
  logic            axis;
  logic [15:0]     seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= run && lookup_last;
    end
  end

  always_ff @(posedge work_clk) begin
    lookup_addr <= lookup_bin;
    if (lookup_last && lookup_bin == '0) begin
      snr_min <= tag_snr_min;
      phase_cos <= tag_phase_cos;
      phase_sin <= tag_phase_sin;
      axis <= tag_axis;
      seq <= tag_seq;
    end
  end

  // bin table
  logic        table_read;
  logic        request_pending;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_issue;
  logic        request_reading;
  logic        request_read_we;
  logic [31:0] table_rdata;
  logic [31:0] port_rdata;

  assign table_read = run && lookup_valid;

  // A register write waits while the lookup reads its address on port 1.
  assign request_issue = request_pending
                         && !(request_we && table_read && request_addr == 8'(lookup_addr));

  mpt_sram u_bin (
    .clk      (clk),
    .rw_en    (request_issue),
    .rw_we    (request_issue && request_we),
    .rw_addr  (request_addr),
    .rw_wdata (request_wdata),
    .rw_rdata (port_rdata),
    .rd_en    (table_read),
    .rd_addr  (8'(lookup_addr)),
    .rd_rdata (table_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_reading <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      if (bin_req) begin
        request_pending <= 1'b1;
      end else if (request_issue) begin
        request_pending <= 1'b0;
      end
      request_reading <= request_issue;
      bin_done <= request_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_req) begin
      request_we <= bin_we;
      request_addr <= bin_addr;
      request_wdata <= bin_wdata;
    end
    if (request_issue) begin
      request_read_we <= request_we;
    end
    if (request_reading) begin
      bin_rdata <= request_read_we ? '0 : port_rdata;
    end
  end

  // table word of the bin now in the final view
  logic [15:0] bin_weight;
  logic [15:0] bin_floor;

  always_ff @(posedge clk) begin
    bin_weight <= table_rdata[31:16];
    bin_floor <= table_rdata[15:0];
  end

  // control pipeline: valid, first bin, last bin
  // Stage 4 holds the multiplier inputs, stage 6 the products and the pass test.
  logic [2:0] control [4:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 4; stage <= 7; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[4] <= {run && final_valid, final_valid && final_bin == '0, final_valid && final_end};
      for (int stage = 5; stage <= 7; stage++) begin
        control[stage] <= run ? control[stage-1] : '0;
      end
    end
  end

  // multiplier inputs
  // Outside the frame the re and im multipliers take PHASE_COS * A and PHASE_SIN * B, the low
  // 32 bits of A and B in one cycle and their signed top 24 bits in the next.
  logic [55:0]        total_a;
  logic [55:0]        total_b;
  logic [55:0]        total_c;
  logic [39:0]        total_p;
  logic [23:0]        total_f;
  logic signed [16:0] re_a;
  logic signed [32:0] re_b;
  logic signed [16:0] im_a;
  logic signed [32:0] im_b;
  logic signed [16:0] pw_a;
  logic signed [32:0] pw_b;
  logic [31:0]        pw_pipe [4:6];
  logic [15:0]        floor_pipe [4:6];
  logic               weight_nonzero [4:5];

  always_ff @(posedge work_clk) begin
    if (feed) begin
      re_a <= 17'(signed'(phase_cos));
      im_a <= 17'(signed'(phase_sin));
      re_b <= feed_high ? 33'(signed'(total_a[55:32])) : {1'b0, total_a[31:0]};
      im_b <= feed_high ? 33'(signed'(total_b[55:32])) : {1'b0, total_b[31:0]};
    end else begin
      re_a <= {1'b0, bin_weight};
      im_a <= {1'b0, bin_weight};
      re_b <= 33'(signed'(final_re));
      im_b <= 33'(signed'(final_im));
    end
    pw_a <= {1'b0, bin_weight};
    pw_b <= {1'b0, final_pw};
    pw_pipe[4] <= final_pw;
    floor_pipe[4] <= bin_floor;
    weight_nonzero[4] <= (bin_weight != '0);
    for (int stage = 5; stage <= 6; stage++) begin
      pw_pipe[stage] <= pw_pipe[stage-1];
      floor_pipe[stage] <= floor_pipe[stage-1];
    end
    weight_nonzero[5] <= weight_nonzero[4];
  end

  // products
  logic signed [49:0] re_product;
  logic signed [49:0] im_product;
  logic signed [49:0] pw_product;
  logic signed [33:0] threshold;

  mpt_weight_multiply #(.B_WIDTH(33)) u_re_multiply (
    .clk     (work_clk),
    .a       (re_a),
    .b       (re_b),
    .product (re_product)
  );

  mpt_weight_multiply #(.B_WIDTH(33)) u_im_multiply (
    .clk     (work_clk),
    .a       (im_a),
    .b       (im_b),
    .product (im_product)
  );

  mpt_weight_multiply #(.B_WIDTH(33)) u_pw_multiply (
    .clk     (work_clk),
    .a       (pw_a),
    .b       (pw_b),
    .product (pw_product)
  );

  // floor * SNR_MIN starts a cycle earlier, straight from the table word
  mpt_weight_multiply #(.B_WIDTH(17)) u_threshold_multiply (
    .clk     (work_clk),
    .a       ({1'b0, snr_min}),
    .b       ({1'b0, bin_floor}),
    .product (threshold)
  );

  // pass test
  logic pass;

  always_ff @(posedge work_clk) begin
    pass <= control[5][2] && weight_nonzero[5] && (pw_pipe[5] >= threshold[31:0]);
  end

  // sums over the passing bins
  logic sum_valid;
  logic sum_first;

  assign sum_valid = control[6][2];
  assign sum_first = control[6][1];

  mpt_weight_sum #(.WIDTH(56)) u_sum_a (
    .clk    (work_clk),
    .rst_n  (rst_n),
    .valid  (sum_valid),
    .first  (sum_first),
    .addend (pass ? 56'(re_product) : '0),
    .total  (total_a)
  );

  mpt_weight_sum #(.WIDTH(56)) u_sum_b (
    .clk    (work_clk),
    .rst_n  (rst_n),
    .valid  (sum_valid),
    .first  (sum_first),
    .addend (pass ? 56'(im_product) : '0),
    .total  (total_b)
  );

  mpt_weight_sum #(.WIDTH(56)) u_sum_c (
    .clk    (work_clk),
    .rst_n  (rst_n),
    .valid  (sum_valid),
    .first  (sum_first),
    .addend (pass ? 56'(pw_product) : '0),
    .total  (total_c)
  );

  mpt_weight_sum #(.WIDTH(40)) u_sum_p (
    .clk    (work_clk),
    .rst_n  (rst_n),
    .valid  (sum_valid),
    .first  (sum_first),
    .addend (pass ? 40'(pw_pipe[6]) : '0),
    .total  (total_p)
  );

  mpt_weight_sum #(.WIDTH(24)) u_sum_f (
    .clk    (work_clk),
    .rst_n  (rst_n),
    .valid  (sum_valid),
    .first  (sum_first),
    .addend (pass ? 24'(floor_pipe[6]) : '0),
    .total  (total_f)
  );

  // numerator
  // low = PHASE_COS * A[31:0] + PHASE_SIN * B[31:0] and high = the same of the top bits come
  // out of one adder a cycle apart, then top = high + (low >>> 32) gives bits 72:32.
  logic [50:0] product_sum;
  logic [50:0] low_sum;
  logic [40:0] top_sum;
  logic        negative;
  logic [71:0] magnitude;

  mpt_weight_adder #(.WIDTH(51)) u_product_adder (
    .clk      (work_clk),
    .a        (51'(re_product)),
    .b        (51'(im_product)),
    .carry_in (1'b0),
    .sum      (product_sum)
  );

  always_ff @(posedge work_clk) begin
    if (state == NUMERATOR && step == 4'(STEP_LOW_SUM)) begin
      low_sum <= product_sum;
    end
    if (state == NUMERATOR && step == 4'(STEP_TOP_SUM)) begin
      negative <= top_sum[40];
    end
  end

  mpt_weight_adder #(.WIDTH(41)) u_top_adder (
    .clk      (work_clk),
    .a        (product_sum[40:0]),
    .b        (41'(signed'(low_sum[50:32]))),
    .carry_in (1'b0),
    .sum      (top_sum)
  );

  // magnitude = (num ^ sign) + sign; num fits 73 bits, so 72 bits hold its magnitude
  mpt_weight_adder #(.WIDTH(72)) u_magnitude_adder (
    .clk      (work_clk),
    .a        ({top_sum[39:0], low_sum[31:0]} ^ {72{top_sum[40]}}),
    .b        ('0),
    .carry_in (top_sum[40]),
    .sum      (magnitude)
  );

  // divides
  logic        divide_start;
  logic        error_done;
  logic        error_over;
  logic [14:0] error_quotient;
  logic        snr_done;
  logic        snr_over;
  logic [15:0] snr_quotient;
  logic        c_zero;
  logic        f_zero;

  assign divide_start = (state == NUMERATOR) && (step == 4'(STEP_DIVIDE));

  mpt_divider #(
    .NUMERATOR_WIDTH (72),
    .DIVISOR_WIDTH   (56),
    .QUOTIENT_WIDTH  (15)
  ) u_error_divider (
    .clk       (work_clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (magnitude),
    .divisor   (total_c),
    .done      (error_done),
    .quotient  (error_quotient),
    .over      (error_over)
  );

  mpt_divider #(
    .NUMERATOR_WIDTH (40),
    .DIVISOR_WIDTH   (24),
    .QUOTIENT_WIDTH  (16)
  ) u_snr_divider (
    .clk       (work_clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (total_p),
    .divisor   (total_f),
    .done      (snr_done),
    .quotient  (snr_quotient),
    .over      (snr_over)
  );

  always_ff @(posedge work_clk) begin
    if (divide_start) begin
      c_zero <= (total_c == '0);
      f_zero <= (total_f == '0);
    end
  end

  // word
  logic        error_finished;
  logic        snr_finished;
  logic        word_ready;
  logic [15:0] error_value;
  logic [15:0] snr_value;

  assign word_ready = (state == DIVIDE) && (error_finished || error_done) && (snr_finished || snr_done);

  always_comb begin
    if (c_zero) begin
      error_value = '0;
    end else if (error_over) begin
      error_value = negative ? 16'h8000 : 16'h7FFF;
    end else begin
      error_value = negative ? -{1'b0, error_quotient} : {1'b0, error_quotient};
    end
    if (f_zero) begin
      snr_value = '0;
    end else if (snr_over) begin
      snr_value = 16'hFFFF;
    end else begin
      snr_value = snr_quotient;
    end
  end

  always_ff @(posedge work_clk) begin
    if (word_ready) begin
      word <= {snr_value, error_value};
      word_axis <= axis;
      word_seq <= seq;
    end
  end

  // sequence
  assign feed = (state == NUMERATOR) && (step <= 4'(STEP_FEED_HIGH));
  assign feed_high = (step == 4'(STEP_FEED_HIGH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      active <= 1'b0;
      error_finished <= 1'b0;
      snr_finished <= 1'b0;
      word_push <= 1'b0;
    end else if (!run) begin
      state <= IDLE;
      active <= 1'b0;
      word_push <= 1'b0;
    end else begin
      word_push <= word_ready;
      if (lookup_last) begin
        active <= 1'b1;
      end else if (word_ready) begin
        active <= 1'b0;
      end
      case (state)
        IDLE: begin
          step <= '0;
          if (control[7][2] && control[7][0]) begin
            state <= NUMERATOR;
          end
        end
        NUMERATOR: begin
          step <= step + 1'b1;
          error_finished <= 1'b0;
          snr_finished <= 1'b0;
          if (step == 4'(STEP_DIVIDE)) begin
            state <= DIVIDE;
          end
        end
        default: begin
          error_finished <= error_finished || error_done;
          snr_finished <= snr_finished || snr_done;
          if (word_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
