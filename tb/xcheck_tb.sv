// Known outputs after reset, for an mpt_top netlist that starts from X
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_A = 8.333;
  localparam real PERIOD_B = 10.0;
  localparam real PERIOD_REG = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int ACTED_CYCLES = 10;
  localparam int RUN_CYCLES = 300;
  localparam int ACK_TIMEOUT = 100;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] GUARD_FRAMES = 12'h001;
  localparam logic [11:0] STATUS = 12'h010;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [1:0] dif_sel;
  wire [31:0] err_data;
  wire err_valid;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [15:0] scan_out;

  mpt_top dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .clk_reg   (clk_reg),
    .clk_scan  (1'b0),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .smp_sum_i (8'd12),
    .smp_sum_q (8'd34),
    .smp_dif_i (8'd3),
    .smp_dif_q (8'd8),
    .smp_valid (1'b1),
    .dif_sel   (dif_sel),
    .err_data  (err_data),
    .err_valid (err_valid),
    .err_ready (1'b1),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clocks
  // clk_b runs too, because the clock switch leaves reset only once each side has seen
  // the other's enable low.
  always #(PERIOD_A / 2.0) clk_a = !clk_a;
  always #(PERIOD_B / 2.0) clk_b = !clk_b;
  always #(PERIOD_REG / 2.0) clk_reg = !clk_reg;

  // outputs watched from the time the resets have acted
  bit watching = 1'b0;
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  always @(dif_sel or err_valid or err_data or reg_ack or reg_rdata or scan_out or watching) begin
    if (watching) begin
      if ($isunknown(dif_sel)) fail($sformatf("dif_sel is %b", dif_sel));
      if ($isunknown(err_valid)) fail("err_valid is unknown");
      if ($isunknown(err_data)) fail($sformatf("err_data is %h", err_data));
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h", reg_rdata));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h", scan_out));
    end
  end

  // sampled values too, so that an output that is X from the start is counted
  always @(posedge clk_reg) begin
    if (watching) begin
      checks++;
      if ($isunknown({dif_sel, err_valid, err_data, reg_ack, reg_rdata, scan_out})) begin
        fail("an output is unknown at a clk_reg edge");
      end
    end
  end

  // one register access, held until reg_ack as the port requires
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge clk_reg);
  endtask

  initial begin
    logic [31:0] read_data;

    // resets held for a while with every clock running
    repeat (ACTED_CYCLES) @(posedge clk_reg);
    watching = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_reg);

    // a configuration write and its read-back, a read of the core's status, then a start
    access(1'b1, GUARD_FRAMES, 32'd5, read_data);
    access(1'b0, GUARD_FRAMES, 32'd0, read_data);
    if (read_data !== 32'd5) begin
      fail($sformatf("GUARD_FRAMES reads %h, not 5", read_data));
    end
    access(1'b0, STATUS, 32'd0, read_data);
    if (read_data !== 32'd0) begin
      fail($sformatf("STATUS reads %h after reset, not 0", read_data));
    end
    access(1'b1, CTRL, 32'd1, read_data);

    repeat (RUN_CYCLES) @(posedge clk_a);
    if (dif_sel !== 2'b01) begin
      fail($sformatf("dif_sel is %b while the first dwell runs", dif_sel));
    end

    $display("outputs sampled at %0d clk_reg edges from the reset on", checks);
    if (errors != 0) begin
      $error("outputs unknown after reset");
    end
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
