`include "bfe_defs.vh"

// 4 x 4 middle element of the plane, routing each cell on dest[2:1].
module plane_sw4 #(
  parameter BUF_DEPTH = `BFE_BUF_DEPTH
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [79:0] lane_in,
  output wire [3:0]  credit_out,
  input  wire [3:0]  credit_in,
  output wire [79:0] lane_out
);

  wire [3:0]  front_valid;
  wire [75:0] front_beat;
  wire [3:0]  pop;
  wire [3:0]  front_head;
  wire [3:0]  front_tail;
  wire [15:0] head_req;

  // Bit 0 of dest is for the last stage
  // verilator lint_off UNUSEDSIGNAL
  wire [11:0] front_dest;
  // verilator lint_on UNUSEDSIGNAL

  wire [15:0] grant;

  // Input buffers and route
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_in
      plane_buffer #(
        .BUF_DEPTH (BUF_DEPTH)
      ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .lane_in     (lane_in[n*20 +: 20]),
        .pop         (pop[n]),
        .front_valid (front_valid[n]),
        .front_beat  (front_beat[n*19 +: 19]),
        .front_head  (front_head[n]),
        .front_tail  (front_tail[n]),
        .front_dest  (front_dest[n*3 +: 3]),
        .credit      (credit_out[n])
      );

      wire [1:0] dest = front_dest[n*3+1 +: 2];
      wire       head_valid = front_valid[n] && front_head[n];

      // head_req and grant hold output o, input n at bit 4o+n
      assign head_req[n]    = head_valid && dest == 2'd0;
      assign head_req[4+n]  = head_valid && dest == 2'd1;
      assign head_req[8+n]  = head_valid && dest == 2'd2;
      assign head_req[12+n] = head_valid && dest == 2'd3;

      assign pop[n] = grant[n] | grant[4+n] | grant[8+n] | grant[12+n];
    end
  endgenerate

  wire [3:0] body_valid = front_valid & ~front_head;

  // Outputs
  genvar o;
  generate
    for (o = 0; o < 4; o = o + 1) begin : g_out
      // verilator lint_off UNUSEDSIGNAL
      wire open;
      // verilator lint_on UNUSEDSIGNAL

      plane_output #(
        .INPUTS    (4),
        .BUF_DEPTH (BUF_DEPTH),
        .CREDIT    (1)
      ) u_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .head_req   (head_req[o*4 +: 4]),
        .body_valid (body_valid),
        .front_tail (front_tail),
        .front_beat (front_beat),
        .credit_in  (credit_in[o]),
        .grant      (grant[o*4 +: 4]),
        .open       (open),
        .lane_out   (lane_out[o*20 +: 20])
      );
    end
  endgenerate

endmodule
