// Galois LFSR of the sprayer's plane choice, loaded with SEED in reset
module spray_lfsr #(
  parameter [15:0] SEED = 16'h1ACE
) (
  input  wire       clk,
  input  wire       rst_n,
  output wire [2:0] value
);

  reg [15:0] state;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else begin
      state <= {1'b0, state[15:1]} ^ (16'hB400 & {16{state[0]}});
    end
  end

  // The low bits shift down by one a cycle. Grants are at least four cycles
  // apart, so each grant sees three fresh bits.
  assign value = state[2:0];

  seed_nonzero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) state != 16'd0);

endmodule
