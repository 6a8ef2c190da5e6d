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

  state_nonzero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) state != 0);

endmodule
