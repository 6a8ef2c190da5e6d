// Two-port SRAM wrapper with BIST access, a write register stage and test bypass
module sram_2p (
  input  wire        clk,
  input  wire        rst_n,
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

  // Write register stage. The memory's write pins are driven straight from
  // these flops, to be placed beside the pins. A write is stored at the
  // second edge after it is presented here.
  reg        write_q;
  reg [5:0]  write_addr_q;
  reg [63:0] write_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= bist_en ? bist_wen : wen;
    end
    write_addr_q <= bist_en ? bist_waddr : waddr;
    write_data_q <= bist_en ? bist_wdata : wdata;
  end

  // Read select
  wire        mem_ren   = bist_en ? bist_ren   : ren;
  wire [5:0]  mem_raddr = bist_en ? bist_raddr : raddr;
  wire [63:0] mem_rdata;

  fakeregfile_64x64 u_mem (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (write_addr_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (mem_rdata)
  );

  // Test bypass: the memory output is unknown in capture
  assign rdata = test_mode ? write_data_q : mem_rdata;

  // The model returns the old word when one address is read and written in
  // one cycle, and the SRAM's answer is not specified, so it never happens
  read_beside_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_q && mem_ren && write_addr_q == mem_raddr));

endmodule
