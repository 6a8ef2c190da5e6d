// Galois LFSR, loaded with a nonzero seed in reset
module lfsr #(
  parameter             WIDTH = 16,
  parameter [WIDTH-1:0] TAPS  = 16'hB400
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] seed,
  output reg  [WIDTH-1:0] state
);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= seed;
    end else begin
      state <= {1'b0, state[WIDTH-1:1]} ^ (TAPS & {WIDTH{state[0]}});
    end
  end

`ifndef SYNTHESIS
  // The assertions hold from the first reset on. Before it the state is what
  // power-up left, and in a netlist simulation of the top the reset pipeline
  // that drives rst_n may start high, so none is checked until rst_n has been
  // low once.
  reg  reset_seen = 1'b0;
  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
  wire checks_off = (rst_n !== 1'b1) || !reset_seen;

  state_nonzero : assert property (@(posedge clk) disable iff (checks_off) state != 0);
`endif

endmodule
