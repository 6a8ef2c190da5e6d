// Slot tags of the 32 cells of the port.
// A stored cell keeps its source and the low six bits of its sequence
// number. The stored cells of a source lie less than 64 numbers ahead of its
// expected one, so these bits find the next cell of a source in one compare.
// The compare is registered, and the answer is encoded in the next cycle.
// A chosen slot is marked in service a cycle after the choice, off the path
// of the chooser. In that cycle its source is unknown and any search is for
// a later number, so the late mark is never seen.
module reorder_tags (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       claim,
  input  wire       alloc,
  input  wire [2:0] alloc_src,
  input  wire [5:0] alloc_seq,
  output wire [4:0] free_slot,
  output wire       free_any,
  input  wire       search,
  input  wire [2:0] search_src,
  input  wire [5:0] search_seq,
  output wire       found,
  output wire [4:0] found_slot,
  output wire       found_done,
  input  wire       done_set,
  input  wire [4:0] done_slot,
  input  wire       serve,
  input  wire [4:0] serve_slot,
  input  wire       retire,
  input  wire [4:0] retire_slot
);

  reg  [31:0] valid;
  reg  [31:0] serving;
  reg  [31:0] done;
  wire [31:0] match;
  reg  [31:0] match_q;
  wire [287:0] tag_bits;

  // First free slot
  wire [31:0] empty = ~valid;
  wire [31:0] first = empty & (~empty + 32'd1);

  assign free_any = empty != 32'd0;

  wire [31:0] claim_hit = first & {32{claim}};
  wire [31:0] alloc_hit = first & {32{alloc}};
  wire [31:0] done_hit;
  wire [31:0] serve_hit;
  wire [31:0] retire_hit;

  // Service mark, a cycle after the choice
  reg       serve_q;
  reg [4:0] serve_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      serve_q <= 1'b0;
    end else begin
      serve_q <= serve;
    end
    serve_slot_q <= serve_slot;
  end

  // Tags are written at every header, also a late one, whose slot stays free.
  // So the gate does not wait for the late decision.
  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_slot
      wire      tag_clk;
      reg [8:0] tag_q;

      clock_gate u_gate (
        .clk     (clk),
        .en      (claim_hit[k]),
        .test_en (test_mode),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_q <= {alloc_src, alloc_seq};
      end

      assign done_hit[k]   = done_set && done_slot == k;
      assign serve_hit[k]  = serve_q && serve_slot_q == k;
      assign retire_hit[k] = retire && retire_slot == k;

      assign tag_bits[9*k +: 9] = tag_q;
      assign match[k] = search && valid[k] && !serving[k] && tag_bits[9*k +: 9] == {search_src, search_seq};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid   <= 32'd0;
      serving <= 32'd0;
      done    <= 32'd0;
    end else begin
      valid   <= (valid | alloc_hit) & ~retire_hit;
      serving <= (serving & ~alloc_hit) | serve_hit;
      done    <= (done & ~alloc_hit) | done_hit;
    end
  end

  // Encoders
  function [4:0] encode (input [31:0] onehot);
    integer n;
    begin
      encode = 5'd0;
      for (n = 0; n < 32; n = n + 1) begin
        if (onehot[n]) begin
          encode = encode | n[4:0];
        end
      end
    end
  endfunction

  // Answer to the search of the previous cycle. Its slot can't be served or
  // freed meanwhile, since its source is unknown, but it may complete.
  always @(posedge clk) begin
    match_q <= match;
  end

  assign free_slot  = encode(first);
  assign found_slot = encode(match_q);
  assign found      = match_q != 32'd0;
  assign found_done = (match_q & (done | done_hit)) != 32'd0;

  // Admission keeps a slot free for every stored cell
  alloc_claimed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) alloc |-> claim);
  alloc_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) alloc |-> free_any);
  match_unique : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(match));
  answer_stored : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (match_q & ~(valid & ~serving)) == 32'd0);
  serve_complete : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    serve_q |-> (valid & ~serving & done & serve_hit) != 32'd0);
  serve_spaced : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (serve && serve_q) |-> serve_slot != serve_slot_q);
  retire_served : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    retire |-> (valid & serving & retire_hit) != 32'd0);
  done_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    done_set |-> (valid & ~done & done_hit) != 32'd0);

endmodule
