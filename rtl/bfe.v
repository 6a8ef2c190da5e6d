// Top of the switching core.
// Eight sprayers feed eight plane tiles, whose outputs go to eight reorder
// ports. Admission, the register port and the memory test sit beside them.
// The top itself holds the clock muxes of the four shift groups, the reset
// synchronizers and the reset pipeline, and the two ready outputs.
module bfe (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire [63:0]   ing_req,
  input  wire [63:0]   ing_valid,
  input  wire [1023:0] ing_data,
  output wire [7:0]    gnt_valid,
  output wire [23:0]   gnt_plane,
  output wire [23:0]   gnt_dest,
  output wire [63:0]   gnt_credit,
  output wire          gnt_ready,
  output wire [7:0]    egr_valid,
  output wire [7:0]    egr_last,
  output wire [511:0]  egr_data,
  input  wire [7:0]    egr_credit,
  output wire          egr_ready,
  input  wire          cfg_clk,
  input  wire          cfg_rst_n,
  input  wire          cfg_req,
  input  wire          cfg_we,
  input  wire [7:0]    cfg_addr,
  input  wire [31:0]   cfg_wdata,
  output wire          cfg_ack,
  output wire [31:0]   cfg_rdata,
  input  wire          scan_clk0,
  input  wire          scan_clk1,
  input  wire          scan_clk2,
  input  wire          scan_clk3,
  input  wire          test_mode,
  input  wire          scan_en0,
  input  wire          scan_en1,
  input  wire          scan_en2,
  input  wire          scan_en3,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // Clocks of the shift groups
  wire clk_g0;
  wire clk_g1;
  wire clk_g2;
  wire clk_g3;
  wire cfg_domain_clk;

  clock_mux u_clk_mux0 (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .sel     (test_mode & scan_en0),
    .clk_out (clk_g0)
  );

  clock_mux u_clk_mux1 (
    .clk0    (core_clk),
    .clk1    (scan_clk1),
    .sel     (test_mode & scan_en1),
    .clk_out (clk_g1)
  );

  clock_mux u_clk_mux2 (
    .clk0    (core_clk),
    .clk1    (scan_clk2),
    .sel     (test_mode & scan_en2),
    .clk_out (clk_g2)
  );

  clock_mux u_clk_mux3 (
    .clk0    (core_clk),
    .clk1    (scan_clk3),
    .sel     (test_mode & scan_en3),
    .clk_out (clk_g3)
  );

  // In test mode the cfg side runs on group 0
  clock_mux u_cfg_clk_mux (
    .clk0    (cfg_clk),
    .clk1    (clk_g0),
    .sel     (test_mode),
    .clk_out (cfg_domain_clk)
  );

  // Resets
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  reset_sync u_core_rst_sync (
    .clk         (clk_g0),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk         (cfg_domain_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_rst_sync_n)
  );

  // Every unit and tile sees the same depth, so all leave reset together.
  // The tiles take one second stage each.
  reg       rst_pipe_q1;
  reg       rst_pipe_q2;
  reg [7:0] rst_pipe_tile_q2;
  reg       gnt_ready_q1;
  reg       gnt_ready_q;
  reg       egr_ready_q1;
  reg       egr_ready_q;

  always @(posedge clk_g0) begin
    rst_pipe_q1      <= core_rst_sync_n;
    rst_pipe_q2      <= rst_pipe_q1;
    rst_pipe_tile_q2 <= {8{rst_pipe_q1}};
  end

  // Each unit registers its reset once and its outputs once more, so the ready
  // outputs follow two cycles behind the pipeline: they fall in the cycle that
  // the units' outputs go quiet and rise with the first credits.
  always @(posedge clk_g0) begin
    gnt_ready_q1 <= rst_pipe_q2;
    gnt_ready_q  <= gnt_ready_q1;
    egr_ready_q1 <= rst_pipe_q2;
    egr_ready_q  <= egr_ready_q1;
  end

  assign gnt_ready = gnt_ready_q;
  assign egr_ready = egr_ready_q;

  // Register port
  wire        reg_req;
  wire        reg_we;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_rsp;
  wire [31:0] reg_rdata;

  cfg_bridge u_cfg_bridge (
    .cfg_clk   (cfg_domain_clk),
    .cfg_rst_n (cfg_rst_sync_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (clk_g0),
    .rst_n     (rst_pipe_q2),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rsp   (reg_rsp),
    .reg_rdata (reg_rdata)
  );

  // Register file
  wire [7:0]  plane_en;
  wire [15:0] timeout;
  wire        inj_drop;
  wire        inj_parity;
  wire [2:0]  inj_port;
  wire [2:0]  inj_plane;
  wire [7:0]  inj_drop_done;
  wire [7:0]  inj_parity_done;
  wire [7:0]  bist_start;
  wire [7:0]  bist_waiting;
  wire [7:0]  bist_running;
  wire [7:0]  bist_done;
  wire [31:0] bist_fail;
  wire [7:0]  cnt_granted;
  wire [7:0]  cnt_sent;
  wire [7:0]  cnt_lost;
  wire [7:0]  cnt_dropped;
  wire [31:0] cnt_parity;

  cfg_regs u_cfg_regs (
    .clk             (clk_g0),
    .rst_n           (rst_pipe_q2),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rsp         (reg_rsp),
    .reg_rdata       (reg_rdata),
    .plane_en        (plane_en),
    .timeout         (timeout),
    .inj_drop        (inj_drop),
    .inj_parity      (inj_parity),
    .inj_port        (inj_port),
    .inj_plane       (inj_plane),
    .inj_drop_done   (inj_drop_done),
    .inj_parity_done (inj_parity_done),
    .bist_start      (bist_start),
    .bist_waiting    (bist_waiting),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .granted         (cnt_granted),
    .sent            (cnt_sent),
    .lost            (cnt_lost),
    .dropped         (cnt_dropped),
    .parity          (cnt_parity)
  );

  // Admission
  wire [7:0]  adm_req;
  wire [23:0] adm_dest;
  wire [7:0]  adm_rsp;
  wire [7:0]  adm_ok;
  wire [7:0]  adm_avail;
  wire [7:0]  ret_egress;
  wire [7:0]  ret_late;
  wire [7:0]  drop_ret;
  wire [23:0] drop_dest;
  wire [7:0]  bist_close;
  wire [7:0]  all_back;

  admit u_admit (
    .clk           (clk_g0),
    .rst_n         (rst_pipe_q2),
    .req           (adm_req),
    .req_dest      (adm_dest),
    .rsp           (adm_rsp),
    .ok            (adm_ok),
    .avail         (adm_avail),
    .ret_egress    (ret_egress),
    .ret_late      (ret_late),
    .ret_drop      (drop_ret),
    .ret_drop_dest (drop_dest),
    .close         (bist_close),
    .all_back      (all_back)
  );

  // Lanes: sprayer p drives bits 160p + 20k of spray_lane toward plane k,
  // plane k drives bits 160k + 20d of plane_lane toward reorder port d.
  wire [1279:0] spray_lane;
  wire [1279:0] plane_lane_in;
  wire [63:0]   plane_credit;
  wire [63:0]   spray_credit;
  wire [1279:0] plane_lane;
  wire [1279:0] reorder_lane;

  genvar i;
  genvar k;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane
      for (k = 0; k < 8; k = k + 1) begin : g_plane
        assign plane_lane_in[160*k + 20*i +: 20] = spray_lane[160*i + 20*k +: 20];
        assign spray_credit[8*i + k]             = plane_credit[8*k + i];
        assign reorder_lane[160*i + 20*k +: 20]  = plane_lane[160*k + 20*i +: 20];
      end
    end
  endgenerate

  // Ports
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_port
      localparam [2:0] PORT = i;

      wire         bist_en;
      wire         bist_wen;
      wire [5:0]   bist_waddr;
      wire [63:0]  bist_wdata;
      wire         bist_ren;
      wire [5:0]   bist_raddr;
      wire [255:0] bist_rdata;

      // INJECT reaches only the port that it names
      wire port_named = (inj_port == PORT);

      spray_port #(
        .PORT (i)
      ) u_spray (
        .clk             (clk_g0),
        .rst_n           (rst_pipe_q2),
        .ing_req         (ing_req[8*i +: 8]),
        .ing_valid       (ing_valid[8*i +: 8]),
        .ing_data        (ing_data[128*i +: 128]),
        .gnt_valid       (gnt_valid[i]),
        .gnt_plane       (gnt_plane[3*i +: 3]),
        .gnt_dest        (gnt_dest[3*i +: 3]),
        .gnt_credit      (gnt_credit[8*i +: 8]),
        .lane_out        (spray_lane[160*i +: 160]),
        .lane_credit     (spray_credit[8*i +: 8]),
        .plane_en        (plane_en),
        .adm_avail       (adm_avail),
        .adm_req         (adm_req[i]),
        .adm_dest        (adm_dest[3*i +: 3]),
        .adm_rsp         (adm_rsp[i]),
        .adm_ok          (adm_ok[i]),
        .drop_ret        (drop_ret[i]),
        .drop_dest       (drop_dest[3*i +: 3]),
        .inj_drop        (inj_drop && port_named),
        .inj_parity      (inj_parity && port_named),
        .inj_plane       (inj_plane),
        .inj_drop_done   (inj_drop_done[i]),
        .inj_parity_done (inj_parity_done[i]),
        .granted         (cnt_granted[i])
      );

      reorder_port #(
        .PORT (i)
      ) u_reorder (
        .clk         (clk_g0),
        .rst_n       (rst_pipe_q2),
        .test_mode   (test_mode),
        .lane_in     (reorder_lane[160*i +: 160]),
        .egr_valid   (egr_valid[i]),
        .egr_last    (egr_last[i]),
        .egr_data    (egr_data[64*i +: 64]),
        .egr_credit  (egr_credit[i]),
        .timeout     (timeout),
        .ret_egress  (ret_egress[i]),
        .ret_late    (ret_late[i]),
        .cnt_sent    (cnt_sent[i]),
        .cnt_lost    (cnt_lost[i]),
        .cnt_dropped (cnt_dropped[i]),
        .cnt_parity  (cnt_parity[4*i +: 4]),
        .bist_en     (bist_en),
        .bist_wen    (bist_wen),
        .bist_waddr  (bist_waddr),
        .bist_wdata  (bist_wdata),
        .bist_ren    (bist_ren),
        .bist_raddr  (bist_raddr),
        .bist_rdata  (bist_rdata)
      );

      mbist u_mbist (
        .clk        (clk_g0),
        .rst_n      (rst_pipe_q2),
        .start      (bist_start[i]),
        .all_back   (all_back[i]),
        .close      (bist_close[i]),
        .waiting    (bist_waiting[i]),
        .running    (bist_running[i]),
        .done       (bist_done[i]),
        .fail       (bist_fail[4*i +: 4]),
        .bist_en    (bist_en),
        .bist_wen   (bist_wen),
        .bist_waddr (bist_waddr),
        .bist_wdata (bist_wdata),
        .bist_ren   (bist_ren),
        .bist_raddr (bist_raddr),
        .bist_rdata (bist_rdata)
      );
    end
  endgenerate

  // Plane tiles, two for each shift group. Their scan outputs are joined
  // when the chains are stitched in the layout.
  /* verilator lint_off PINCONNECTEMPTY */
  plane u_plane0 (
    .clk         (clk_g0),
    .rst_n       (rst_pipe_tile_q2[0]),
    .plane_id    (3'd0),
    .test_mode   (test_mode),
    .scan_en     (scan_en0),
    .scan_in     (scan_in[1:0]),
    .scan_out    (),
    .lane_in     (plane_lane_in[0 +: 160]),
    .lane_credit (plane_credit[0 +: 8]),
    .lane_out    (plane_lane[0 +: 160])
  );

  plane u_plane1 (
    .clk         (clk_g0),
    .rst_n       (rst_pipe_tile_q2[1]),
    .plane_id    (3'd1),
    .test_mode   (test_mode),
    .scan_en     (scan_en0),
    .scan_in     (scan_in[3:2]),
    .scan_out    (),
    .lane_in     (plane_lane_in[160 +: 160]),
    .lane_credit (plane_credit[8 +: 8]),
    .lane_out    (plane_lane[160 +: 160])
  );

  plane u_plane2 (
    .clk         (clk_g1),
    .rst_n       (rst_pipe_tile_q2[2]),
    .plane_id    (3'd2),
    .test_mode   (test_mode),
    .scan_en     (scan_en1),
    .scan_in     (scan_in[5:4]),
    .scan_out    (),
    .lane_in     (plane_lane_in[320 +: 160]),
    .lane_credit (plane_credit[16 +: 8]),
    .lane_out    (plane_lane[320 +: 160])
  );

  plane u_plane3 (
    .clk         (clk_g1),
    .rst_n       (rst_pipe_tile_q2[3]),
    .plane_id    (3'd3),
    .test_mode   (test_mode),
    .scan_en     (scan_en1),
    .scan_in     (scan_in[7:6]),
    .scan_out    (),
    .lane_in     (plane_lane_in[480 +: 160]),
    .lane_credit (plane_credit[24 +: 8]),
    .lane_out    (plane_lane[480 +: 160])
  );

  plane u_plane4 (
    .clk         (clk_g2),
    .rst_n       (rst_pipe_tile_q2[4]),
    .plane_id    (3'd4),
    .test_mode   (test_mode),
    .scan_en     (scan_en2),
    .scan_in     (scan_in[9:8]),
    .scan_out    (),
    .lane_in     (plane_lane_in[640 +: 160]),
    .lane_credit (plane_credit[32 +: 8]),
    .lane_out    (plane_lane[640 +: 160])
  );

  plane u_plane5 (
    .clk         (clk_g2),
    .rst_n       (rst_pipe_tile_q2[5]),
    .plane_id    (3'd5),
    .test_mode   (test_mode),
    .scan_en     (scan_en2),
    .scan_in     (scan_in[11:10]),
    .scan_out    (),
    .lane_in     (plane_lane_in[800 +: 160]),
    .lane_credit (plane_credit[40 +: 8]),
    .lane_out    (plane_lane[800 +: 160])
  );

  plane u_plane6 (
    .clk         (clk_g3),
    .rst_n       (rst_pipe_tile_q2[6]),
    .plane_id    (3'd6),
    .test_mode   (test_mode),
    .scan_en     (scan_en3),
    .scan_in     (scan_in[13:12]),
    .scan_out    (),
    .lane_in     (plane_lane_in[960 +: 160]),
    .lane_credit (plane_credit[48 +: 8]),
    .lane_out    (plane_lane[960 +: 160])
  );

  plane u_plane7 (
    .clk         (clk_g3),
    .rst_n       (rst_pipe_tile_q2[7]),
    .plane_id    (3'd7),
    .test_mode   (test_mode),
    .scan_en     (scan_en3),
    .scan_in     (scan_in[15:14]),
    .scan_out    (),
    .lane_in     (plane_lane_in[1120 +: 160]),
    .lane_credit (plane_credit[56 +: 8]),
    .lane_out    (plane_lane[1120 +: 160])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
