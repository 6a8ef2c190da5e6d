module reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  output wire rst_n
);

  // Both edges are synchronous: the scan flops of the kit have no reset pin
  reg sync_q1;
  reg sync_q2;

  always @(posedge clk) begin
    sync_q1 <= rst_n_async;
    sync_q2 <= sync_q1;
  end

  assign rst_n = sync_q2;

endmodule
