// Register side of the register port, on clk_reg.
// Local registers answer one cycle after reg_req. Core accesses and the configuration copy
// leave through two four-phase level handshakes, each with its data loaded a cycle before its
// request rises and held until the acknowledge has been seen low again. A reset of either side
// is answered through a pair of levels before any new request is raised, so an acknowledge
// left over from before a reset can never complete a later access. A core access that clk_core
// leaves unanswered for 1024 cycles is answered with 0, so the port is free again for CTRL.
module mpt_regs_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        rate_sel,
  output logic        core_enable,

  output logic        access_req,
  output logic [11:0] access_addr,
  output logic        access_we,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,

  output logic        config_req,
  output logic [7:0]  config_guard,
  output logic [15:0] config_dwell,
  output logic [15:0] config_snr_min,
  output logic [15:0] config_phase_cos,
  output logic [15:0] config_phase_sin,
  output logic [3:0]  config_scale,
  input  logic        config_ack,
  input  logic        config_valid,

  output logic        reg_reset_req,
  input  logic        reg_reset_ack,
  input  logic        core_reset_req,
  output logic        core_reset_ack
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_LOAD,
    LINK_REQ,
    LINK_DROP
  } link_state_t;

  port_state_t port_state;
  link_state_t access_state;
  link_state_t config_state;

  logic        access_ack_sync;
  logic        config_ack_sync;
  logic        config_valid_sync;
  logic        reg_reset_ack_sync;
  logic        core_reset_req_sync;

  logic        ctrl_en;
  logic [7:0]  guard;
  logic [15:0] dwell;
  logic [15:0] snr_min;
  logic [15:0] phase_cos;
  logic [15:0] phase_sin;
  logic [3:0]  scale;
  logic        config_dirty;

  logic        core_address;
  logic [31:0] local_rdata;
  logic        local_write;
  logic        config_write;
  logic        link_ready;
  logic        access_done;
  logic [9:0]  wait_count;
  logic        timed_out;
  logic        abandoned;
  logic        config_start;
  logic        config_settled;
  logic        quiet;

  // acknowledges and reset levels from the core
  mpt_sync u_access_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  mpt_sync u_config_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  mpt_sync u_config_valid_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (config_valid),
    .q     (config_valid_sync)
  );

  mpt_sync u_reg_reset_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (reg_reset_ack),
    .q     (reg_reset_ack_sync)
  );

  mpt_sync u_core_reset_req_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_reset_req),
    .q     (core_reset_req_sync)
  );

  // address decode: status, coefficients, bin table and idle bank go to the core
  assign core_address = (reg_addr[11:2] == 10'h004) ||
                        (reg_addr[11:9] == 3'b010) ||
                        (reg_addr[11:8] == 4'h8) ||
                        (reg_addr[11:10] == 2'b11 && reg_addr[9:8] != 2'b11);

  always_comb begin
    case (reg_addr)
      12'h000: local_rdata = {30'd0, rate_sel, ctrl_en};
      12'h001: local_rdata = {24'd0, guard};
      12'h002: local_rdata = {16'd0, dwell};
      12'h003: local_rdata = {16'd0, snr_min};
      12'h004: local_rdata = {phase_sin, phase_cos};
      12'h005: local_rdata = {28'd0, scale};
      default: local_rdata = 32'd0;
    endcase
  end

  assign local_write = (port_state == PORT_IDLE) && reg_req && reg_we && !core_address;
  assign config_write = local_write && reg_addr >= 12'h001 && reg_addr <= 12'h005;

  // local registers
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ctrl_en <= 1'b0;
      rate_sel <= 1'b0;
      guard <= 8'd3;
      dwell <= 16'd1;
      snr_min <= 16'h0100;
      phase_cos <= 16'h7FFF;
      phase_sin <= 16'h0000;
      scale <= 4'd0;
    end else if (local_write) begin
      case (reg_addr)
        12'h000: begin
          ctrl_en <= reg_wdata[0];
          rate_sel <= reg_wdata[1];
        end
        // the minimums keep three frames of filter history and one accumulated frame
        12'h001: guard <= (reg_wdata[7:0] < 8'd3) ? 8'd3 : reg_wdata[7:0];
        12'h002: dwell <= (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
        12'h003: snr_min <= reg_wdata[15:0];
        12'h004: begin
          phase_cos <= reg_wdata[15:0];
          phase_sin <= reg_wdata[31:16];
        end
        12'h005: scale <= reg_wdata[3:0];
        default: begin
        end
      endcase
    end
  end

  // port handshake
  assign access_done = (access_state == LINK_REQ) && access_ack_sync && !abandoned;

  // core access time-out
  // clk_core can stay stopped until CTRL is written, when RATE_SEL selects a clock that does not
  // run, and CTRL can only be written once the port is free.
  assign timed_out = (port_state == PORT_CORE) && !access_done && (wait_count == 10'd1023);

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      wait_count <= '0;
    end else if (port_state == PORT_CORE) begin
      wait_count <= wait_count + 10'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // A timed-out request already raised stays up until the core answers it or reports a reset,
  // so the handshake stays whole. Its answer is then dropped and is never taken for a later
  // access, which waits for the link to be idle again.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      abandoned <= 1'b0;
    end else if (timed_out && access_state != LINK_IDLE) begin
      abandoned <= 1'b1;
    end else if (access_state == LINK_IDLE) begin
      abandoned <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && core_address) begin
            port_state <= PORT_CORE;
          end else if (reg_req) begin
            reg_rdata <= reg_we ? '0 : local_rdata;
            reg_ack <= 1'b1;
            port_state <= PORT_RELEASE;
          end
        end
        PORT_CORE: begin
          if (access_done) begin
            reg_rdata <= reg_we ? '0 : access_rdata;
            reg_ack <= 1'b1;
            port_state <= PORT_RELEASE;
          end else if (timed_out) begin
            reg_ack <= 1'b1;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // reset levels
  assign link_ready = !reg_reset_req && !reg_reset_ack_sync && !core_reset_req_sync && !core_reset_ack;
  assign quiet = !access_req && !config_req && access_state != LINK_LOAD && config_state != LINK_LOAD;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_reset_req <= 1'b1;
      core_reset_ack <= 1'b0;
    end else begin
      if (reg_reset_ack_sync) begin
        reg_reset_req <= 1'b0;
      end
      if (!core_reset_req_sync) begin
        core_reset_ack <= 1'b0;
      end else if (quiet) begin
        core_reset_ack <= 1'b1;
      end
    end
  end

  // core access handshake
  always_ff @(posedge clk_reg) begin
    if (access_state == LINK_IDLE && port_state == PORT_CORE) begin
      access_addr <= reg_addr;
      access_we <= reg_we;
      access_wdata <= reg_wdata;
    end
  end

  // A request that the core has not answered when it reports a reset is withdrawn and sent
  // again after the reset levels have settled, so the access is answered once.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      access_state <= LINK_IDLE;
      access_req <= 1'b0;
    end else begin
      case (access_state)
        LINK_IDLE: begin
          if (port_state == PORT_CORE && link_ready && !timed_out) begin
            access_state <= LINK_LOAD;
          end
        end
        LINK_LOAD: begin
          access_req <= 1'b1;
          access_state <= LINK_REQ;
        end
        LINK_REQ: begin
          if (access_ack_sync || core_reset_req_sync) begin
            access_req <= 1'b0;
            access_state <= LINK_DROP;
          end
        end
        default: begin
          if (!access_ack_sync) begin
            access_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // configuration handshake
  assign config_start = (config_state == LINK_IDLE) && (config_dirty || !config_valid_sync) && link_ready;

  always_ff @(posedge clk_reg) begin
    if (config_start) begin
      config_guard <= guard;
      config_dwell <= dwell;
      config_snr_min <= snr_min;
      config_phase_cos <= phase_cos;
      config_phase_sin <= phase_sin;
      config_scale <= scale;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      config_state <= LINK_IDLE;
      config_req <= 1'b0;
      config_dirty <= 1'b0;
    end else begin
      config_dirty <= config_write || (config_dirty && !config_start);
      case (config_state)
        LINK_IDLE: begin
          if (config_start) begin
            config_state <= LINK_LOAD;
          end
        end
        LINK_LOAD: begin
          config_req <= 1'b1;
          config_state <= LINK_REQ;
        end
        LINK_REQ: begin
          if (config_ack_sync || core_reset_req_sync) begin
            config_req <= 1'b0;
            config_state <= LINK_DROP;
          end
        end
        default: begin
          if (!config_ack_sync) begin
            config_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // EN rises only once the core holds the configuration written before it, so the first dwell
  // after an enable uses that configuration. EN falls at once.
  assign config_settled = (config_state == LINK_IDLE) && !config_dirty && config_valid_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= ctrl_en && (core_enable || config_settled);
    end
  end

endmodule
