// Four-tap polyphase filter for the sum and difference channels. Every sample is read
// against the three earlier frames that the tap macros hold at its index, and the shifted
// history is written back on port 0 two cycles after the read. The coefficient macros are
// read on port 1 in step with the taps, and the register port reaches them on port 0.
module mpt_channelizer #(
  parameter  int N = 256,
  localparam int LOGN = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            scan_en,

  input  logic [31:0]     sample,
  input  logic [LOGN-1:0] index,
  input  logic            read,
  output logic [15:0]     sum_re,
  output logic [15:0]     sum_im,
  output logic [15:0]     dif_re,
  output logic [15:0]     dif_im,
  output logic [LOGN-1:0] out_index,

  input  logic            coef_req,
  input  logic            coef_we,
  input  logic [8:0]      coef_addr,
  input  logic [31:0]     coef_wdata,
  output logic            coef_done,
  output logic [31:0]     coef_rdata
);

  // cycles from sample and index to the outputs
  localparam int LATENCY = 4;

  // clocks
  logic datapath_clk;
  logic read_clk;
  logic read_issued;
  logic write_pending;

  mpt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // The read registers load on the edge after every read, also the one after run falls,
  // so that the last reads before a stop still reach their shifted writes.
  mpt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // The macros are read only while the sequencer's index is valid, which leaves out the
  // first cycle after a start, when the index still holds the position at the last stop.
  // The writes of the last two reads land on the two edges after run falls, and the first read
  // after a start comes one edge after them at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_issued <= read;
      write_pending <= read_issued;
    end
  end

  // sample and index at the read
  logic [31:0]     held_sample;
  logic [LOGN-1:0] index_pipe [LATENCY];

  always_ff @(posedge datapath_clk) begin
    held_sample <= sample;
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        index_pipe[stage] <= '0;
      end
    end else begin
      index_pipe[0] <= index;
      for (int stage = 1; stage < LATENCY; stage++) begin
        index_pipe[stage] <= index_pipe[stage-1];
      end
    end
  end

  assign out_index = index_pipe[LATENCY-1];

  // memories
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [31:0] current_sample;
  logic [31:0] tap_rdata [3];
  logic [31:0] tap_word [3];
  logic [31:0] coef_stream_rdata [2];
  logic [31:0] coef_word [2];
  logic [31:0] coef_access_rdata [2];
  logic        access_go;

  assign read_address = 8'(index);

  // tap0 takes the new sample, tap1 and tap2 the words read from the tap before them
  mpt_sram u_tap0 (
    .clk      (clk),
    .rw_en    (write_pending),
    .rw_we    (1'b1),
    .rw_addr  (write_address),
    .rw_wdata (current_sample),
    .rw_rdata (),
    .rd_en    (read),
    .rd_addr  (read_address),
    .rd_rdata (tap_rdata[0])
  );

  mpt_sram u_tap1 (
    .clk      (clk),
    .rw_en    (write_pending),
    .rw_we    (1'b1),
    .rw_addr  (write_address),
    .rw_wdata (tap_word[0]),
    .rw_rdata (),
    .rd_en    (read),
    .rd_addr  (read_address),
    .rd_rdata (tap_rdata[1])
  );

  mpt_sram u_tap2 (
    .clk      (clk),
    .rw_en    (write_pending),
    .rw_we    (1'b1),
    .rw_addr  (write_address),
    .rw_wdata (tap_word[1]),
    .rw_rdata (),
    .rd_en    (read),
    .rd_addr  (read_address),
    .rd_rdata (tap_rdata[2])
  );

  mpt_sram u_coef0 (
    .clk      (clk),
    .rw_en    (access_go && !coef_addr[8]),
    .rw_we    (coef_we),
    .rw_addr  (coef_addr[7:0]),
    .rw_wdata (coef_wdata),
    .rw_rdata (coef_access_rdata[0]),
    .rd_en    (read),
    .rd_addr  (read_address),
    .rd_rdata (coef_stream_rdata[0])
  );

  mpt_sram u_coef1 (
    .clk      (clk),
    .rw_en    (access_go && coef_addr[8]),
    .rw_we    (coef_we),
    .rw_addr  (coef_addr[7:0]),
    .rw_wdata (coef_wdata),
    .rw_rdata (coef_access_rdata[1]),
    .rd_en    (read),
    .rd_addr  (read_address),
    .rd_rdata (coef_stream_rdata[1])
  );

  // read registers
  always_ff @(posedge read_clk) begin
    for (int tap = 0; tap < 3; tap++) begin
      tap_word[tap] <= tap_rdata[tap];
    end
    coef_word[0] <= coef_stream_rdata[0];
    coef_word[1] <= coef_stream_rdata[1];
    current_sample <= held_sample;
    write_address <= 8'(index_pipe[0]);
  end

  // products
  logic signed [15:0] coefficient [4];
  logic signed [7:0]  value [4][4];
  logic signed [23:0] product [4][4];

  assign coefficient[0] = coef_word[0][15:0];
  assign coefficient[1] = coef_word[0][31:16];
  assign coefficient[2] = coef_word[1][15:0];
  assign coefficient[3] = coef_word[1][31:16];

  // value[tap][component], components packed sum I, sum Q, dif I, dif Q from bit 31 down
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      value[0][component] = current_sample[31-8*component -: 8];
      for (int tap = 1; tap < 4; tap++) begin
        value[tap][component] = tap_word[tap-1][31-8*component -: 8];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int component = 0; component < 4; component++) begin
      for (int tap = 0; tap < 4; tap++) begin
        product[component][tap] <= coefficient[tap] * value[tap][component];
      end
    end
  end

  // sum, round and saturate
  logic signed [18:0] rounded [4];
  logic signed [15:0] filtered [4];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      rounded[component] = 19'((26'(product[component][0]) + 26'(product[component][1])
                                + 26'(product[component][2]) + 26'(product[component][3])
                                + 26'sd64) >>> 7);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int component = 0; component < 4; component++) begin
      if (rounded[component] > 19'sd32767) begin
        filtered[component] <= 16'sh7fff;
      end else if (rounded[component] < -19'sd32768) begin
        filtered[component] <= 16'sh8000;
      end else begin
        filtered[component] <= 16'(rounded[component]);
      end
    end
  end

  assign sum_re = filtered[0];
  assign sum_im = filtered[1];
  assign dif_re = filtered[2];
  assign dif_im = filtered[3];

  // register access
  logic access_pending;
  logic access_issued;
  logic access_wait;

  // A write to the word that port 1 reads in this cycle waits, because the macro allows no
  // read and write of one address in a cycle. The read address moves on every cycle.
  assign access_wait = coef_we && read && coef_addr[7:0] == read_address;
  assign access_go = access_pending && !access_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_issued <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      if (coef_req) begin
        access_pending <= 1'b1;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end
      access_issued <= access_go;
      coef_done <= access_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (access_issued && !coef_we) begin
      coef_rdata <= coef_access_rdata[coef_addr[8]];
    end
  end

endmodule
