// Two-word holding FIFO for the error words, with valid/ready towards the east edge. The head
// word sits in the output register itself, so err_data and err_valid leave straight from flops.
// A word pushed while both places are full is dropped together with the next pushed word, which
// keeps the words that do leave in azimuth and elevation order.
module mpt_err_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        scan_en,

  input  logic        word_push,
  input  logic [31:0] word,
  input  logic        word_axis,
  input  logic [15:0] word_seq,
  input  logic        flush,
  input  logic        hold,
  input  logic        clear_overflow,
  input  logic        err_ready,

  output logic [31:0] err_data,
  output logic        err_valid,
  output logic        status_overflow,
  output logic [15:0] drop_count,
  output logic [15:0] last_seq,
  output logic        last_axis,
  output logic        word_seen
);

  logic datapath_clk;

  mpt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // occupancy
  logic [1:0] count;
  logic       full;
  logic       pop;
  logic       push;
  logic       drop;
  logic       drop_pending;
  logic [1:0] remaining;
  logic [1:0] count_next;

  // Full means two words held at the push, even if the head leaves on the same edge.
  assign full = (count == 2'd2);
  assign pop = err_valid && err_ready;
  assign drop = run && word_push && !flush && (drop_pending || full);
  assign push = run && word_push && !flush && !drop_pending && !full;
  assign remaining = count - 2'(pop);
  assign count_next = flush ? 2'd0 : remaining + 2'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      drop_pending <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      count <= count_next;
      err_valid <= run && !hold && (count_next != 2'd0);
      if (flush) begin
        drop_pending <= 1'b0;
      end else if (run && word_push) begin
        drop_pending <= !drop_pending && full;
      end
    end
  end

  // places
  // Place 0 is the head and drives err_data; it reads 0 while the FIFO is empty.
  logic [48:0] incoming;
  logic [48:0] head;
  logic [48:0] second;

  assign incoming = {word_axis, word_seq, word};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (count_next == 2'd0) begin
      head <= '0;
    end else if (pop) begin
      head <= (count == 2'd2) ? second : incoming;
    end else if (count == 2'd0) begin
      head <= incoming;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (push && remaining == 2'd1) begin
      second <= incoming;
    end
  end

  assign err_data = head[31:0];

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      drop_count <= '0;
      last_seq <= '0;
      last_axis <= 1'b0;
      word_seen <= 1'b0;
    end else begin
      if (drop) begin
        status_overflow <= 1'b1;
      end else if (clear_overflow) begin
        status_overflow <= 1'b0;
      end
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 1'b1;
      end
      if (pop) begin
        last_seq <= head[47:32];
        last_axis <= head[48];
        word_seen <= 1'b1;
      end
    end
  end

endmodule
