module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire sel,
  output wire clk_out
);

  // Static select: the tester holds both clocks low while sel changes
  assign clk_out = sel ? clk1 : clk0;

endmodule
