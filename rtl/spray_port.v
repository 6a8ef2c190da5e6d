`include "bfe_defs.vh"

// Sprayer of one ingress port.
// We ask admit for one end-to-end credit at a time, for a destination that
// the port requests, chosen round robin, and only while some enabled plane has
// an idle lane. Once the credit is ours and one of those lanes has an empty
// stage-1 buffer, the cell is granted on a random eligible plane and stamped
// with the next sequence number of its destination. The eight lanes then
// carry the cells' beats toward the planes.
module spray_port #(
  parameter PORT = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   ing_req,
  input  wire [7:0]   ing_valid,
  input  wire [127:0] ing_data,
  output wire         gnt_valid,
  output wire [2:0]   gnt_plane,
  output wire [2:0]   gnt_dest,
  output wire [7:0]   gnt_credit,
  output wire [159:0] lane_out,
  input  wire [7:0]   lane_credit,
  input  wire [7:0]   plane_en,
  input  wire [7:0]   adm_avail,
  output wire         adm_req,
  output wire [2:0]   adm_dest,
  input  wire         adm_rsp,
  input  wire         adm_ok,
  output wire         drop_ret,
  output wire [2:0]   drop_dest,
  input  wire         inj_drop,
  input  wire         inj_parity,
  input  wire [2:0]   inj_plane,
  output wire         inj_drop_done,
  output wire         inj_parity_done,
  output wire         granted
);

  localparam [2:0]  SRC  = PORT;
  localparam [15:0] SEED = 16'h1ACE ^ {SRC, 13'd0};

  // Cycles after a grant in which no other grant is made
  localparam [1:0] QUIET = 2'd3;

  // Cycles after an injection in which INJECT is still seen armed. The done
  // pulse has to reach the register and the cleared bit come back, so we
  // ignore the bit meanwhile rather than inject twice.
  localparam [2:0] INJ_HOLD = 3'd7;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Port registers
  reg [7:0]   ing_req_q;
  reg [7:0]   ing_valid_q;
  reg [127:0] ing_data_q;
  reg [7:0]   lane_credit_q;
  reg [7:0]   plane_en_q;
  reg [7:0]   adm_avail_q;
  reg         adm_rsp_q;
  reg         adm_ok_q;
  reg         inj_drop_q;
  reg         inj_parity_q;
  reg [2:0]   inj_plane_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      ing_req_q     <= 8'd0;
      ing_valid_q   <= 8'd0;
      lane_credit_q <= 8'd0;
      plane_en_q    <= 8'd0;
      adm_avail_q   <= 8'd0;
      adm_rsp_q     <= 1'b0;
      adm_ok_q      <= 1'b0;
      inj_drop_q    <= 1'b0;
      inj_parity_q  <= 1'b0;
      inj_plane_q   <= 3'd0;
    end else begin
      ing_req_q     <= ing_req;
      ing_valid_q   <= ing_valid;
      lane_credit_q <= lane_credit;
      plane_en_q    <= plane_en;
      adm_avail_q   <= adm_avail;
      adm_rsp_q     <= adm_rsp;
      adm_ok_q      <= adm_ok;
      inj_drop_q    <= inj_drop;
      inj_parity_q  <= inj_parity;
      inj_plane_q   <= inj_plane;
    end
    ing_data_q <= ing_data;
  end

  // Lane credits after reset
  reg [2:0] init_left;
  wire      init_credit = (init_left != 3'd0);

  always @(posedge clk) begin
    if (!rst_q) begin
      init_left <= `BFE_LANE_DEPTH;
    end else if (init_credit) begin
      init_left <= init_left - 3'd1;
    end
  end

  // Grant state
  reg       waiting;
  reg       held;
  reg [2:0] cur_dest;
  reg [1:0] quiet;
  reg [2:0] drop_hold;
  reg [2:0] parity_hold;
  reg [1:0] backoff;
  reg [9:0] seq [0:7];

  reg       gnt_valid_q;
  reg [2:0] gnt_plane_q;
  reg [2:0] gnt_dest_q;
  reg       adm_req_q;
  reg       drop_q;
  reg       flip_q;

  wire [7:0] lane_idle;
  wire [7:0] lane_empty;
  wire [2:0] random;

  spray_lfsr #(
    .SEED (SEED)
  ) u_lfsr (
    .clk   (clk),
    .rst_n (rst_q),
    .value (random)
  );

  // Eligible planes
  wire [7:0] eligible     = plane_en_q & lane_idle & lane_empty;
  wire       any_eligible = |eligible;
  wire [7:0] plane_pick;
  wire [2:0] plane_index;

  rr_arbiter #(
    .N (8)
  ) u_plane_pick (
    .req   (eligible),
    .last  (random),
    .grant (plane_pick),
    .index (plane_index)
  );

  // Grant
  wire credit_now = held || (waiting && adm_rsp_q && adm_ok_q);
  wire grant_now  = credit_now && any_eligible && (quiet == 2'd0);

  // Injections
  wire [7:0] inj_lane     = 8'd1 << inj_plane_q;
  wire       drop_armed   = inj_drop_q && (drop_hold == 3'd0);
  wire       parity_armed = inj_parity_q && (parity_hold == 3'd0) && !drop_armed;
  wire       on_inj_lane  = |(plane_pick & inj_lane);
  wire       drop_now     = grant_now && drop_armed && on_inj_lane;
  wire       flip_now     = grant_now && parity_armed && on_inj_lane;

  // Next request
  // The request bit of the destination just granted is stale until the
  // ingress block has seen the grant, and the destination of our own request
  // is never asked for twice.
  wire [7:0] stale    = (quiet != 2'd0) ? (8'd1 << gnt_dest_q) : 8'd0;
  wire [7:0] own      = (waiting || held) ? (8'd1 << cur_dest) : 8'd0;
  wire [7:0] dest_req = ing_req_q & adm_avail_q & ~stale & ~own;
  wire [2:0] dest_index;

  // verilator lint_off PINCONNECTEMPTY
  rr_arbiter #(
    .N (8)
  ) u_dest_pick (
    .req   (dest_req),
    .last  (cur_dest),
    .grant (),
    .index (dest_index)
  );
  // verilator lint_on PINCONNECTEMPTY

  wire still_waiting = waiting && !adm_rsp_q;
  wire still_held    = credit_now && !grant_now;

  // We ask as soon as a lane is idle, while its stage-1 buffer still drains,
  // so that the answer from admit overlaps the drain. Waiting for the empty
  // buffer first left the lane unused for the whole round trip, which the
  // planes' small margin over the egress need can't afford.
  wire [7:0] idle_lanes = plane_en_q & lane_idle;
  wire       any_idle   = |idle_lanes;
  wire       two_idle   = |(idle_lanes & (idle_lanes - 8'd1));

  wire plane_room    = grant_now ? two_idle : any_idle;

  // A refused request is asked again after one to four cycles, at random.
  // Ports that asked for the same destination in one cycle otherwise move
  // round robin in step and meet again at the next one, and once locked like
  // that admission passes only one of them a cycle.
  wire refused = waiting && adm_rsp_q && !adm_ok_q;

  wire ask           = !still_waiting && !still_held && plane_room && (|dest_req)
                    && !refused && (backoff == 2'd0);

  wire [9:0] cur_seq    = seq[cur_dest];
  wire       cur_parity = ^{cur_seq, SRC, cur_dest};

  integer d;
  always @(posedge clk) begin
    if (!rst_q) begin
      waiting     <= 1'b0;
      held        <= 1'b0;
      cur_dest    <= 3'd0;
      quiet       <= 2'd0;
      drop_hold   <= 3'd0;
      parity_hold <= 3'd0;
      backoff     <= 2'd0;
      gnt_valid_q <= 1'b0;
      gnt_plane_q <= 3'd0;
      gnt_dest_q  <= 3'd0;
      adm_req_q   <= 1'b0;
      drop_q      <= 1'b0;
      flip_q      <= 1'b0;
      for (d = 0; d < 8; d = d + 1) begin
        seq[d] <= 10'd0;
      end
    end else begin
      waiting   <= still_waiting || ask;
      held      <= still_held;
      adm_req_q <= ask;
      if (ask) begin
        cur_dest <= dest_index;
      end

      gnt_valid_q <= grant_now;
      drop_q      <= drop_now;
      flip_q      <= flip_now;
      if (grant_now) begin
        gnt_plane_q   <= plane_index;
        gnt_dest_q    <= cur_dest;
        seq[cur_dest] <= cur_seq + 10'd1;
      end

      if (grant_now) begin
        quiet <= QUIET;
      end else if (quiet != 2'd0) begin
        quiet <= quiet - 2'd1;
      end

      if (drop_now) begin
        drop_hold <= INJ_HOLD;
      end else if (drop_hold != 3'd0) begin
        drop_hold <= drop_hold - 3'd1;
      end

      if (refused) begin
        backoff <= random[1:0];
      end else if (backoff != 2'd0) begin
        backoff <= backoff - 2'd1;
      end

      if (flip_now) begin
        parity_hold <= INJ_HOLD;
      end else if (parity_hold != 3'd0) begin
        parity_hold <= parity_hold - 3'd1;
      end
    end
  end

  assign gnt_valid       = gnt_valid_q;
  assign gnt_plane       = gnt_plane_q;
  assign gnt_dest        = gnt_dest_q;
  assign granted         = gnt_valid_q;
  assign adm_req         = adm_req_q;
  assign adm_dest        = cur_dest;
  assign drop_ret        = drop_q;
  assign drop_dest       = gnt_dest_q;
  assign inj_drop_done   = drop_q;
  assign inj_parity_done = flip_q;

  // Lanes
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      spray_lane #(
        .PORT       (SRC),
        .BUF_DEPTH  (`BFE_BUF_DEPTH),
        .LANE_DEPTH (`BFE_LANE_DEPTH)
      ) u_lane (
        .clk          (clk),
        .rst_n        (rst_q),
        .in_valid     (ing_valid_q[k]),
        .in_data      (ing_data_q[16*k +: 16]),
        .credit_in    (lane_credit_q[k]),
        .grant        (grant_now && plane_pick[k]),
        .grant_dest   (cur_dest),
        .grant_seq    (cur_seq),
        .grant_parity (cur_parity),
        .grant_drop   (drop_armed && inj_lane[k]),
        .grant_flip   (parity_armed && inj_lane[k]),
        .init_credit  (init_credit),
        .idle         (lane_idle[k]),
        .buffer_empty (lane_empty[k]),
        .lane_out     (lane_out[20*k +: 20]),
        .credit_out   (gnt_credit[k])
      );
    end
  endgenerate

  one_request : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !(waiting && held));
  answer_expected : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !adm_rsp_q || waiting);
  grant_spacing : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    !gnt_valid_q || !($past(gnt_valid_q, 1) || $past(gnt_valid_q, 2) || $past(gnt_valid_q, 3)));
  plane_eligible : assert property (@(posedge clk) disable iff (rst_q !== 1'b1) !grant_now || (plane_pick & eligible) != 8'd0);

endmodule
