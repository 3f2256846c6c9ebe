// Register port: register side on clk_reg, core side on clk_core
module mpt_regs (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        rate_sel,

  input  logic        clk,
  input  logic        rst_n,
  output logic        run_request,
  output logic        rate_sel_core,
  output logic [7:0]  cfg_guard,
  output logic [15:0] cfg_dwell,
  output logic [15:0] cfg_snr_min,
  output logic [15:0] cfg_phase_cos,
  output logic [15:0] cfg_phase_sin,
  output logic [3:0]  cfg_scale,

  output logic        coef_req,
  output logic        coef_we,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  output logic        bin_req,
  output logic        bin_we,
  output logic [7:0]  bin_addr,
  output logic [31:0] bin_wdata,
  input  logic        bin_done,
  input  logic [31:0] bin_rdata,

  output logic        bank_req,
  output logic [9:0]  bank_addr,
  input  logic        bank_done,
  input  logic [31:0] bank_rdata,

  output logic        clear_overflow,
  input  logic        status_running,
  input  logic        status_rate,
  input  logic        status_overflow,
  input  logic [15:0] drop_count,
  input  logic [15:0] last_seq,
  input  logic        last_axis,
  input  logic        word_seen,
  input  logic [8:0]  hold_bins
);

  logic        core_enable;

  logic        access_req;
  logic [11:0] access_addr;
  logic        access_we;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  logic        config_req;
  logic [7:0]  config_guard;
  logic [15:0] config_dwell;
  logic [15:0] config_snr_min;
  logic [15:0] config_phase_cos;
  logic [15:0] config_phase_sin;
  logic [3:0]  config_scale;
  logic        config_ack;
  logic        config_valid;

  logic        reg_reset_req;
  logic        reg_reset_ack;
  logic        core_reset_req;
  logic        core_reset_ack;

  mpt_regs_host u_host (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .rate_sel         (rate_sel),
    .core_enable      (core_enable),
    .access_req       (access_req),
    .access_addr      (access_addr),
    .access_we        (access_we),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .config_req       (config_req),
    .config_guard     (config_guard),
    .config_dwell     (config_dwell),
    .config_snr_min   (config_snr_min),
    .config_phase_cos (config_phase_cos),
    .config_phase_sin (config_phase_sin),
    .config_scale     (config_scale),
    .config_ack       (config_ack),
    .config_valid     (config_valid),
    .reg_reset_req    (reg_reset_req),
    .reg_reset_ack    (reg_reset_ack),
    .core_reset_req   (core_reset_req),
    .core_reset_ack   (core_reset_ack)
  );

  mpt_regs_core u_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_enable      (core_enable),
    .rate_sel         (rate_sel),
    .run_request      (run_request),
    .rate_sel_core    (rate_sel_core),
    .access_req       (access_req),
    .access_addr      (access_addr),
    .access_we        (access_we),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .config_req       (config_req),
    .config_guard     (config_guard),
    .config_dwell     (config_dwell),
    .config_snr_min   (config_snr_min),
    .config_phase_cos (config_phase_cos),
    .config_phase_sin (config_phase_sin),
    .config_scale     (config_scale),
    .config_ack       (config_ack),
    .config_valid     (config_valid),
    .reg_reset_req    (reg_reset_req),
    .reg_reset_ack    (reg_reset_ack),
    .core_reset_req   (core_reset_req),
    .core_reset_ack   (core_reset_ack),
    .cfg_guard        (cfg_guard),
    .cfg_dwell        (cfg_dwell),
    .cfg_snr_min      (cfg_snr_min),
    .cfg_phase_cos    (cfg_phase_cos),
    .cfg_phase_sin    (cfg_phase_sin),
    .cfg_scale        (cfg_scale),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .bin_req          (bin_req),
    .bin_we           (bin_we),
    .bin_addr         (bin_addr),
    .bin_wdata        (bin_wdata),
    .bin_done         (bin_done),
    .bin_rdata        (bin_rdata),
    .bank_req         (bank_req),
    .bank_addr        (bank_addr),
    .bank_done        (bank_done),
    .bank_rdata       (bank_rdata),
    .clear_overflow   (clear_overflow),
    .status_running   (status_running),
    .status_rate      (status_rate),
    .status_overflow  (status_overflow),
    .drop_count       (drop_count),
    .last_seq         (last_seq),
    .last_axis        (last_axis),
    .word_seen        (word_seen),
    .hold_bins        (hold_bins)
  );

endmodule
