// Reset synchronizer: asynchronous assertion, release after two edges
module mpt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_out_n
);

  logic clear_n;
  logic first;
  logic second;

  // In scan the reset pin clears these flops too, because they sit on a chain and the
  // tester must be able to reset every scanned flop from a pin.
  assign clear_n = scan_mode ? scan_rst_n : rst_in_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // the reset pin takes over in scan so that the tester controls every reset
  assign rst_out_n = scan_mode ? scan_rst_n : second;

endmodule
