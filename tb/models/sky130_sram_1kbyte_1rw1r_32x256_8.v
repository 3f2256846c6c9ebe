// Simulation model of the 256 x 32 1RW+1R macro, with the same pins as the kit's
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  // read data follows the falling edge and is lost just after the next rising edge
  localparam real READ_DELAY = 0.5;
  localparam real LOSS_DELAY = 0.05;
  localparam real MIN_PULSE = 0.8955;
  localparam real SETUP = 0.2;
  // Pins carry power-up state until the core reset has acted, which happens with the clock
  // stopped, so the checks start at the first edge after a stop of at least this long.
  localparam real ARMING_GAP = 20.0;

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  realtime rise0;
  realtime fall0;
  realtime pins0_changed;
  realtime pins1_changed;
  reg      armed;

  // unit testbenches reset every pin before the first edge and may check from the start
  initial begin
    rise0 = 0.0;
    fall0 = -100.0;
    pins0_changed = -100.0;
    pins1_changed = -100.0;
    armed = $test$plusargs("memory_checks_from_start");
  end

  // pin activity near an edge
  always @(csb0 or web0 or addr0 or din0 or wmask0) pins0_changed = $realtime;
  always @(csb1 or addr1) pins1_changed = $realtime;

  // port 0
  always @(posedge clk0) begin
    if ($realtime - rise0 >= ARMING_GAP)
      armed = 1'b1;
    if (armed && $realtime - fall0 < MIN_PULSE)
      $error("%m: clk0 low pulse of %0.3f ns", $realtime - fall0);
    if (armed && !csb0 && pins0_changed < $realtime && $realtime - pins0_changed < SETUP)
      $error("%m: port 0 pins changed %0.3f ns before the clock edge", $realtime - pins0_changed);
    rise0 = $realtime;
    csb0_q = csb0;
    web0_q = web0;
    wmask0_q = wmask0;
    addr0_q = addr0;
    din0_q = din0;
    if (armed && !csb0 && !web0 && !csb1 && addr0 == addr1)
      $error("%m: read on port 1 and write on port 0 at address %0d in one cycle", addr0);
    #(LOSS_DELAY) dout0 = 32'hxxxxxxxx;
  end

  always @(negedge clk0) begin
    if (armed && $realtime - rise0 < MIN_PULSE)
      $error("%m: clk0 high pulse of %0.3f ns", $realtime - rise0);
    fall0 = $realtime;
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] = din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] = din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] = din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= #(READ_DELAY) mem[addr0_q];
  end

  // port 1
  always @(posedge clk1) begin
    if (armed && !csb1 && pins1_changed < $realtime && $realtime - pins1_changed < SETUP)
      $error("%m: port 1 pins changed %0.3f ns before the clock edge", $realtime - pins1_changed);
    csb1_q = csb1;
    addr1_q = addr1;
    #(LOSS_DELAY) dout1 = 32'hxxxxxxxx;
  end

  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #(READ_DELAY) mem[addr1_q];
  end

endmodule
