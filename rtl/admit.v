// End-to-end admission, 32 credits for each egress port.
// Each destination grants at most one request a cycle, round robin among the
// ports, while it holds a credit and BIST keeps it open. Every request is
// answered two cycles after it arrives. Returned credits are summed for one
// cycle before they are added back. The count with the returns added is
// formed beside the arbitration, which then only selects between results,
// and all_back is taken from the registered count, a cycle after the last
// credit came back, so that the requests never reach it.
module admit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  req,
  input  wire [23:0] req_dest,
  output wire [7:0]  rsp,
  output wire [7:0]  ok,
  output wire [7:0]  avail,
  input  wire [7:0]  ret_egress,
  input  wire [7:0]  ret_late,
  input  wire [7:0]  ret_drop,
  input  wire [23:0] ret_drop_dest,
  input  wire [7:0]  close,
  output wire [7:0]  all_back
);

  localparam [5:0] CREDITS = 6'd32;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Port registers
  reg [7:0]  req_q;
  reg [23:0] req_dest_q;
  reg [7:0]  ret_egress_q;
  reg [7:0]  ret_late_q;
  reg [7:0]  ret_drop_q;
  reg [23:0] ret_drop_dest_q;
  reg [7:0]  close_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      req_q           <= 8'd0;
      req_dest_q      <= 24'd0;
      ret_egress_q    <= 8'd0;
      ret_late_q      <= 8'd0;
      ret_drop_q      <= 8'd0;
      ret_drop_dest_q <= 24'd0;
      close_q         <= 8'd0;
    end else begin
      req_q           <= req;
      req_dest_q      <= req_dest;
      ret_egress_q    <= ret_egress;
      ret_late_q      <= ret_late;
      ret_drop_q      <= ret_drop;
      ret_drop_dest_q <= ret_drop_dest;
      close_q         <= close;
    end
  end

  // Output registers
  reg [7:0] rsp_q;
  reg [7:0] ok_q;
  reg [7:0] avail_q;
  reg [7:0] all_back_q;

  wire [63:0] win;
  wire [7:0]  avail_next;
  wire [7:0]  all_back_next;

  genvar d;
  genvar p;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_dest
      localparam [2:0] DEST = d;

      reg [5:0] credits;
      reg [3:0] returned;
      reg [2:0] last;

      // Requests and drops for this destination
      wire [7:0] want;
      wire [7:0] dropped;

      for (p = 0; p < 8; p = p + 1) begin : g_port
        assign want[p]    = req_q[p] && (req_dest_q[3*p +: 3] == DEST);
        assign dropped[p] = ret_drop_q[p] && (ret_drop_dest_q[3*p +: 3] == DEST);
      end

      // Credits returned in one cycle
      reg [3:0] return_sum;
      integer i;
      always @* begin
        return_sum = {3'd0, ret_egress_q[d]} + {3'd0, ret_late_q[d]};
        for (i = 0; i < 8; i = i + 1) begin
          return_sum = return_sum + {3'd0, dropped[i]};
        end
      end

      // Round robin among ports
      wire [7:0] pick;
      wire [2:0] pick_index;

      rr_arbiter #(
        .N (8)
      ) u_pick (
        .req   (want),
        .last  (last),
        .grant (pick),
        .index (pick_index)
      );

      wire take = (credits != 6'd0) && !close_q[d] && (|want);

      assign win[8*d +: 8] = pick & {8{take}};

      // Counter, with both outcomes of the request worked out beforehand
      wire [5:0] credits_up   = credits + {2'd0, returned};
      wire [5:0] credits_down = credits + {2'd0, returned} - 6'd1;
      wire [5:0] credits_next = take ? credits_down : credits_up;

      wire up_free   = credits_up != 6'd0;
      wire down_free = credits_up != 6'd1;

      assign avail_next[d] = (take ? down_free : up_free) && !close_q[d];

      // No credit is taken while close is in the port register, and a full
      // count leaves none on the way back, so all 32 are free. A credit taken
      // in the cycle that close rose is in the count already.
      assign all_back_next[d] = (credits == CREDITS) && close_q[d];

      always @(posedge clk) begin
        if (!rst_q) begin
          credits  <= CREDITS;
          returned <= 4'd0;
          last     <= 3'd7;
        end else begin
          credits  <= credits_next;
          returned <= return_sum;
          if (take) begin
            last <= pick_index;
          end
        end
      end

      wire [6:0] credits_wide = {1'b0, credits} + {3'd0, returned} - {6'd0, take};

      all_back_settled : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
        (credits == CREDITS) |-> returned == 4'd0);
      credit_ceiling : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) credits_wide <= {1'b0, CREDITS});
      credit_floor : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(take && credits == 6'd0) && !credits_wide[6]);
    end
  endgenerate

  // Answers
  reg [7:0] ok_next;
  integer j;
  always @* begin
    ok_next = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      ok_next = ok_next | win[8*j +: 8];
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      rsp_q      <= 8'd0;
      ok_q       <= 8'd0;
      avail_q    <= 8'd0;
      all_back_q <= 8'd0;
    end else begin
      rsp_q      <= req_q;
      ok_q       <= ok_next;
      avail_q    <= avail_next;
      all_back_q <= all_back_next;
    end
  end

  assign rsp      = rsp_q;
  assign ok       = ok_q;
  assign avail    = avail_q;
  assign all_back = all_back_q;

endmodule
