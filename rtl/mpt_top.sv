// Sembabule-MPT pseudo-monopulse tracker. Sum and difference samples pass through a
// polyphase filter bank and two FFTs; per bin we accumulate S times conj(D) and |S|^2
// over a dwell, weight the bins in the dwell's last frame and divide down to one error
// and SNR word per dwell. The feed switch alternates the difference axis between dwells.
module mpt_top #(
  parameter int N = 256
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_reg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [7:0]  smp_sum_i,
  input  logic [7:0]  smp_sum_q,
  input  logic [7:0]  smp_dif_i,
  input  logic [7:0]  smp_dif_q,
  input  logic        smp_valid,
  output logic [1:0]  dif_sel,

  output logic [31:0] err_data,
  output logic        err_valid,
  input  logic        err_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LOGN = $clog2(N);

  // clocks and resets
  logic clk_switched;
  logic clk_core;
  logic clk_reg_int;
  logic core_reset_request_n;
  logic core_rst_n;
  logic reg_rst_n;
  logic rate_sel;
  logic permit;
  logic running_a;
  logic running_b;

  mpt_clock_switch u_clock_switch (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .rst_core_n (rst_core_n),
    .rate_sel   (rate_sel),
    .permit     (permit),
    .clk_out    (clk_switched),
    .core_rst_n (core_reset_request_n),
    .running_a  (running_a),
    .running_b  (running_b)
  );

  mpt_clock_mux2 u_core_clock_mux (
    .clk0    (clk_switched),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  mpt_clock_mux2 u_reg_clock_mux (
    .clk0    (clk_reg),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_reg_int)
  );

  mpt_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (core_reset_request_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_core_n),
    .rst_out_n  (core_rst_n)
  );

  mpt_reset_sync u_reg_reset (
    .clk        (clk_reg_int),
    .rst_in_n   (rst_reg_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_reg_n),
    .rst_out_n  (reg_rst_n)
  );

  // configuration and status
  logic        run_request;
  logic        rate_sel_core;
  logic [7:0]  cfg_guard;
  logic [15:0] cfg_dwell;
  logic [15:0] cfg_snr_min;
  logic [15:0] cfg_phase_cos;
  logic [15:0] cfg_phase_sin;
  logic [3:0]  cfg_scale;
  logic        clear_overflow;
  logic        status_running;
  logic        status_rate;
  logic        status_overflow;
  logic [15:0] drop_count;
  logic [15:0] last_seq;
  logic        last_axis;
  logic        word_seen;
  logic [8:0]  hold_bins;

  // core access buses
  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        bin_req;
  logic        bin_we;
  logic [7:0]  bin_addr;
  logic [31:0] bin_wdata;
  logic        bin_done;
  logic [31:0] bin_rdata;
  logic        bank_req;
  logic [9:0]  bank_addr;
  logic        bank_done;
  logic [31:0] bank_rdata;

  mpt_regs u_regs (
    .clk_reg         (clk_reg_int),
    .rst_reg_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rate_sel        (rate_sel),
    .run_request     (run_request),
    .rate_sel_core   (rate_sel_core),
    .cfg_guard       (cfg_guard),
    .cfg_dwell       (cfg_dwell),
    .cfg_snr_min     (cfg_snr_min),
    .cfg_phase_cos   (cfg_phase_cos),
    .cfg_phase_sin   (cfg_phase_sin),
    .cfg_scale       (cfg_scale),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .bin_req         (bin_req),
    .bin_we          (bin_we),
    .bin_addr        (bin_addr),
    .bin_wdata       (bin_wdata),
    .bin_done        (bin_done),
    .bin_rdata       (bin_rdata),
    .bank_req        (bank_req),
    .bank_addr       (bank_addr),
    .bank_done       (bank_done),
    .bank_rdata      (bank_rdata),
    .clear_overflow  (clear_overflow),
    .status_running  (status_running),
    .status_rate     (status_rate),
    .status_overflow (status_overflow),
    .drop_count      (drop_count),
    .last_seq        (last_seq),
    .last_axis       (last_axis),
    .word_seen       (word_seen),
    .hold_bins       (hold_bins)
  );

  // input capture and sequencing
  logic [31:0]     sample;
  logic            sample_valid;
  logic            run;
  logic            flush;
  logic [LOGN-1:0] chan_index;
  logic            chan_read;
  logic            fft_first;
  logic            tag_acc;
  logic            tag_first;
  logic            tag_last;
  logic            tag_axis;
  logic [15:0]     tag_seq;
  logic [3:0]      tag_scale;
  logic [15:0]     tag_snr_min;
  logic [15:0]     tag_phase_cos;
  logic [15:0]     tag_phase_sin;
  logic            stream_hold;

  mpt_capture u_capture (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .run          (run),
    .scan_en      (scan_en),
    .smp_sum_i    (smp_sum_i),
    .smp_sum_q    (smp_sum_q),
    .smp_dif_i    (smp_dif_i),
    .smp_dif_q    (smp_dif_q),
    .smp_valid    (smp_valid),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  mpt_sequencer #(.N(N)) u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .run_request    (run_request),
    .cfg_guard      (cfg_guard),
    .cfg_dwell      (cfg_dwell),
    .cfg_snr_min    (cfg_snr_min),
    .cfg_phase_cos  (cfg_phase_cos),
    .cfg_phase_sin  (cfg_phase_sin),
    .cfg_scale      (cfg_scale),
    .sample_valid   (sample_valid),
    .rate_sel_core  (rate_sel_core),
    .running_b      (running_b),
    .fft_first      (fft_first),
    .run            (run),
    .flush          (flush),
    .dif_sel        (dif_sel),
    .chan_index     (chan_index),
    .chan_read      (chan_read),
    .tag_acc        (tag_acc),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_axis       (tag_axis),
    .tag_seq        (tag_seq),
    .tag_scale      (tag_scale),
    .tag_snr_min    (tag_snr_min),
    .tag_phase_cos  (tag_phase_cos),
    .tag_phase_sin  (tag_phase_sin),
    .permit         (permit),
    .stream_hold    (stream_hold),
    .status_running (status_running),
    .status_rate    (status_rate)
  );

  // polyphase filter bank
  logic [15:0]     sum_re;
  logic [15:0]     sum_im;
  logic [15:0]     dif_re;
  logic [15:0]     dif_im;
  logic [LOGN-1:0] filter_index;

  mpt_channelizer #(.N(N)) u_channelizer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .run        (run),
    .scan_en    (scan_en),
    .sample     (sample),
    .index      (chan_index),
    .read       (chan_read),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .dif_re     (dif_re),
    .dif_im     (dif_im),
    .out_index  (filter_index),
    .coef_req   (coef_req),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata)
  );

  // transforms
  logic [15:0]     spectrum_sum_re;
  logic [15:0]     spectrum_sum_im;
  logic [LOGN-1:0] spectrum_pos;
  logic [15:0]     spectrum_dif_re;
  logic [15:0]     spectrum_dif_im;

  mpt_fft #(.N(N)) u_fft_sum (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .run       (run),
    .scan_en   (scan_en),
    .in_re     (sum_re),
    .in_im     (sum_im),
    .in_index  (filter_index),
    .out_re    (spectrum_sum_re),
    .out_im    (spectrum_sum_im),
    .out_pos   (spectrum_pos),
    .out_first (fft_first)
  );

  // both transforms run in lock step, so the sum side's position serves both
  mpt_fft #(.N(N)) u_fft_dif (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .run       (run),
    .scan_en   (scan_en),
    .in_re     (dif_re),
    .in_im     (dif_im),
    .in_index  (filter_index),
    .out_re    (spectrum_dif_re),
    .out_im    (spectrum_dif_im),
    .out_pos   (),
    .out_first ()
  );

  // cross-spectrum
  logic [31:0]     product_re;
  logic [31:0]     product_im;
  logic [31:0]     product_pw;
  logic [LOGN-1:0] product_bin;
  logic            product_acc;
  logic            product_first;
  logic            product_last;

  mpt_xspec #(.N(N)) u_xspec (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .run       (run),
    .scan_en   (scan_en),
    .s_re      (spectrum_sum_re),
    .s_im      (spectrum_sum_im),
    .d_re      (spectrum_dif_re),
    .d_im      (spectrum_dif_im),
    .pos       (spectrum_pos),
    .tag_acc   (tag_acc),
    .tag_first (tag_first),
    .tag_last  (tag_last),
    .scale     (tag_scale),
    .re        (product_re),
    .im        (product_im),
    .pw        (product_pw),
    .bin       (product_bin),
    .out_acc   (product_acc),
    .out_first (product_first),
    .out_last  (product_last)
  );

  // accumulation
  logic [LOGN-1:0] lookup_bin;
  logic            lookup_last;
  logic            final_valid;
  logic [31:0]     final_re;
  logic [31:0]     final_im;
  logic [31:0]     final_pw;
  logic [LOGN-1:0] final_bin;
  logic            final_end;

  mpt_accumulate #(.N(N)) u_accumulate (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .run         (run),
    .scan_en     (scan_en),
    .re          (product_re),
    .im          (product_im),
    .pw          (product_pw),
    .bin         (product_bin),
    .in_acc      (product_acc),
    .in_first    (product_first),
    .in_last     (product_last),
    .lookup_bin  (lookup_bin),
    .lookup_last (lookup_last),
    .final_valid (final_valid),
    .final_re    (final_re),
    .final_im    (final_im),
    .final_pw    (final_pw),
    .final_bin   (final_bin),
    .final_end   (final_end),
    .hold_bins   (hold_bins),
    .bank_req    (bank_req),
    .bank_addr   (bank_addr),
    .bank_done   (bank_done),
    .bank_rdata  (bank_rdata)
  );

  // weighting and divides
  logic        word_push;
  logic [31:0] word;
  logic        word_axis;
  logic [15:0] word_seq;

  mpt_weight #(.N(N)) u_weight (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .run           (run),
    .scan_en       (scan_en),
    .lookup_bin    (lookup_bin),
    .lookup_last   (lookup_last),
    .final_valid   (final_valid),
    .final_re      (final_re),
    .final_im      (final_im),
    .final_pw      (final_pw),
    .final_bin     (final_bin),
    .final_end     (final_end),
    .tag_snr_min   (tag_snr_min),
    .tag_phase_cos (tag_phase_cos),
    .tag_phase_sin (tag_phase_sin),
    .tag_axis      (tag_axis),
    .tag_seq       (tag_seq),
    .word_push     (word_push),
    .word          (word),
    .word_axis     (word_axis),
    .word_seq      (word_seq),
    .bin_req       (bin_req),
    .bin_we        (bin_we),
    .bin_addr      (bin_addr),
    .bin_wdata     (bin_wdata),
    .bin_done      (bin_done),
    .bin_rdata     (bin_rdata)
  );

  // error stream
  mpt_err_stream u_err_stream (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .run             (run),
    .scan_en         (scan_en),
    .word_push       (word_push),
    .word            (word),
    .word_axis       (word_axis),
    .word_seq        (word_seq),
    .flush           (flush),
    .hold            (stream_hold),
    .clear_overflow  (clear_overflow),
    .err_ready       (err_ready),
    .err_data        (err_data),
    .err_valid       (err_valid),
    .status_overflow (status_overflow),
    .drop_count      (drop_count),
    .last_seq        (last_seq),
    .last_axis       (last_axis),
    .word_seen       (word_seen)
  );

  // the scan stage replaces this with each chain's last flop behind scan_mode
  assign scan_out = '0;

endmodule
