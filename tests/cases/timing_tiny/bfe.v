// Top of the timing self-test: eight tiles in a chain behind one register of its own
module bfe (scan_clk0, scan_clk1, scan_clk2, scan_clk3, scan_en0, scan_en1, scan_en2, scan_en3, din, dout);
  input scan_clk0;
  input scan_clk1;
  input scan_clk2;
  input scan_clk3;
  input scan_en0;
  input scan_en1;
  input scan_en2;
  input scan_en3;
  input din;
  output dout;

  wire [8:0] chain;

  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(scan_clk0), .D(din), .QN(chain[0]));
  plane u_plane0 (.clk(scan_clk0), .d(chain[0]), .q(chain[1]));
  plane u_plane1 (.clk(scan_clk0), .d(chain[1]), .q(chain[2]));
  plane u_plane2 (.clk(scan_clk1), .d(chain[2]), .q(chain[3]));
  plane u_plane3 (.clk(scan_clk1), .d(chain[3]), .q(chain[4]));
  plane u_plane4 (.clk(scan_clk2), .d(chain[4]), .q(chain[5]));
  plane u_plane5 (.clk(scan_clk2), .d(chain[5]), .q(chain[6]));
  plane u_plane6 (.clk(scan_clk3), .d(chain[6]), .q(chain[7]));
  plane u_plane7 (.clk(scan_clk3), .d(chain[7]), .q(chain[8]));
  BUFx2_ASAP7_75t_R u_out (.A(chain[8]), .Y(dout));
endmodule
