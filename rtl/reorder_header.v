// Header stage: one waiting header a cycle is checked against the window.
// Input i is fetched at phase i + 5 and committed at phase i + 7, so its
// answer is in place at phase i, when bank 0 is first offered to it. The
// fetch also reads the expected number of the source, the middle cycle
// compares the header with it, and the commit only selects among the
// results: a slot or a late drop, and whether the header holds the expected
// number once an advance of the source in the first two cycles is taken out.
module reorder_header (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  hdr_pend,
  input  wire [63:0] pend_next,
  input  wire [23:0] hdr_src,
  input  wire [79:0] hdr_seq,
  input  wire [79:0] expected,
  input  wire [7:0]  advance,
  output reg         commit,
  output reg  [7:0]  commit_hit,
  output reg  [2:0]  commit_src,
  output reg  [8:0]  commit_tag,
  output reg         commit_late,
  output wire [7:0]  first_hit,
  output reg  [7:0]  pend_src
);

  // Fetch, by a one-hot ring that runs three inputs ahead of the phase
  reg  [7:0] fetch_sel;
  reg        fetch_pend;
  reg  [2:0] fetch_src;
  reg  [9:0] fetch_seq;
  integer i;

  always @* begin
    fetch_pend = 1'b0;
    fetch_src  = 3'd0;
    fetch_seq  = 10'd0;
    for (i = 0; i < 8; i = i + 1) begin
      fetch_pend = fetch_pend | (hdr_pend[i] & fetch_sel[i]);
      fetch_src  = fetch_src | (hdr_src[3*i +: 3] & {3{fetch_sel[i]}});
      fetch_seq  = fetch_seq | (hdr_seq[10*i +: 10] & {10{fetch_sel[i]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_sel <= 8'b0000_1000;
    end else begin
      fetch_sel <= {fetch_sel[6:0], fetch_sel[7]};
    end
  end

  // Compare
  reg        held;
  reg  [7:0] held_hit;
  reg  [2:0] held_src;
  reg  [9:0] held_seq;
  reg  [9:0] held_expected;
  reg  [7:0] moved_early;

  always @(posedge clk) begin
    if (!rst_n) begin
      held     <= 1'b0;
      held_hit <= 8'd0;
    end else begin
      held     <= fetch_pend;
      held_hit <= fetch_sel & {8{fetch_pend}};
    end
    held_src      <= fetch_src;
    held_seq      <= fetch_seq;
    held_expected <= expected[10*fetch_src +: 10];
    moved_early   <= advance;
  end

  wire [9:0] held_offset = held_seq - held_expected;

  // Commit; the tag fields get their own register, which drives every slot
  reg        commit_same;
  reg        commit_next;
  reg  [7:0] commit_owner;
  reg  [7:0] moved;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit     <= 1'b0;
      commit_hit <= 8'd0;
    end else begin
      commit     <= held;
      commit_hit <= held_hit;
    end
    commit_src   <= held_src;
    commit_tag   <= {held_src, held_seq[5:0]};
    commit_late  <= held_offset[9:6] != 4'd0;
    commit_same  <= held_seq == held_expected;
    commit_next  <= held_offset == 10'd1;
    commit_owner <= 8'd1 << held_src;
    moved        <= moved_early | advance;
  end

  // A source advances at most once in two cycles, since it is unknown in the
  // cycle after an advance, so the expected number at the commit is the
  // fetched one or the one after it. The late test does not take out that
  // advance. It would only change a header exactly 64 ahead of the old
  // number, which can't occur while a flow holds at most 32 credits and
  // 32 pending drops.
  wire commit_moved = (moved & commit_owner) != 8'd0;
  wire commit_first = commit && (commit_moved ? commit_next : commit_same);

  assign first_hit = commit_owner & {8{commit_first}};

  // Sources with a header waiting; their timers may not expire. Registered
  // from the next state of the inputs, so it is exact in every cycle.
  reg [7:0] pend_any;
  integer j;
  always @* begin
    pend_any = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      pend_any = pend_any | pend_next[8*j +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_src <= 8'd0;
    end else begin
      pend_src <= pend_any;
    end
  end

  // The expected number can't pass a waiting header of its own source
  offset_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit |-> !(commit_moved && commit_same));
  moved_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (advance & moved_early) == 8'd0);
  fetch_onehot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(fetch_sel));
  held_waits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    held |-> (hdr_pend & held_hit) != 8'd0);
  commit_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(commit_hit) && (commit == (commit_hit != 8'd0)));

`ifndef SYNTHESIS
  reg [7:0] waiting;
  integer s, k;
  always @* begin
    waiting = 8'd0;
    for (s = 0; s < 8; s = s + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        waiting[s] = waiting[s] | (hdr_pend[k] && hdr_src[3*k +: 3] == s[2:0]);
      end
    end
  end

  pend_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pend_src == waiting);
`endif

endmodule
