`include "bfe_defs.vh"

// Plane tile: an 8 x 8 Benes network of 2 x 2, 4 x 4 and 2 x 2 elements.
// The first stage spreads cells at random over the two middle elements, the
// middle and last stages route on dest. Cells cross as wormholes, each
// holding its path from head to tail, with credit between the stages.
module plane #(
  parameter BUF_DEPTH = `BFE_BUF_DEPTH
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   plane_id,
  // verilator lint_off UNUSEDSIGNAL
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         scan_en,
  output wire [1:0]   scan_out,
  input  wire [159:0] lane_in,
  output wire [7:0]   lane_credit,
  output wire [159:0] lane_out
);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Input port registers
  wire [159:0] in_lane;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_in_port
      wire       port_clk;
      reg        port_valid;
      reg [18:0] port_beat;

      always @(posedge clk) begin
        if (!rst_q) begin
          port_valid <= 1'b0;
        end else begin
          port_valid <= lane_in[p*20+16];
        end
      end

      clock_gate u_gate (
        .clk     (clk),
        .en      (lane_in[p*20+16]),
        .test_en (scan_en),
        .gclk    (port_clk)
      );

      always @(posedge port_clk) begin
        port_beat <= {lane_in[p*20+17 +: 3], lane_in[p*20 +: 16]};
      end

      assign in_lane[p*20 +: 20] = {port_beat[18:16], port_valid, port_beat[15:0]};
    end
  endgenerate

  // Stage links
  // first_out:  element i, output m at 40i+20m, to middle m input i
  // middle_in:  element m, input i at 80m+20i
  // middle_out: element m, output j at 80m+20j, to last j input m
  // last_in:    element j, input m at 40j+20m
  wire [159:0] first_out;
  wire [7:0]   first_credit_in;
  wire [159:0] middle_in;
  wire [7:0]   middle_credit_out;
  wire [159:0] middle_out;
  wire [7:0]   middle_credit_in;
  wire [159:0] last_in;
  wire [7:0]   last_credit_out;
  wire [159:0] last_out;

  genvar i;
  genvar m;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_link
      for (m = 0; m < 2; m = m + 1) begin : g_half
        assign middle_in[m*80+i*20 +: 20]   = first_out[i*40+m*20 +: 20];
        assign first_credit_in[i*2+m]       = middle_credit_out[m*4+i];
        assign last_in[i*40+m*20 +: 20]     = middle_out[m*80+i*20 +: 20];
        assign middle_credit_in[m*4+i]      = last_credit_out[i*2+m];
      end
    end
  endgenerate

  // First stage
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_first
      localparam [1:0] ELEMENT = e;

      plane_sw2 #(
        .BUF_DEPTH (BUF_DEPTH),
        .RANDOM    (1),
        .CREDIT    (1)
      ) u_sw (
        .clk        (clk),
        .rst_n      (rst_q),
        .scan_en    (scan_en),
        .seed       ({plane_id, ELEMENT, 11'h2D5}),
        .credit_in  (first_credit_in[e*2 +: 2]),
        .lane_in    (in_lane[e*40 +: 40]),
        .credit_out (lane_credit[e*2 +: 2]),
        .lane_out   (first_out[e*40 +: 40])
      );
    end
  endgenerate

  // Middle stage
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_middle
      plane_sw4 #(
        .BUF_DEPTH (BUF_DEPTH)
      ) u_sw (
        .clk        (clk),
        .rst_n      (rst_q),
        .scan_en    (scan_en),
        .lane_in    (middle_in[e*80 +: 80]),
        .credit_out (middle_credit_out[e*4 +: 4]),
        .credit_in  (middle_credit_in[e*4 +: 4]),
        .lane_out   (middle_out[e*80 +: 80])
      );
    end
  endgenerate

  // Last stage, whose outputs take no credit
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_last
      plane_sw2 #(
        .BUF_DEPTH (BUF_DEPTH),
        .RANDOM    (0),
        .CREDIT    (0)
      ) u_sw (
        .clk        (clk),
        .rst_n      (rst_q),
        .scan_en    (scan_en),
        .seed       (16'h0000),
        .credit_in  (2'b00),
        .lane_in    (last_in[e*40 +: 40]),
        .credit_out (last_credit_out[e*2 +: 2]),
        .lane_out   (last_out[e*40 +: 40])
      );
    end
  endgenerate

  // Output port registers
  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_out_port
      wire       port_clk;
      reg        port_valid;
      reg [18:0] port_beat;

      always @(posedge clk) begin
        if (!rst_q) begin
          port_valid <= 1'b0;
        end else begin
          port_valid <= last_out[d*20+16];
        end
      end

      clock_gate u_gate (
        .clk     (clk),
        .en      (last_out[d*20+16]),
        .test_en (scan_en),
        .gclk    (port_clk)
      );

      always @(posedge port_clk) begin
        port_beat <= {last_out[d*20+17 +: 3], last_out[d*20 +: 16]};
      end

      assign lane_out[d*20 +: 20] = {port_beat[18:16], port_valid, port_beat[15:0]};
    end
  endgenerate

endmodule
