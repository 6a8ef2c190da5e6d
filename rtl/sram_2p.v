module sram_2p (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        bist_en,
  input  wire        bist_wen,
  input  wire [5:0]  bist_waddr,
  input  wire [63:0] bist_wdata,
  input  wire        bist_ren,
  input  wire [5:0]  bist_raddr
);

  wire        mem_wen   = bist_en ? bist_wen   : wen;
  wire [5:0]  mem_waddr = bist_en ? bist_waddr : waddr;
  wire [63:0] mem_wdata = bist_en ? bist_wdata : wdata;
  wire        mem_ren   = bist_en ? bist_ren   : ren;
  wire [5:0]  mem_raddr = bist_en ? bist_raddr : raddr;
  wire [63:0] mem_rdata;

  fakeregfile_64x64 u_mem (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (mem_rdata)
  );

  // Test bypass: the memory output is unknown in capture
  assign rdata = test_mode ? mem_wdata : mem_rdata;

endmodule
