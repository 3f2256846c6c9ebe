// Per-bin accumulation of RE, IM and PW into one of two bank sets, a read-modify-write every
// cycle. Each bin reads its live set on port 1 as it arrives, the read data is registered on the
// next edge, and the add takes the whole following cycle straight into the port-0 write, two
// cycles after the read. A bin whose power add would overflow is held for the rest of the dwell.
// In a last frame every bin's final fields also go to the weighting unit, and the set of the
// last completed dwell (the idle set) is read by the register port on port 0.
module mpt_accumulate #(
  parameter  int N = 256,
  localparam int LOGN = $clog2(N)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            scan_en,

  input  logic [31:0]     re,
  input  logic [31:0]     im,
  input  logic [31:0]     pw,
  input  logic [LOGN-1:0] bin,
  input  logic            in_acc,
  input  logic            in_first,
  input  logic            in_last,

  output logic [LOGN-1:0] lookup_bin,
  output logic            lookup_last,

  output logic            final_valid,
  output logic [31:0]     final_re,
  output logic [31:0]     final_im,
  output logic [31:0]     final_pw,
  output logic [LOGN-1:0] final_bin,
  output logic            final_end,

  output logic [8:0]      hold_bins,

  input  logic            bank_req,
  input  logic [9:0]      bank_addr,
  output logic            bank_done,
  output logic [31:0]     bank_rdata
);

  logic datapath_clk;

  mpt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // The live set is always the one that is not idle, so a repeated dwell or a new start never
  // writes the set that the register port reads.
  logic idle_set;
  logic live_set;

  assign live_set = !idle_set;

  // read issue
  logic read_issue;

  assign read_issue = run && in_acc && !in_first;
  assign lookup_bin = bin;
  assign lookup_last = in_acc && in_last;

  // stage 1: read in flight
  logic            valid1;
  logic [31:0]     re1;
  logic [31:0]     im1;
  logic [31:0]     pw1;
  logic [LOGN-1:0] bin1;
  logic            first1;
  logic            last1;
  logic            set1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= run && in_acc;
    end
  end

  always_ff @(posedge datapath_clk) begin
    re1 <= re;
    im1 <= im;
    pw1 <= pw;
    bin1 <= bin;
    first1 <= in_first;
    last1 <= in_last;
    set1 <= live_set;
  end

  // memories
  logic [31:0] read_data [6];
  logic [31:0] bank_data [6];
  logic [31:0] write_data [3];
  logic        bank_write [2];
  logic        bank_read [6];
  logic [7:0]  bank_read_addr;
  logic [7:0]  write_addr;
  logic [7:0]  lookup_addr;

  assign lookup_addr = 8'(bin);

  // index 2 * field + set: re0, re1, im0, im1, pw0, pw1
  mpt_sram u_acc_re0 (
    .clk      (clk),
    .rw_en    (bank_write[0] || bank_read[0]),
    .rw_we    (bank_write[0]),
    .rw_addr  (bank_write[0] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[0]),
    .rw_rdata (bank_data[0]),
    .rd_en    (read_issue && !live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[0])
  );

  mpt_sram u_acc_re1 (
    .clk      (clk),
    .rw_en    (bank_write[1] || bank_read[1]),
    .rw_we    (bank_write[1]),
    .rw_addr  (bank_write[1] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[0]),
    .rw_rdata (bank_data[1]),
    .rd_en    (read_issue && live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[1])
  );

  mpt_sram u_acc_im0 (
    .clk      (clk),
    .rw_en    (bank_write[0] || bank_read[2]),
    .rw_we    (bank_write[0]),
    .rw_addr  (bank_write[0] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[1]),
    .rw_rdata (bank_data[2]),
    .rd_en    (read_issue && !live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[2])
  );

  mpt_sram u_acc_im1 (
    .clk      (clk),
    .rw_en    (bank_write[1] || bank_read[3]),
    .rw_we    (bank_write[1]),
    .rw_addr  (bank_write[1] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[1]),
    .rw_rdata (bank_data[3]),
    .rd_en    (read_issue && live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[3])
  );

  mpt_sram u_acc_pw0 (
    .clk      (clk),
    .rw_en    (bank_write[0] || bank_read[4]),
    .rw_we    (bank_write[0]),
    .rw_addr  (bank_write[0] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[2]),
    .rw_rdata (bank_data[4]),
    .rd_en    (read_issue && !live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[4])
  );

  mpt_sram u_acc_pw1 (
    .clk      (clk),
    .rw_en    (bank_write[1] || bank_read[5]),
    .rw_we    (bank_write[1]),
    .rw_addr  (bank_write[1] ? write_addr : bank_read_addr),
    .rw_wdata (write_data[2]),
    .rw_rdata (bank_data[5]),
    .rd_en    (read_issue && live_set),
    .rd_addr  (lookup_addr),
    .rd_rdata (read_data[5])
  );

  // stage 2: registered read data, add in this cycle
  // The read registers load every cycle on the ungated clock, as the macros do, so that no gate
  // delay can move their edge past the one at which the read data is lost.
  logic            valid2;
  logic [31:0]     re2;
  logic [31:0]     im2;
  logic [31:0]     pw2;
  logic [LOGN-1:0] bin2;
  logic            first2;
  logic            last2;
  logic            set2;
  logic [31:0]     old_re;
  logic [31:0]     old_im;
  logic [31:0]     old_pw;
  logic            held;
  logic [N-1:0]    hold_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= run && valid1;
    end
  end

  always_ff @(posedge clk) begin
    old_re <= set1 ? read_data[1] : read_data[0];
    old_im <= set1 ? read_data[3] : read_data[2];
    old_pw <= set1 ? read_data[5] : read_data[4];
  end

  always_ff @(posedge datapath_clk) begin
    re2 <= re1;
    im2 <= im1;
    pw2 <= pw1;
    bin2 <= bin1;
    first2 <= first1;
    last2 <= last1;
    set2 <= set1;
    held <= hold_flags[bin1];
  end

  // add
  logic        live;
  logic        frame_end;
  logic [32:0] sum_re;
  logic [32:0] sum_im;
  logic [32:0] sum_pw;
  logic [31:0] sat_re;
  logic [31:0] sat_im;
  logic        overflow;
  logic        keep;
  logic        new_hold;

  assign live = run && valid2;
  assign frame_end = (bin2 == LOGN'(N - 1));

  assign sum_re = {old_re[31], old_re} + {re2[31], re2};
  assign sum_im = {old_im[31], old_im} + {im2[31], im2};
  assign sum_pw = {1'b0, old_pw} + {1'b0, pw2};

  assign sat_re = (sum_re[32] != sum_re[31]) ? {sum_re[32], {31{!sum_re[32]}}} : sum_re[31:0];
  assign sat_im = (sum_im[32] != sum_im[31]) ? {sum_im[32], {31{!sum_im[32]}}} : sum_im[31:0];
  assign overflow = sum_pw[32];

  assign keep = held || overflow;
  assign new_hold = !first2 && !held && overflow;

  // A held bin writes its old fields back, so the final view always equals the write data.
  always_comb begin
    if (first2) begin
      write_data[0] = re2;
      write_data[1] = im2;
      write_data[2] = pw2;
    end else if (keep) begin
      write_data[0] = old_re;
      write_data[1] = old_im;
      write_data[2] = old_pw;
    end else begin
      write_data[0] = sat_re;
      write_data[1] = sat_im;
      write_data[2] = sum_pw[31:0];
    end
  end

  assign write_addr = 8'(bin2);
  assign bank_write[0] = live && !set2;
  assign bank_write[1] = live && set2;

  // hold flags and count
  logic [8:0] hold_count;
  logic [8:0] hold_count_next;

  assign hold_count_next = first2 ? 9'd0 : hold_count + 9'(new_hold);

  always_ff @(posedge datapath_clk) begin
    if (live) begin
      hold_flags[bin2] <= !first2 && keep;
      hold_count <= hold_count_next;
    end
  end

  // dwell end
  // The idle set changes on the edge of the frame's last write, so from the next cycle on the
  // register port may read the set that was just completed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_set <= 1'b1;
      hold_bins <= '0;
    end else if (live && last2 && frame_end) begin
      idle_set <= set2;
      hold_bins <= hold_count_next;
    end
  end

  // final view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= live && last2;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (live && last2) begin
      final_re <= write_data[0];
      final_im <= write_data[1];
      final_pw <= write_data[2];
      final_bin <= bin2;
      final_end <= frame_end;
    end
  end

  // register reads of the idle set
  logic       request_pending;
  logic [1:0] request_field;
  logic [7:0] request_bin;
  logic       request_issue;
  logic       reading;
  logic       loaded;
  logic       reading_set;
  logic [1:0] reading_field;
  logic       bank_loading [6];
  logic [31:0] bank_word [6];

  assign request_issue = request_pending;
  assign bank_read_addr = request_bin;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      bank_read[index] = request_issue && (request_field == 2'(index / 2))
                         && (idle_set == 1'(index % 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      reading <= 1'b0;
      loaded <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      if (bank_req) begin
        request_pending <= 1'b1;
      end else if (request_issue) begin
        request_pending <= 1'b0;
      end
      reading <= request_issue;
      loaded <= reading;
      bank_done <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_req) begin
      request_field <= bank_addr[9:8];
      request_bin <= bank_addr[7:0];
    end
    if (request_issue) begin
      reading_set <= idle_set;
      reading_field <= request_field;
    end
  end

  // Each bank's read word is taken by a register of its own beside the bank. The read data is
  // lost at the bank's next rising edge, and one register for all six stood too far from
  // some of them for its clock to be matched to every bank's.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      bank_loading[index] <= bank_read[index];
      if (bank_loading[index]) begin
        bank_word[index] <= bank_data[index];
      end
    end
  end

  // field 3 is not a memory and reads 0
  always_ff @(posedge clk) begin
    if (loaded) begin
      case (reading_field)
        2'd0: bank_rdata <= reading_set ? bank_word[1] : bank_word[0];
        2'd1: bank_rdata <= reading_set ? bank_word[3] : bank_word[2];
        2'd2: bank_rdata <= reading_set ? bank_word[5] : bank_word[4];
        default: bank_rdata <= '0;
      endcase
    end
  end

endmodule
