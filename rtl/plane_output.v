`include "bfe_defs.vh"

// One output of a plane element, with its hold state and output register.
// While the output is free, the heads that want it are served round robin,
// and the winner holds the output until the tail of its cell has passed.
// With CREDIT set, a beat is sent only against a credit of the buffer
// downstream, which returns one pulse for every beat it lets go.
module plane_output #(
  parameter INPUTS    = 2,
  parameter BUF_DEPTH = `BFE_BUF_DEPTH,
  parameter CREDIT    = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [INPUTS-1:0]    head_req,
  input  wire [INPUTS-1:0]    body_valid,
  input  wire [INPUTS-1:0]    front_tail,
  input  wire [INPUTS*19-1:0] front_beat,
  // verilator lint_off UNUSEDSIGNAL
  input  wire                 credit_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [INPUTS-1:0]    grant,
  output wire                 open,
  output wire [19:0]          lane_out
);

  reg              held;
  reg [INPUTS-1:0] owner;
  reg [INPUTS-1:0] turn_mask;
  wire             credit_ok;

  // Round robin among heads
  wire [INPUTS-1:0] upper_req  = head_req & turn_mask;
  wire [INPUTS-1:0] upper_pick = upper_req & (~upper_req + 1'b1);
  wire [INPUTS-1:0] lower_pick = head_req & (~head_req + 1'b1);
  wire [INPUTS-1:0] head_pick  = (|upper_req) ? upper_pick : lower_pick;

  assign grant = held ? (owner & body_valid & {INPUTS{credit_ok}}) : (head_pick & {INPUTS{credit_ok}});
  assign open  = !held && credit_ok;

  wire send = |grant;

  // Selected beat
  reg [18:0] beat;
  integer i;
  always @* begin
    beat = 19'd0;
    for (i = 0; i < INPUTS; i = i + 1) begin
      beat = beat | (front_beat[i*19 +: 19] & {19{grant[i]}});
    end
  end

  // Hold state
  always @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      owner     <= {INPUTS{1'b0}};
      turn_mask <= {INPUTS{1'b1}};
    end else if (send) begin
      held  <= !(|(grant & front_tail));
      owner <= grant;
      if (!held) begin
        turn_mask <= ~(grant | (grant - 1'b1));
      end
    end
  end

  // Output register
  reg        out_valid;
  reg [18:0] out_beat;
  wire       out_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (send),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    out_beat <= beat;
  end

  assign lane_out = {out_beat[18:16], out_valid, out_beat[15:0]};

  // Credit toward the next buffer
  generate
    if (CREDIT) begin : g_credit
      localparam COUNT_W = $clog2(BUF_DEPTH + 1);
      localparam [COUNT_W-1:0] FULL = BUF_DEPTH[COUNT_W-1:0];
      localparam [COUNT_W-1:0] ONE = 1;

      reg  [COUNT_W-1:0] count;
      reg                count_ok;
      wire [COUNT_W-1:0] count_plus = count + {{(COUNT_W-1){1'b0}}, credit_in};

      // The flag for the next cycle is formed from both outcomes of send,
      // which settles last.
      always @(posedge clk) begin
        if (!rst_n) begin
          count    <= FULL;
          count_ok <= 1'b1;
        end else begin
          count    <= send ? count_plus - ONE : count_plus;
          count_ok <= send ? (count_plus > ONE) : (count_plus != 0);
        end
      end

      assign credit_ok = count_ok;
    end else begin : g_free
      assign credit_ok = 1'b1;
    end
  endgenerate

`ifndef SYNTHESIS
  // The assertions hold from the first reset on. Before it the state is what
  // power-up left, and in a netlist simulation of the top the reset pipeline
  // that drives rst_n may start high, so none is checked until rst_n has been
  // low once.
  reg  reset_seen = 1'b0;
  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
  wire checks_off = (rst_n !== 1'b1) || !reset_seen;

  generate
    if (CREDIT) begin : g_credit_checks
      credit_limit : assert property (@(posedge clk) disable iff (checks_off) g_credit.count <= g_credit.FULL);
      credit_flag : assert property (@(posedge clk) disable iff (checks_off) g_credit.count_ok == (g_credit.count != 0));
    end
  endgenerate

  hold_owner : assert property (@(posedge clk) disable iff (checks_off)
    !held || (owner != 0 && (owner & (owner - 1'b1)) == 0));
  body_only : assert property (@(posedge clk) disable iff (checks_off) !held || (head_req & owner) == 0);
`endif

endmodule
