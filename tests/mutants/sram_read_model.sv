// Read behaviour of the 256 x 32 memory macro, for proofs
//
// The contents are a black box (sram_storage) whose pins both designs must drive alike, so
// only the read registers are modelled here. Read data is defined in the cycle after a read
// and unknown in every other cycle, as the Sembabule-MPT design plan gives it under Memories.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] word0;
  logic [31:0] word1;

  sram_storage u_storage (
    .clk   (clk0),
    .write (!csb0 && !web0),
    .wmask (wmask0),
    .addr0 (addr0),
    .din   (din0),
    .word0 (word0),
    .addr1 (addr1),
    .word1 (word1)
  );

  always_ff @(posedge clk0) begin
    dout0 <= (!csb0 && web0) ? word0 : 'x;
  end

  always_ff @(posedge clk1) begin
    dout1 <= !csb1 ? word1 : 'x;
  end

endmodule

module sram_storage (
  input  logic        clk,
  input  logic        write,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr0,
  input  logic [31:0] din,
  output logic [31:0] word0,
  input  logic [7:0]  addr1,
  output logic [31:0] word1
);
endmodule
