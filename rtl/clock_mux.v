module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire sel,
  output wire clk_out
);

  // Kit cells, so that case analysis on sel blocks the unselected clock.
  // A synthesized glitch-free mux keeps a consensus term that passes both.
  // The select is static: the tester holds both clocks low while it changes.
  wire sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
