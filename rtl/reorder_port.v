// Reorder stage of one egress port.
// Cells arrive from the eight planes, each input gathering its beats into
// words that are written to the four banks on a fixed eight-cycle schedule.
// Headers take a slot or are dropped as late, the release logic sends each
// source's cells in sequence order, and the egress stream reads them back
// one word a cycle against the egress credits. The credit returns and
// counter pulses leave from registers fed by registers of this port alone,
// so the long wires to admission and the register file have a cycle each.
/* verilator lint_off UNUSEDPARAM */
module reorder_port #(
  parameter PORT = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [159:0] lane_in,
  output wire         egr_valid,
  output wire         egr_last,
  output wire [63:0]  egr_data,
  input  wire         egr_credit,
  input  wire [15:0]  timeout,
  output reg          ret_egress,
  output reg          ret_late,
  output reg          cnt_sent,
  output reg          cnt_lost,
  output reg          cnt_dropped,
  output reg  [3:0]   cnt_parity,
  input  wire         bist_en,
  input  wire         bist_wen,
  input  wire [5:0]   bist_waddr,
  input  wire [63:0]  bist_wdata,
  input  wire         bist_ren,
  input  wire [5:0]   bist_raddr,
  output wire [255:0] bist_rdata
);

  // Reset and port registers
  reg         run;
  reg [159:0] lane_q;

  always @(posedge clk) begin
    run <= rst_n;
  end

  // Only the valid bits are cleared in reset
  localparam [159:0] VALID_BITS = {8{20'h10000}};

  always @(posedge clk) begin
    lane_q <= lane_in & ~(VALID_BITS & {160{~run}});
  end

  // Bank schedule, with a copy for the crossbar selects
  reg [2:0] phase;
  reg [2:0] phase_xbar;

  always @(posedge clk) begin
    if (!run) begin
      phase      <= 3'd0;
      phase_xbar <= 3'd0;
    end else begin
      phase      <= phase + 3'd1;
      phase_xbar <= phase + 3'd1;
    end
  end

  // Parity. Each lane's beat is folded into two halves beside its port
  // register, the halves are joined a cycle later, and the bad beats are
  // counted into the output register, so the wire from a distant lane has a
  // cycle with little logic of its own.
  reg [7:0] half_valid;
  reg [7:0] half_low;
  reg [7:0] half_high;
  reg [7:0] bad;
  reg [3:0] bad_count;
  integer n;
  always @* begin
    bad_count = 4'd0;
    for (n = 0; n < 8; n = n + 1) begin
      bad_count = bad_count + {3'd0, bad[n]};
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 8; n = n + 1) begin
      half_valid[n] <= run & lane_q[20*n+16];
      half_low[n]   <= ^lane_q[20*n +: 8];
      half_high[n]  <= ^{lane_q[20*n+19], lane_q[20*n+8 +: 8]};
      bad[n]        <= run & half_valid[n] & (half_low[n] ^ half_high[n]);
    end
  end

  // Inputs
  wire        commit;
  wire [7:0]  commit_hit;
  wire [2:0]  commit_src;
  wire [8:0]  commit_tag;
  wire        commit_late;
  wire [7:0]  first_hit;
  wire [4:0]  free_slot;
  wire        free_any;

  wire [7:0]  hdr_pend;
  wire [63:0] pend_next;
  wire [23:0] hdr_src;
  wire [79:0] hdr_seq;
  wire [511:0] words;
  wire [7:0]  writes;
  wire [47:0] waddrs;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_input
      reorder_input #(
        .INDEX (k)
      ) u_input (
        .clk         (clk),
        .rst_n       (run),
        .test_mode   (test_mode),
        .beat        (lane_q[20*k +: 19]),
        .phase       (phase),
        .commit      (commit_hit[k]),
        .commit_late (commit_late),
        .commit_slot (free_slot),
        .hdr_pend    (hdr_pend[k]),
        .pend_next   (pend_next[8*k +: 8]),
        .hdr_src     (hdr_src[3*k +: 3]),
        .hdr_seq     (hdr_seq[10*k +: 10]),
        .word        (words[64*k +: 64]),
        .write       (writes[k]),
        .waddr       (waddrs[6*k +: 6])
      );
    end
  endgenerate

  // Bank writes
  wire [3:0]   bank_wen;
  wire [23:0]  bank_waddr;
  wire [255:0] bank_wdata;

  reorder_crossbar u_crossbar (
    .phase      (phase_xbar),
    .words      (words),
    .writes     (writes),
    .waddrs     (waddrs),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  // Word 7 lies in bank 3 at an odd address, so its write completes the cell.
  // The banks register their writes, so word 7 is stored at the second edge
  // after the crossbar, and done_set waits the same two cycles. A read of
  // the cell then never reaches a bank before its last write.
  reg       last_write;
  reg [4:0] last_slot;
  reg       done_set;
  reg [4:0] done_slot;

  always @(posedge clk) begin
    if (!run) begin
      last_write <= 1'b0;
      done_set   <= 1'b0;
    end else begin
      last_write <= bank_wen[3] & bank_waddr[18];
      done_set   <= last_write;
    end
    last_slot <= bank_waddr[23:19];
    done_slot <= last_slot;
  end

  // Headers
  wire [79:0] expected;
  wire [7:0]  advance;
  wire [7:0]  pend_src;

  reorder_header u_header (
    .clk          (clk),
    .rst_n        (run),
    .hdr_pend     (hdr_pend),
    .pend_next    (pend_next),
    .hdr_src      (hdr_src),
    .hdr_seq      (hdr_seq),
    .expected     (expected),
    .advance      (advance),
    .commit       (commit),
    .commit_hit   (commit_hit),
    .commit_src   (commit_src),
    .commit_tag   (commit_tag),
    .commit_late  (commit_late),
    .first_hit    (first_hit),
    .pend_src     (pend_src)
  );

  wire store = commit & ~commit_late;

  // Slots
  wire       search;
  wire [2:0] search_src;
  wire [5:0] search_seq;
  wire       found;
  wire [4:0] found_slot;
  wire       found_done;
  wire       pick;
  wire [4:0] pick_slot;
  wire       retire;
  wire [4:0] retire_slot;

  reorder_tags u_tags (
    .clk         (clk),
    .rst_n       (run),
    .test_mode   (test_mode),
    .claim       (commit),
    .alloc       (store),
    .alloc_src   (commit_tag[8:6]),
    .alloc_seq   (commit_tag[5:0]),
    .free_slot   (free_slot),
    .free_any    (free_any),
    .search      (search),
    .search_src  (search_src),
    .search_seq  (search_seq),
    .found       (found),
    .found_slot  (found_slot),
    .found_done  (found_done),
    .done_set    (done_set),
    .done_slot   (done_slot),
    .serve       (pick),
    .serve_slot  (pick_slot),
    .retire      (retire),
    .retire_slot (retire_slot)
  );

  // Release
  wire room;
  wire lost;

  reorder_release u_release (
    .clk          (clk),
    .rst_n        (run),
    .timeout      (timeout),
    .commit_store (store),
    .commit_src   (commit_src),
    .first_hit    (first_hit),
    .commit_slot  (free_slot),
    .pend_src     (pend_src),
    .found        (found),
    .found_slot   (found_slot),
    .found_done   (found_done),
    .done_set     (done_set),
    .done_slot    (done_slot),
    .room         (room),
    .expected     (expected),
    .advance      (advance),
    .search       (search),
    .search_src   (search_src),
    .search_seq   (search_seq),
    .pick         (pick),
    .pick_slot    (pick_slot),
    .lost         (lost)
  );

  // Egress
  wire [3:0]   ren;
  wire [5:0]   raddr;
  wire [255:0] rdata;
  wire         sent;

  reorder_egress u_egress (
    .clk         (clk),
    .rst_n       (run),
    .pick        (pick),
    .pick_slot   (pick_slot),
    .room        (room),
    .egr_credit  (egr_credit),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (rdata),
    .retire      (retire),
    .retire_slot (retire_slot),
    .egr_valid   (egr_valid),
    .egr_last    (egr_last),
    .egr_data    (egr_data),
    .sent        (sent)
  );

  // Banks
  sram_2p u_bank0 (
    .clk        (clk),
    .rst_n      (run),
    .test_mode  (test_mode),
    .wen        (bank_wen[0]),
    .waddr      (bank_waddr[5:0]),
    .wdata      (bank_wdata[63:0]),
    .ren        (ren[0]),
    .raddr      (raddr),
    .rdata      (rdata[63:0]),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  sram_2p u_bank1 (
    .clk        (clk),
    .rst_n      (run),
    .test_mode  (test_mode),
    .wen        (bank_wen[1]),
    .waddr      (bank_waddr[11:6]),
    .wdata      (bank_wdata[127:64]),
    .ren        (ren[1]),
    .raddr      (raddr),
    .rdata      (rdata[127:64]),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  sram_2p u_bank2 (
    .clk        (clk),
    .rst_n      (run),
    .test_mode  (test_mode),
    .wen        (bank_wen[2]),
    .waddr      (bank_waddr[17:12]),
    .wdata      (bank_wdata[191:128]),
    .ren        (ren[2]),
    .raddr      (raddr),
    .rdata      (rdata[191:128]),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  sram_2p u_bank3 (
    .clk        (clk),
    .rst_n      (run),
    .test_mode  (test_mode),
    .wen        (bank_wen[3]),
    .waddr      (bank_waddr[23:18]),
    .wdata      (bank_wdata[255:192]),
    .ren        (ren[3]),
    .raddr      (raddr),
    .rdata      (rdata[255:192]),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr)
  );

  assign bist_rdata = rdata;

  // Credit returns and counter pulses, at the source
  reg late_q;
  reg lost_q;

  always @(posedge clk) begin
    if (!run) begin
      late_q      <= 1'b0;
      lost_q      <= 1'b0;
      ret_egress  <= 1'b0;
      ret_late    <= 1'b0;
      cnt_sent    <= 1'b0;
      cnt_dropped <= 1'b0;
      cnt_lost    <= 1'b0;
      cnt_parity  <= 4'd0;
    end else begin
      late_q      <= commit & commit_late;
      lost_q      <= lost;
      ret_egress  <= sent;
      ret_late    <= late_q;
      cnt_sent    <= sent;
      cnt_dropped <= late_q;
      cnt_lost    <= lost_q;
      cnt_parity  <= bad_count;
    end
  end

  phase_copy : assert property (@(posedge clk) disable iff (run !== 1'b1) phase_xbar == phase);
  fetch_ahead : assert property (@(posedge clk) disable iff (run !== 1'b1) u_header.fetch_sel == 8'd1 << (phase + 3'd3));

  // Each pulse leaves exactly once, one or two cycles after its event
  sent_once : assert property (@(posedge clk) disable iff (run !== 1'b1) ret_egress == $past(egr_last) && cnt_sent == ret_egress);
  late_once : assert property (@(posedge clk) disable iff (run !== 1'b1) ret_late == $past(commit & commit_late, 2) && cnt_dropped == ret_late);
  lost_once : assert property (@(posedge clk) disable iff (run !== 1'b1) cnt_lost == $past(lost, 2));
  parity_count : assert property (@(posedge clk) disable iff (run !== 1'b1)
    cnt_parity == $past(bad_count) && bad == $past(half_valid & (half_low ^ half_high)));

  // The BIST owns the banks only while the port is empty
  bist_idle : assert property (@(posedge clk) disable iff (run !== 1'b1) bist_en |-> (bank_wen == 4'd0 && ren == 4'd0));
  slot_for_store : assert property (@(posedge clk) disable iff (run !== 1'b1) store |-> free_any);

`ifndef SYNTHESIS
  // A complete cell holding its source's expected number is chosen within two cycles
  reg [7:0] ready;
  integer s, t;
  always @* begin
    ready = 8'd0;
    for (s = 0; s < 8; s = s + 1) begin
      for (t = 0; t < 32; t = t + 1) begin
        if (u_tags.valid[t] && !u_tags.serving[t] && u_tags.done[t]
            && u_tags.tag_bits[9*t +: 9] == {s[2:0], expected[10*s +: 6]}) begin
          ready[s] = 1'b1;
        end
      end
    end
  end

  wire waiting = ready != 8'd0 && room && !pick;

  prompt_choice : assert property (@(posedge clk) disable iff (run !== 1'b1)
    !(waiting && $past(waiting) && $past(waiting, 2)));

  // With a credit held and a ready cell five cycles old, a word leaves every cycle
  reg [2:0] ready_age;
  always @(posedge clk) begin
    if (!run || ready == 8'd0) begin
      ready_age <= 3'd0;
    end else if (ready_age != 3'd5) begin
      ready_age <= ready_age + 3'd1;
    end
  end

  steady_stream : assert property (@(posedge clk) disable iff (run !== 1'b1)
    (ready_age == 3'd5 && u_egress.credits != 6'd0) |-> u_egress.issue);
`endif

endmodule
