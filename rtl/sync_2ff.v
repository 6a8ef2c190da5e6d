module sync_2ff (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg sync_q1;
  reg sync_q2;

  always @(posedge clk) begin
    sync_q1 <= d;
    sync_q2 <= sync_q1;
  end

  assign q = sync_q2;

endmodule
