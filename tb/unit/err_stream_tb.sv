// Unit test of mpt_err_stream against a cycle reference of the stream rules
`timescale 1ns/1ps
module err_stream_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  logic        run;
  logic        word_push;
  logic [31:0] word;
  logic        word_axis;
  logic [15:0] word_seq;
  logic        flush;
  logic        hold;
  logic        clear_overflow;
  logic        err_ready;
  logic [31:0] err_data;
  logic        err_valid;
  logic        status_overflow;
  logic [15:0] drop_count;
  logic [15:0] last_seq;
  logic        last_axis;
  logic        word_seen;

  mpt_err_stream u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .scan_en         (1'b0),
    .word_push       (word_push),
    .word            (word),
    .word_axis       (word_axis),
    .word_seq        (word_seq),
    .flush           (flush),
    .hold            (hold),
    .clear_overflow  (clear_overflow),
    .err_ready       (err_ready),
    .err_data        (err_data),
    .err_valid       (err_valid),
    .status_overflow (status_overflow),
    .drop_count      (drop_count),
    .last_seq        (last_seq),
    .last_axis       (last_axis),
    .word_seen       (word_seen)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // reference
  // Words are {axis, seq, word}. A push meets the occupancy before this edge's pop.
  logic [48:0] queue [$];
  logic        pending = 1'b0;
  logic        overflow = 1'b0;
  int          drops = 0;
  logic [16:0] last = '0;
  logic        seen = 1'b0;
  logic        valid = 1'b0;
  int          moved = 0;
  int          pair_drops = 0;
  int          max_drops = 0;
  int          last_moved_axis = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      logic full;
      logic dropped;
      full = (queue.size() == 2);
      dropped = 1'b0;

      // outputs of the cycle that ends here
      checks++;
      if (err_valid !== valid) begin
        fail($sformatf("err_valid %b, expected %b", err_valid, valid));
      end
      if (err_data !== (queue.size() != 0 ? queue[0][31:0] : 32'h0)) begin
        fail($sformatf("err_data %h with %0d words held", err_data, queue.size()));
      end
      if ({status_overflow, drop_count, last_axis, last_seq, word_seen} !== {overflow, 16'(drops), last, seen}) begin
        fail($sformatf("status %b %0d %b %h %b, expected %b %0d %b %h %b", status_overflow, drop_count,
                       last_axis, last_seq, word_seen, overflow, drops, last[16], last[15:0], seen));
      end

      // handshake
      if (valid && err_ready) begin
        if (last_moved_axis == int'(queue[0][48])) begin
          fail("two words of one axis in a row");
        end
        last_moved_axis = int'(queue[0][48]);
        last = queue[0][48:32];
        seen = 1'b1;
        void'(queue.pop_front());
        moved++;
      end

      // push, drop and flush
      if (flush) begin
        queue.delete();
        pending = 1'b0;
        last_moved_axis = -1;
      end else if (run && word_push) begin
        if (pending) begin
          dropped = 1'b1;
          pending = 1'b0;
          pair_drops++;
        end else if (full) begin
          dropped = 1'b1;
          pending = 1'b1;
        end else begin
          queue.push_back({word_axis, word_seq, word});
        end
      end
      if (dropped) begin
        overflow = 1'b1;
        drops = (drops == 16'hFFFF) ? drops : drops + 1;
      end else if (clear_overflow) begin
        overflow = 1'b0;
      end
      max_drops = (drops > max_drops) ? drops : max_drops;
      valid = run && !hold && queue.size() != 0;
    end
  end

  // stimulus
  int seq_next = 0;

  task automatic step(input logic push, input logic ready);
    #1;
    word_push = push;
    err_ready = ready;
    if (push) begin
      word = $urandom();
      word_axis = 1'(seq_next);
      word_seq = 16'(seq_next);
      seq_next++;
    end
    @(posedge clk);
    #1;
    word_push = 1'b0;
    flush = 1'b0;
    clear_overflow = 1'b0;
  endtask

  // words arrive every few cycles, the consumer is ready with the given chance in percent
  task automatic traffic(input int cycles, input int push_gap, input int ready_percent);
    for (int index = 0; index < cycles; index++) begin
      step(($urandom_range(0, push_gap) == 0), ($urandom_range(1, 100) <= ready_percent));
      if ($urandom_range(0, 200) == 0) begin
        clear_overflow = 1'b1;
      end
    end
  endtask

  initial begin
    run = 1'b1;
    word_push = 1'b0;
    word = '0;
    word_axis = 1'b0;
    word_seq = '0;
    flush = 1'b0;
    hold = 1'b0;
    clear_overflow = 1'b0;
    err_ready = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // a word in the first cycle after reset, taken at once
    step(1'b1, 1'b1);
    traffic(20, 0, 100);

    // normal flow, then back-pressure that forces pair drops
    traffic(2000, 8, 90);
    traffic(2000, 3, 10);
    traffic(2000, 6, 50);

    // a drop, then room again: the next word still goes
    for (int index = 0; index < 3; index++) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b1);
    step(1'b1, 1'b0);
    traffic(20, 100, 100);

    // a push in the cycle in which a full stream hands over its head
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b1);
    traffic(20, 100, 100);

    // clear of OVERFLOW together with a drop keeps it set
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    clear_overflow = 1'b1;
    step(1'b1, 1'b0);
    clear_overflow = 1'b1;
    step(1'b0, 1'b0);
    traffic(20, 100, 100);

    // hold: err_valid falls, ready is ignored, pushes still enter
    step(1'b1, 1'b0);
    hold = 1'b1;
    for (int index = 0; index < 12; index++) begin
      step(index == 4 || index == 9, 1'b1);
    end
    hold = 1'b0;
    traffic(20, 100, 100);
    traffic(1000, 4, 60);
    hold = 1'b1;
    traffic(200, 8, 50);
    hold = 1'b0;
    traffic(200, 8, 50);

    // flush with words held and a drop pending, then the stream is stopped
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    flush = 1'b1;
    step(1'b0, 1'b0);
    run = 1'b0;
    traffic(50, 3, 50);
    clear_overflow = 1'b1;
    step(1'b0, 1'b0);
    run = 1'b1;
    traffic(500, 4, 70);

    // DROP_COUNT saturates
    traffic(70000, 0, 0);
    traffic(200, 0, 100);

    $display("err_stream_tb: %0d words moved, %0d dropped (%0d pair partners), DROP_COUNT reached %0d",
             moved, max_drops, pair_drops, max_drops);
    if (errors != 0) begin
      $fatal(1, "err_stream_tb: %0d of %0d checks failed", errors, checks);
    end
    $display("err_stream_tb: %0d checks passed", checks);
    $finish;
  end

endmodule
