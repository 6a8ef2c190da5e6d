// Behavioural model of the kit's inverter, for simulation of the RTL
module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
