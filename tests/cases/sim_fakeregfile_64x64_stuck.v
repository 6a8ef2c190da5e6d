// Register file model with one stored bit stuck at 0 in the instance whose
// path contains STUCK_INSTANCE (SRAM 1 of egress port 2, so BIST_FAIL bit 9)
module fakeregfile_64x64 #(
  parameter string STUCK_INSTANCE = "g_port[2].u_reorder.u_bank1.u_mem",
  parameter int    STUCK_BIT      = 37
) (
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
  reg [63:0] keep = {64{1'b1}};

  // The path is searched as text, because simulators print escaped names
  // with or without the backslash and the trailing space
  initial begin
    string path;
    path = $sformatf("%m");
    for (int start = 0; start + STUCK_INSTANCE.len() <= path.len(); start++) begin
      if (path.substr(start, start + STUCK_INSTANCE.len() - 1) == STUCK_INSTANCE) begin
        keep[STUCK_BIT] = 1'b0;
        $display("fakeregfile_64x64: bit %0d stuck at 0 in %s", STUCK_BIT, path);
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & keep;
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
