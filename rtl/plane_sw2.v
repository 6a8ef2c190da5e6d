`include "bfe_defs.vh"

// 2 x 2 element of the plane, for the first and the last stage.
// With RANDOM set (first stage) a new cell goes to an output drawn from the
// LFSR when both outputs are open, else to the one that is open. Otherwise
// the cell goes to the output that bit 0 of its dest names. The heads of
// both inputs are steered to different outputs when both are open, so they
// do not meet on one output while the other is idle.
module plane_sw2 #(
  parameter BUF_DEPTH = `BFE_BUF_DEPTH,
  parameter RANDOM    = 0,
  parameter CREDIT    = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] seed,
  input  wire [1:0]  credit_in,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [39:0] lane_in,
  output wire [1:0]  credit_out,
  output wire [39:0] lane_out
);

  wire [1:0]  front_valid;
  wire [37:0] front_beat;
  wire [1:0]  front_head;
  wire [1:0]  front_tail;
  wire [1:0]  pop;

  // Only bit 0 of each dest is read, and only in the last stage
  // verilator lint_off UNUSEDSIGNAL
  wire [5:0]  front_dest;
  // verilator lint_on UNUSEDSIGNAL

  // Input buffers
  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_in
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
    end
  endgenerate

  wire [1:0] head_valid = front_valid & front_head;
  wire [1:0] body_valid = front_valid & ~front_head;

  // Output choice of each input
  // verilator lint_off UNUSEDSIGNAL
  wire [1:0] open;
  // verilator lint_on UNUSEDSIGNAL
  wire [1:0] target0;
  wire [1:0] target1;

  generate
    if (RANDOM) begin : g_random
      // verilator lint_off UNUSEDSIGNAL
      wire [15:0] random;
      // verilator lint_on UNUSEDSIGNAL

      lfsr #(
        .WIDTH (16)
      ) u_lfsr (
        .clk   (clk),
        .rst_n (rst_n),
        .seed  (seed),
        .state (random)
      );

      wire both_open = &open;

      assign target0 = both_open ? {random[0], !random[0]} : open;
      assign target1 = both_open ? {!random[0], random[0]} : open;
    end else begin : g_dest
      assign target0 = {front_dest[0], !front_dest[0]};
      assign target1 = {front_dest[3], !front_dest[3]};
    end
  endgenerate

  // Outputs
  wire [1:0] grant0;
  wire [1:0] grant1;

  plane_output #(
    .INPUTS    (2),
    .BUF_DEPTH (BUF_DEPTH),
    .CREDIT    (CREDIT)
  ) u_out0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_req   (head_valid & {target1[0], target0[0]}),
    .body_valid (body_valid),
    .front_tail (front_tail),
    .front_beat (front_beat),
    .credit_in  (credit_in[0]),
    .grant      (grant0),
    .open       (open[0]),
    .lane_out   (lane_out[19:0])
  );

  plane_output #(
    .INPUTS    (2),
    .BUF_DEPTH (BUF_DEPTH),
    .CREDIT    (CREDIT)
  ) u_out1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .head_req   (head_valid & {target1[1], target0[1]}),
    .body_valid (body_valid),
    .front_tail (front_tail),
    .front_beat (front_beat),
    .credit_in  (credit_in[1]),
    .grant      (grant1),
    .open       (open[1]),
    .lane_out   (lane_out[39:20])
  );

  assign pop = grant0 | grant1;

`ifndef SYNTHESIS
  // The assertions hold from the first reset on. Before it the state is what
  // power-up left, and in a netlist simulation of the top the reset pipeline
  // that drives rst_n may start high, so none is checked until rst_n has been
  // low once.
  reg  reset_seen = 1'b0;
  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
  wire checks_off = (rst_n !== 1'b1) || !reset_seen;

  single_output : assert property (@(posedge clk) disable iff (checks_off) (grant0 & grant1) == 2'b00);
`endif

endmodule
