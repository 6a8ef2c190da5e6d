// Event counter of the register file, cleared by a register write.
module cfg_counter #(
  parameter STEP_W = 1
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              clear,
  input  wire [STEP_W-1:0] step,
  output wire [31:0]       count
);

  reg [31:0] count_q;

  // A clear wins over a step in the same cycle
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q <= 32'd0;
    end else begin
      count_q <= count_q + {{(32-STEP_W){1'b0}}, step};
    end
  end

  assign count = count_q;

endmodule
