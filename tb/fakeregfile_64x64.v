// Behavioural model of the two-port 64 x 64 register file, with the pins of its LEF
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
