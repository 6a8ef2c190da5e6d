// In-order release of the port. Each source keeps its expected number, its
// count of stored cells and, once the tags have answered a search after an
// advance, the slot of its expected cell. Complete expected cells are chosen
// round robin, and a missing one is declared lost when the timer ends, one
// advance a cycle at most (an expiry waits while a release takes place).
module reorder_release (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] timeout,
  input  wire        commit_store,
  input  wire [2:0]  commit_src,
  input  wire [7:0]  first_hit,
  input  wire [4:0]  commit_slot,
  input  wire [7:0]  pend_src,
  input  wire        found,
  input  wire [4:0]  found_slot,
  input  wire        found_done,
  input  wire        done_set,
  input  wire [4:0]  done_slot,
  input  wire        room,
  output wire [79:0] expected,
  output wire [7:0]  advance,
  output reg         search,
  output reg  [2:0]  search_src,
  output reg  [5:0]  search_seq,
  output wire        pick,
  output wire [4:0]  pick_slot,
  output wire        lost
);

  reg  [79:0] expected_q;
  reg  [47:0] stored;
  reg  [7:0]  holding;
  reg  [7:0]  known;
  reg  [7:0]  present;
  reg  [39:0] next_slot;
  reg  [7:0]  next_done;
  reg  [127:0] timer;
  reg  [7:0]  at_one;

  wire [79:0] expected_inc;
  wire [7:0]  running;
  wire [7:0]  eligible = known & present & next_done;
  wire        offer = room && eligible != 8'd0;

  assign expected = expected_q;

  // Release
  wire [7:0] chosen;

  reorder_rr u_choose (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (eligible & {8{room}}),
    .grant (chosen)
  );

  // Expiry, one source a cycle and never beside a release. The arbiter picks
  // a cycle ahead from registers alone, and the pick expires if it is still
  // ripe and no release takes place.
  wire [7:0] ripe = holding & known & ~present & at_one & ~pend_src;
  wire [7:0] expire;
  wire [7:0] candidate;
  reg  [7:0] ripe_pick;

  reorder_rr u_expire (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ripe),
    .grant (candidate)
  );

  assign expire = ripe & ripe_pick & {8{!offer}};

  always @(posedge clk) begin
    if (!rst_n) begin
      ripe_pick <= 8'd0;
    end else begin
      ripe_pick <= candidate;
    end
  end

  assign advance = chosen | expire;
  assign pick    = chosen != 8'd0;
  assign lost    = expire != 8'd0;

  wire [15:0] period = (timeout == 16'd0) ? 16'd1 : timeout;
  wire        period_one = timeout[15:1] == 15'd0;

  reg [4:0] pick_slot_or;
  reg [2:0] advance_src;
  reg [5:0] advance_seq;
  integer n;
  always @* begin
    pick_slot_or = 5'd0;
    advance_src  = 3'd0;
    advance_seq  = 6'd0;
    for (n = 0; n < 8; n = n + 1) begin
      pick_slot_or = pick_slot_or | (next_slot[5*n +: 5] & {5{chosen[n]}});
      advance_src  = advance_src | (n[2:0] & {3{advance[n]}});
      advance_seq  = advance_seq | (expected_inc[10*n +: 6] & {6{advance[n]}});
    end
  end

  assign pick_slot = pick_slot_or;

  // Search for the new expected cell; the tags answer a cycle later
  reg       answer_q;
  reg [2:0] answer_src;

  always @(posedge clk) begin
    if (!rst_n) begin
      search   <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      search   <= advance != 8'd0;
      answer_q <= search;
    end
    search_src <= advance_src;
    search_seq <= advance_seq;
    answer_src <= search_src;
  end

  // Stored cells are counted a cycle after the header or the release, off
  // the late decision and the chooser. The source is unknown in the cycle
  // after a release, so its timer can't expire on the stale count.
  reg       arrived;
  reg [2:0] arrived_src;
  reg [7:0] released;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrived  <= 1'b0;
      released <= 8'd0;
    end else begin
      arrived  <= commit_store;
      released <= chosen;
    end
    arrived_src <= commit_src;
  end

  // Sources
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_src
      wire [9:0]  exp_now   = expected_q[10*s +: 10];
      wire [5:0]  count     = stored[6*s +: 6];
      wire [15:0] time_now  = timer[16*s +: 16];
      wire        arrive    = arrived && arrived_src == s;
      wire [5:0]  count_next = count + {5'd0, arrive} - {5'd0, released[s]};
      wire        first     = first_hit[s];
      wire        completes = done_set && done_slot == next_slot[5*s +: 5];

      // A header for the expected number may have taken a slot after the
      // search; its tag was not yet written, so the answer is dropped
      wire        answer    = answer_q && answer_src == s && !known[s];

      assign expected_inc[10*s +: 10] = exp_now + 10'd1;
      assign running[s] = holding[s] && !(known[s] && present[s]);

      // The compares are made on the current count, off the expiry path
      reg [15:0] time_next;
      reg        at_one_next;
      always @* begin
        if (!running[s] || expire[s]) begin
          time_next   = period;
          at_one_next = period_one;
        end else if (!at_one[s]) begin
          time_next   = time_now - 16'd1;
          at_one_next = time_now == 16'd2;
        end else begin
          time_next   = time_now;
          at_one_next = 1'b1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          expected_q[10*s +: 10] <= 10'd0;
          stored[6*s +: 6]       <= 6'd0;
          holding[s]             <= 1'b0;
          known[s]               <= 1'b1;
          present[s]             <= 1'b0;
          next_done[s]           <= 1'b0;
          timer[16*s +: 16]      <= 16'd0;
          at_one[s]              <= 1'b0;
        end else begin
          if (advance[s]) begin
            expected_q[10*s +: 10] <= expected_inc[10*s +: 10];
          end

          stored[6*s +: 6] <= count_next;
          holding[s]       <= count_next != 6'd0;

          timer[16*s +: 16] <= time_next;
          at_one[s]         <= at_one_next;

          if (first) begin
            known[s]     <= 1'b1;
            present[s]   <= 1'b1;
            next_done[s] <= 1'b0;
          end else if (advance[s]) begin
            known[s]   <= 1'b0;
            present[s] <= 1'b0;
          end else if (answer) begin
            known[s]     <= 1'b1;
            present[s]   <= found;
            next_done[s] <= found_done;
          end else if (completes) begin
            next_done[s] <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (first) begin
          next_slot[5*s +: 5] <= commit_slot;
        end else if (answer && found) begin
          next_slot[5*s +: 5] <= found_slot;
        end
      end

      // A header of the expected number never meets an advance of its source
      first_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(first && advance[s]));
      first_new : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) first |-> !(known[s] && present[s]));
      answer_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(answer && advance[s]));
      search_prompt : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(advance[s], 3) |-> known[s]);
      stored_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= 6'd32 && holding[s] == (count != 6'd0));
      expire_waits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) expire[s] |-> !pend_src[s] && at_one[s]);
    end
  endgenerate

  one_advance : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(advance));
  search_unknown : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) search |-> !known[search_src]);
  answer_dropped : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (answer_q && known[answer_src]) |-> $past(first_hit[search_src]));

endmodule
