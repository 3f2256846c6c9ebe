// Frame and dwell sequencer, counted at the capture output.
// The counters describe the sample that capture holds now, so they share its gated clock and
// load a new dwell on the edge that captures the dwell's first sample (which is also where
// dif_sel changes). Each frame end records a tag that becomes current with the next FFT output
// frame. A disable flushes the tags before run falls, and a rate change aborts the frame at the
// input, holds the stream and only then permits the clock switch.
module mpt_sequencer #(
  parameter int N = 256,
  parameter int LOGN = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            run_request,
  input  logic [7:0]      cfg_guard,
  input  logic [15:0]     cfg_dwell,
  input  logic [15:0]     cfg_snr_min,
  input  logic [15:0]     cfg_phase_cos,
  input  logic [15:0]     cfg_phase_sin,
  input  logic [3:0]      cfg_scale,
  input  logic            sample_valid,
  input  logic            rate_sel_core,
  input  logic            running_b,
  input  logic            fft_first,

  output logic            run,
  output logic            flush,
  output logic [1:0]      dif_sel,
  output logic [LOGN-1:0] chan_index,
  output logic            chan_read,

  output logic            tag_acc,
  output logic            tag_first,
  output logic            tag_last,
  output logic            tag_axis,
  output logic [15:0]     tag_seq,
  output logic [3:0]      tag_scale,
  output logic [15:0]     tag_snr_min,
  output logic [15:0]     tag_phase_cos,
  output logic [15:0]     tag_phase_sin,

  output logic            permit,
  output logic            stream_hold,
  output logic            status_running,
  output logic            status_rate
);

  localparam int REOPEN_CYCLES = 8;

  typedef struct packed {
    logic        acc;
    logic        first;
    logic        last;
    logic        axis;
    logic [15:0] seq;
    logic [3:0]  scale;
    logic [15:0] snr_min;
    logic [15:0] phase_cos;
    logic [15:0] phase_sin;
  } frame_tag_t;

  logic            gclk;

  logic            running_b_core;
  logic            rate_mismatch;
  logic            abort;
  logic [3:0]      reopen_count;

  logic            started;
  logic [LOGN-1:0] index;
  logic            index_last;
  logic            accumulate;
  logic [15:0]     frames_left;
  logic            final_frame;
  logic            first_frame;
  logic            axis;
  logic [15:0]     seq;
  logic            frame_bad;

  logic            frame_end;
  logic            bad_now;
  logic            dwell_start;
  logic [15:0]     guard_load;

  logic [15:0]     dwell_last;
  logic [15:0]     dwell_snr_min;
  logic [15:0]     dwell_phase_cos;
  logic [15:0]     dwell_phase_sin;
  logic [3:0]      dwell_scale;

  frame_tag_t      frame_tag;
  frame_tag_t      recorded_tag;
  logic            recorded_new;
  frame_tag_t      current_tag;
  frame_tag_t      next_tag;
  frame_tag_t      tag;

  // run and disable flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      flush <= 1'b0;
    end else if (flush) begin
      flush <= 1'b0;
      run <= 1'b0;
    end else if (run) begin
      flush <= !run_request;
    end else begin
      run <= run_request;
    end
  end

  assign status_running = run;

  // rate change
  mpt_sync u_running_b_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running_b),
    .q     (running_b_core)
  );

  assign status_rate = running_b_core;
  assign rate_mismatch = rate_sel_core ^ running_b_core;

  // The abort marks the frame only until permit is up. The synchronized running_b lags the
  // restarted clock by two edges, and those edges belong to a frame that is already bad.
  assign abort = rate_mismatch && !permit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_hold <= 1'b0;
      permit <= 1'b0;
      reopen_count <= '0;
    end else if (rate_mismatch) begin
      stream_hold <= 1'b1;
      permit <= stream_hold;
      reopen_count <= '0;
    end else begin
      permit <= 1'b0;
      if (stream_hold) begin
        if (reopen_count == 4'(REOPEN_CYCLES)) begin
          stream_hold <= 1'b0;
        end
        reopen_count <= reopen_count + 1'b1;
      end
    end
  end

  // counters on the capture clock
  mpt_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign frame_end = started && index_last;
  assign bad_now = frame_bad || !sample_valid || abort;
  assign dwell_start = !started || (frame_end && (bad_now || (final_frame && accumulate)));
  assign guard_load = {8'd0, cfg_guard - 8'd1};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      index <= '0;
      index_last <= 1'b0;
      accumulate <= 1'b0;
      frames_left <= '0;
      final_frame <= 1'b0;
      first_frame <= 1'b0;
      axis <= 1'b0;
      seq <= '0;
      frame_bad <= 1'b0;
      dif_sel <= 2'b00;
    end else if (flush) begin
      started <= 1'b0;
      index_last <= 1'b0;
      dif_sel <= 2'b00;
    end else if (!started) begin
      started <= 1'b1;
      index <= '0;
      index_last <= 1'b0;
      accumulate <= 1'b0;
      frames_left <= guard_load;
      first_frame <= 1'b0;
      axis <= 1'b0;
      seq <= '0;
      frame_bad <= 1'b0;
      dif_sel <= 2'b01;
    end else begin
      index <= index + 1'b1;
      index_last <= (index == LOGN'(N - 2));
      final_frame <= (frames_left == '0);
      frame_bad <= bad_now && !frame_end;

      if (frame_end) begin
        first_frame <= 1'b0;
        if (bad_now) begin
          accumulate <= 1'b0;
          frames_left <= guard_load;
        end else if (!final_frame) begin
          frames_left <= frames_left - 1'b1;
        end else if (!accumulate) begin
          accumulate <= 1'b1;
          first_frame <= 1'b1;
          frames_left <= dwell_last;
        end else begin
          accumulate <= 1'b0;
          frames_left <= guard_load;
          axis <= !axis;
          seq <= seq + 1'b1;
          dif_sel <= axis ? 2'b01 : 2'b10;
        end
      end
    end
  end

  // The index is valid from the first edge after run rises until the flush, and started marks
  // exactly those cycles. It falls with run, so it also stands for run.
  assign chan_index = index;
  assign chan_read = started;

  // dwell configuration
  always_ff @(posedge gclk) begin
    if (dwell_start) begin
      dwell_last <= cfg_dwell - 16'd1;
      dwell_snr_min <= cfg_snr_min;
      dwell_phase_cos <= cfg_phase_cos;
      dwell_phase_sin <= cfg_phase_sin;
      dwell_scale <= cfg_scale;
    end
  end

  // frame tags
  always_comb begin
    frame_tag.acc = accumulate && !bad_now;
    frame_tag.first = first_frame && frame_tag.acc;
    frame_tag.last = final_frame && frame_tag.acc;
    frame_tag.axis = axis;
    frame_tag.seq = seq;
    frame_tag.scale = dwell_scale;
    frame_tag.snr_min = dwell_snr_min;
    frame_tag.phase_cos = dwell_phase_cos;
    frame_tag.phase_sin = dwell_phase_sin;
  end

  assign next_tag = recorded_new ? recorded_tag : '0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_tag <= '0;
      recorded_new <= 1'b0;
      current_tag <= '0;
    end else if (flush) begin
      recorded_tag <= '0;
      recorded_new <= 1'b0;
      current_tag <= '0;
    end else begin
      if (fft_first) begin
        current_tag <= next_tag;
      end
      if (frame_end) begin
        recorded_tag <= frame_tag;
        recorded_new <= 1'b1;
      end else if (fft_first) begin
        recorded_new <= 1'b0;
      end
    end
  end

  // the new tag is already visible in the fft_first cycle
  assign tag = fft_first ? next_tag : current_tag;

  assign tag_acc = tag.acc;
  assign tag_first = tag.first;
  assign tag_last = tag.last;
  assign tag_axis = tag.axis;
  assign tag_seq = tag.seq;
  assign tag_scale = tag.scale;
  assign tag_snr_min = tag.snr_min;
  assign tag_phase_cos = tag.phase_cos;
  assign tag_phase_sin = tag.phase_sin;

endmodule
