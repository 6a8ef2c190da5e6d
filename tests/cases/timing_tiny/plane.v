// Tile of the timing self-test: one flop whose clock takes a detour through eight buffers
module plane (clk, d, q);
  input clk;
  input d;
  output q;

  wire [7:0] detour;
  wire q_n;

  BUFx2_ASAP7_75t_R u_detour0 (.A(clk), .Y(detour[0]));
  BUFx2_ASAP7_75t_R u_detour1 (.A(detour[0]), .Y(detour[1]));
  BUFx2_ASAP7_75t_R u_detour2 (.A(detour[1]), .Y(detour[2]));
  BUFx2_ASAP7_75t_R u_detour3 (.A(detour[2]), .Y(detour[3]));
  BUFx2_ASAP7_75t_R u_detour4 (.A(detour[3]), .Y(detour[4]));
  BUFx2_ASAP7_75t_R u_detour5 (.A(detour[4]), .Y(detour[5]));
  BUFx2_ASAP7_75t_R u_detour6 (.A(detour[5]), .Y(detour[6]));
  BUFx2_ASAP7_75t_R u_detour7 (.A(detour[6]), .Y(detour[7]));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(detour[7]), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
