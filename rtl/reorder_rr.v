// Eight-way round-robin arbiter; the pointer moves past each grant
module reorder_rr (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] req,
  output wire [7:0] grant
);

  // Requests above the last grant come first
  reg  [7:0] above;
  wire [7:0] upper = req & above;
  wire [7:0] pool = (upper != 8'd0) ? upper : req;

  assign grant = pool & (~pool + 8'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      above <= 8'hFF;
    end else if (req != 8'd0) begin
      above <= ~(grant | (grant - 8'd1));
    end
  end

  grant_onehot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  grant_granted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & ~req) == 8'd0);
  grant_some : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (req != 8'd0) == (grant != 8'd0));

endmodule
