// Header stage: one waiting header a cycle is checked against the window.
// Input i is fetched at phase i + 6, so its answer is in place at phase i,
// when bank 0 is first offered to it. The second cycle decides between a slot
// and a late drop. It also tells whether the header holds the expected
// number, taking out an advance of the source made in the first cycle.
module reorder_header (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  phase,
  input  wire [7:0]  hdr_pend,
  input  wire [23:0] hdr_src,
  input  wire [79:0] hdr_seq,
  input  wire [79:0] expected,
  input  wire [7:0]  advance,
  output reg         commit,
  output reg  [2:0]  commit_input,
  output reg  [2:0]  commit_src,
  output reg  [8:0]  commit_tag,
  output wire        commit_late,
  output wire        commit_first,
  output wire [7:0]  pend_src
);

  // Fetch; the tag fields get their own register, which drives every slot
  wire [2:0] fetch_input = phase + 3'd2;
  wire       fetch_pend  = hdr_pend[fetch_input];
  wire [2:0] fetch_src   = hdr_src[3*fetch_input +: 3];
  wire [9:0] fetch_seq   = hdr_seq[10*fetch_input +: 10];

  reg  [9:0] commit_seq_full;
  reg  [9:0] commit_seq_less;
  reg  [9:0] commit_expected;
  reg  [7:0] moved;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= fetch_pend;
    end
    commit_input    <= fetch_input;
    commit_src      <= fetch_src;
    commit_seq_full <= fetch_seq;
    commit_tag      <= {fetch_src, fetch_seq[5:0]};
    commit_seq_less <= fetch_seq - 10'd1;
    commit_expected <= expected[10*fetch_src +: 10];
    moved           <= advance;
  end

  // Decide
  wire       commit_moved = moved[commit_src];
  wire [9:0] offset = commit_seq_full - commit_expected;

  // The late test does not take out an advance made in the fetch cycle. That
  // would only change a header exactly 64 ahead of the old number, which
  // can't occur while a flow holds at most 32 credits and 32 pending drops.
  assign commit_late  = offset[9:6] != 4'd0;
  // The expected cell is found by equality, without waiting for the difference
  assign commit_first = commit && (commit_moved ? (commit_seq_less == commit_expected)
                                               : (commit_seq_full == commit_expected));

  // Sources with a header waiting; their timers may not expire
  reg [7:0] pending;
  integer i, s;
  always @* begin
    pending = 8'd0;
    for (s = 0; s < 8; s = s + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        pending[s] = pending[s] | (hdr_pend[i] && hdr_src[3*i +: 3] == s[2:0]);
      end
    end
  end

  assign pend_src = pending;

  // The expected number can't pass a waiting header of its own source
  offset_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    commit |-> !(commit_moved && offset == 10'd0));

endmodule
