// Functional runs on the top netlist: reset from an all-X start (+test=xprop)
// and the memory test of every egress port (+test=bist)
`timescale 1ns/1ps

module netlist_tb;

  localparam real CORE_PERIOD = 0.6779;
  localparam real CFG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READY_FALL_CYCLES = 8;
  localparam int READY_RISE_CYCLES = 8;
  localparam int ACK_LIMIT = 40;
  localparam int BIST_POLL_LIMIT = 60;
  localparam int REPORT_LIMIT = 20;

  localparam bit [7:0] A_ID = 8'h00;
  localparam bit [7:0] A_BIST_START = 8'h04;
  localparam bit [7:0] A_BIST_STATE = 8'h05;
  localparam bit [7:0] A_BIST_FAIL = 8'h06;
  localparam bit [31:0] ID_VALUE = 32'h0BFE0100;

  // Clocks, cfg_clk at an odd offset so that the edges never line up
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Ports. Data inputs stay X, so that none of them can reach a control output.
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [7:0]    cfg_addr = 8'd0;
  logic [31:0]   cfg_wdata = 32'd0;
  wire  [7:0]    gnt_valid;
  wire  [23:0]   gnt_plane;
  wire  [23:0]   gnt_dest;
  wire  [63:0]   gnt_credit;
  wire           gnt_ready;
  wire  [7:0]    egr_valid;
  wire  [7:0]    egr_last;
  wire  [511:0]  egr_data;
  wire           egr_ready;
  wire           cfg_ack;
  wire  [31:0]   cfg_rdata;
  wire  [15:0]   scan_out;

  bfe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_req    (64'd0),
    .ing_valid  (64'd0),
    .ing_data   ({1024{1'bx}}),
    .gnt_valid  (gnt_valid),
    .gnt_plane  (gnt_plane),
    .gnt_dest   (gnt_dest),
    .gnt_credit (gnt_credit),
    .gnt_ready  (gnt_ready),
    .egr_valid  (egr_valid),
    .egr_last   (egr_last),
    .egr_data   (egr_data),
    .egr_credit (8'd0),
    .egr_ready  (egr_ready),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .test_mode  (1'b0),
    .scan_en0   (1'b0),
    .scan_en1   (1'b0),
    .scan_en2   (1'b0),
    .scan_en3   (1'b0),
    .scan_in    ({16{1'bx}}),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int reports = 0;

  task automatic fail(input string message);
    errors++;
    if (reports++ < REPORT_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Core outputs, checked at the falling edge from the cycle by which a
  // core reset has reached them. scan_out is a data flop outside shift and
  // is not checked.
  int core_cycles = 0;
  bit core_checked = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (!core_rst_n && core_cycles >= READY_FALL_CYCLES) core_checked = 1'b1;
  end

  int core_checks = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_checks++;
      if ($isunknown(gnt_valid)) fail($sformatf("gnt_valid is %b", gnt_valid));
      if ($isunknown(gnt_credit)) fail($sformatf("gnt_credit is %h", gnt_credit));
      if ($isunknown(gnt_ready)) fail($sformatf("gnt_ready is %b", gnt_ready));
      if ($isunknown(egr_valid)) fail($sformatf("egr_valid is %b", egr_valid));
      if ($isunknown(egr_last)) fail($sformatf("egr_last is %b", egr_last));
      if ($isunknown(egr_ready)) fail($sformatf("egr_ready is %b", egr_ready));
      if (gnt_ready !== 1'b1 && gnt_valid !== 8'd0)
        fail($sformatf("gnt_valid %b while gnt_ready is low", gnt_valid));
      if (egr_ready !== 1'b1 && (egr_valid !== 8'd0 || egr_last !== 8'd0))
        fail($sformatf("egr_valid %b, egr_last %b while egr_ready is low", egr_valid, egr_last));
    end
  end

  // cfg_ack, from the end of the shortest cfg reset
  int cfg_cycles = 0;
  bit cfg_checked = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_cycles++;
    if (!cfg_rst_n && cfg_cycles >= CFG_RESET_CYCLES) cfg_checked = 1'b1;
  end

  int cfg_checks = 0;

  always @(negedge cfg_clk) begin
    cfg_checks += cfg_checked;
    if (cfg_checked && $isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h with cfg_ack", cfg_rdata));
  end

  // Both resets from time 0 for their shortest lengths, with both clocks
  // running, each released at a falling edge
  task automatic reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    for (int cycle = 0; gnt_ready !== 1'b1 || egr_ready !== 1'b1; cycle++) begin
      if (cycle == READY_RISE_CYCLES) begin
        fail($sformatf("gnt_ready %b, egr_ready %b %0d cycles after core_rst_n rose",
                       gnt_ready, egr_ready, READY_RISE_CYCLES));
        return;
      end
      @(negedge core_clk);
    end
    $display("gnt_ready and egr_ready high at %0.3f ns", $realtime);
  endtask

  // Four-phase access, driven and sampled at the falling edge of cfg_clk
  task automatic cfg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;

    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("access to 0x%02h not acknowledged after %0d cfg cycles", addr, ACK_LIMIT));
        rdata = 'x;
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("cfg_ack of the access to 0x%02h still high", addr));
        return;
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(input bit [7:0] addr, input bit [31:0] data);
    logic [31:0] rdata;
    cfg_access(1'b1, addr, data, rdata);
  endtask

  task automatic cfg_read(input bit [7:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  // The ready outputs come from flops without a reset of their own, so an
  // X on them in the first cycle shows that the run did start from X
  task automatic test_xprop();
    logic [31:0] data;
    fork
      begin
        @(negedge core_clk);
        if (gnt_ready !== 1'bx || egr_ready !== 1'bx)
          fail($sformatf("gnt_ready %b, egr_ready %b in the first cycle: the run did not start from X",
                         gnt_ready, egr_ready));
      end
    join_none
    reset();
    cfg_read(A_ID, data);
    $display("ID %h at %0.3f ns", data, $realtime);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    repeat (20) @(negedge core_clk);
  endtask

  // Every port at once. +expect_fail gives the BIST_FAIL that the memories
  // should produce, 0 for good ones.
  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] expected;
    int polls;

    if (!$value$plusargs("expect_fail=%h", expected)) expected = 32'd0;
    reset();
    cfg_write(A_BIST_START, 32'h000000FF);
    polls = 0;
    do begin
      cfg_read(A_BIST_STATE, data);
      if (++polls > BIST_POLL_LIMIT) begin
        fail($sformatf("BIST_STATE %h after %0d reads", data, BIST_POLL_LIMIT));
        return;
      end
    end while (data[23:16] !== 8'hFF);
    $display("BIST done on every port after %0d reads, at %0.3f ns", polls, $realtime);
    if (data !== 32'h00FF0000) fail($sformatf("BIST_STATE %h when done", data));
    cfg_read(A_BIST_FAIL, data);
    $display("BIST_FAIL %h, expected %h", data, expected);
    if (data !== expected) fail($sformatf("BIST_FAIL %h, expected %h", data, expected));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "xprop": test_xprop();
      "bist": test_bist();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    $display("outputs checked at %0d core and %0d cfg cycles", core_checks, cfg_checks);
    if (errors != 0) begin
      $error("%s FAIL: %0d errors", test.toupper(), errors);
    end else begin
      $display("%s PASS", test.toupper());
    end
    $finish;
  end

endmodule
