// Core side of the register port, on clk_core.
// A core access is copied when its request level is seen, then sent to the coefficient, bin or
// bank bus or answered from the status inputs, and its read data is held with the acknowledge
// until the request falls. The configuration copy is taken the same way and marked valid. No
// request is taken while either side's reset is still being answered.
module mpt_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_enable,
  input  logic        rate_sel,
  output logic        run_request,
  output logic        rate_sel_core,

  input  logic        access_req,
  input  logic [11:0] access_addr,
  input  logic        access_we,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  input  logic        config_req,
  input  logic [7:0]  config_guard,
  input  logic [15:0] config_dwell,
  input  logic [15:0] config_snr_min,
  input  logic [15:0] config_phase_cos,
  input  logic [15:0] config_phase_sin,
  input  logic [3:0]  config_scale,
  output logic        config_ack,
  output logic        config_valid,

  input  logic        reg_reset_req,
  output logic        reg_reset_ack,
  output logic        core_reset_req,
  input  logic        core_reset_ack,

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

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;

  logic        enable_sync;
  logic        access_req_sync;
  logic        config_req_sync;
  logic        reg_reset_req_sync;
  logic        core_reset_ack_sync;
  logic        blocked;

  logic [11:0] bus_addr;
  logic        bus_we;
  logic [31:0] bus_wdata;
  logic        is_status;
  logic        is_coef;
  logic        is_bin;
  logic        is_bank;
  logic [31:0] status_rdata;

  // levels from the register side
  mpt_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_enable),
    .q     (enable_sync)
  );

  mpt_sync u_rate_sel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rate_sel),
    .q     (rate_sel_core)
  );

  mpt_sync u_access_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  mpt_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  mpt_sync u_reg_reset_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_reset_req),
    .q     (reg_reset_req_sync)
  );

  mpt_sync u_core_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_ack),
    .q     (core_reset_ack_sync)
  );

  assign run_request = enable_sync && config_valid;

  // reset levels
  assign blocked = core_reset_req || core_reset_ack_sync || reg_reset_req_sync || reg_reset_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_req <= 1'b1;
      reg_reset_ack <= 1'b0;
    end else begin
      if (core_reset_ack_sync) begin
        core_reset_req <= 1'b0;
      end
      if (!reg_reset_req_sync) begin
        reg_reset_ack <= 1'b0;
      end else if (access_state == ACCESS_IDLE && !access_ack && !config_ack) begin
        reg_reset_ack <= 1'b1;
      end
    end
  end

  // configuration copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      cfg_guard <= 8'd3;
      cfg_dwell <= 16'd1;
      cfg_snr_min <= 16'h0100;
      cfg_phase_cos <= 16'h7FFF;
      cfg_phase_sin <= 16'h0000;
      cfg_scale <= 4'd0;
    end else if (reg_reset_req_sync) begin
      config_ack <= 1'b0;
      config_valid <= 1'b0;
      cfg_guard <= 8'd3;
      cfg_dwell <= 16'd1;
      cfg_snr_min <= 16'h0100;
      cfg_phase_cos <= 16'h7FFF;
      cfg_phase_sin <= 16'h0000;
      cfg_scale <= 4'd0;
    end else if (config_ack) begin
      config_ack <= config_req_sync;
    end else if (config_req_sync && !blocked) begin
      config_ack <= 1'b1;
      config_valid <= 1'b1;
      cfg_guard <= config_guard;
      cfg_dwell <= config_dwell;
      cfg_snr_min <= config_snr_min;
      cfg_phase_cos <= config_phase_cos;
      cfg_phase_sin <= config_phase_sin;
      cfg_scale <= config_scale;
    end
  end

  // access copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_addr <= '0;
      bus_we <= 1'b0;
    end else if (access_state == ACCESS_IDLE && access_req_sync && !blocked) begin
      bus_addr <= access_addr;
      bus_we <= access_we;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && access_req_sync && !blocked) begin
      bus_wdata <= access_wdata;
    end
  end

  assign coef_we = bus_we;
  assign coef_addr = bus_addr[8:0];
  assign coef_wdata = bus_wdata;
  assign bin_we = bus_we;
  assign bin_addr = bus_addr[7:0];
  assign bin_wdata = bus_wdata;
  assign bank_addr = bus_addr[9:0];

  // dispatch
  assign is_status = (bus_addr[11:2] == 10'h004);
  assign is_coef = (bus_addr[11:9] == 3'b010);
  assign is_bin = (bus_addr[11:8] == 4'h8);
  assign is_bank = (bus_addr[11:10] == 2'b11) && (bus_addr[9:8] != 2'b11);

  always_comb begin
    case (bus_addr[1:0])
      2'd0: status_rdata = {29'd0, status_overflow, status_rate, status_running};
      2'd1: status_rdata = {word_seen, 14'd0, last_axis, last_seq};
      2'd2: status_rdata = {16'd0, drop_count};
      default: status_rdata = {23'd0, hold_bins};
    endcase
  end

  // A register reset that arrives while a unit is busy waits for its done, because the bus
  // must not carry a new request before the old one is answered. The answer is then dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_ack <= 1'b0;
      coef_req <= 1'b0;
      bin_req <= 1'b0;
      bank_req <= 1'b0;
      clear_overflow <= 1'b0;
    end else begin
      coef_req <= 1'b0;
      bin_req <= 1'b0;
      bank_req <= 1'b0;
      clear_overflow <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_req_sync && !blocked) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (reg_reset_req_sync) begin
            access_state <= ACCESS_IDLE;
          end else if (is_coef) begin
            coef_req <= 1'b1;
            access_state <= ACCESS_WAIT;
          end else if (is_bin) begin
            bin_req <= 1'b1;
            access_state <= ACCESS_WAIT;
          end else if (is_bank && !bus_we) begin
            bank_req <= 1'b1;
            access_state <= ACCESS_WAIT;
          end else begin
            clear_overflow <= is_status && bus_we && bus_addr[1:0] == 2'd0 && bus_wdata[2];
            access_ack <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end
        ACCESS_WAIT: begin
          if (coef_done || bin_done || bank_done) begin
            if (reg_reset_req_sync) begin
              access_state <= ACCESS_IDLE;
            end else begin
              access_ack <= 1'b1;
              access_state <= ACCESS_DONE;
            end
          end
        end
        default: begin
          if (!access_req_sync || reg_reset_req_sync) begin
            access_ack <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      if (is_status) begin
        access_rdata <= status_rdata;
      end else begin
        access_rdata <= '0;
      end
    end else if (access_state == ACCESS_WAIT) begin
      if (coef_done) begin
        access_rdata <= coef_rdata;
      end else if (bin_done) begin
        access_rdata <= bin_rdata;
      end else if (bank_done) begin
        access_rdata <= bank_rdata;
      end
    end
  end

endmodule
