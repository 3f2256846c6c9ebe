// mpt_regs behind a processor that keeps the rules of the register port, for proofs.
// Both clocks are gated from one clock, so each edge of clk moves the register side, the
// core side, both or neither. The checker found no proof with clk_reg and clk_core as two
// clock inputs, but does with them gated from one.
module mpt_regs_port_rules (
  input  logic        clk,
  input  logic        reg_tick,
  input  logic        core_tick,

  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        rate_sel,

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

  logic        clk_reg;
  logic        clk_core;
  logic        held;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  typedef enum logic [1:0] {
    PROC_IDLE,
    PROC_WAIT,
    PROC_RELEASE
  } proc_state_t;

  proc_state_t proc_state;

  // clocks
  sky130_fd_sc_hd__dlclkp_1 u_reg_gate (
    .CLK  (clk),
    .GATE (reg_tick),
    .GCLK (clk_reg)
  );

  sky130_fd_sc_hd__dlclkp_1 u_core_gate (
    .CLK  (clk),
    .GATE (core_tick),
    .GCLK (clk_core)
  );

  // processor
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      proc_state <= PROC_IDLE;
    end else begin
      case (proc_state)
        PROC_IDLE: begin
          if (reg_req) begin
            proc_state <= PROC_WAIT;
          end
        end
        PROC_WAIT: begin
          if (reg_ack) begin
            proc_state <= reg_req ? PROC_RELEASE : PROC_IDLE;
          end
        end
        default: begin
          if (!reg_req) begin
            proc_state <= PROC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_reg) begin
    if (proc_state == PROC_IDLE) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // The request is held from the cycle after it rises up to the acknowledge. In the cycle of
  // reg_ack the inputs are free again, so the processor may already lower reg_req there.
  assign held = (proc_state == PROC_WAIT) && !reg_ack;
  assign port_req = held ? 1'b1 : reg_req;
  assign port_we = held ? held_we : reg_we;
  assign port_addr = held ? held_addr : reg_addr;
  assign port_wdata = held ? held_wdata : reg_wdata;

  mpt_regs u_regs (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .reg_req         (port_req),
    .reg_we          (port_we),
    .reg_addr        (port_addr),
    .reg_wdata       (port_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .rate_sel        (rate_sel),
    .clk             (clk_core),
    .rst_n           (rst_n),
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

endmodule
