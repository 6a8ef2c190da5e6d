// Top-level testbench of the switching core
`include "model/bfe_model.sv"
`include "tb/bfe_tb_checks.sv"

`ifndef BFE_TB_SV
`define BFE_TB_SV

package bfe_tb_pkg;
  import bfe_model_pkg::*;
  `include "tb/bfe_tb_ingress.svh"
  `include "tb/bfe_tb_egress.svh"
endpackage

module bfe_tb;
  import bfe_model_pkg::*;
  import bfe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, with cfg_clk started at an odd offset so that the two never line up
  real    period_ns  = 0.6779;
  logic   core_clk   = 0;
  logic   cfg_clk    = 0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6779;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.217;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Core ports
  logic           core_rst_n = 0;
  logic           cfg_rst_n  = 0;
  logic [63:0]    ing_req    = 0;
  logic [63:0]    ing_valid  = 0;
  logic [1023:0]  ing_data   = 0;
  wire  [7:0]     gnt_valid;
  wire  [23:0]    gnt_plane;
  wire  [23:0]    gnt_dest;
  wire  [63:0]    gnt_credit;
  wire            gnt_ready;
  wire  [7:0]     egr_valid;
  wire  [7:0]     egr_last;
  wire  [511:0]   egr_data;
  logic [7:0]     egr_credit = 0;
  wire            egr_ready;
  logic           cfg_req    = 0;
  logic           cfg_we     = 0;
  logic [7:0]     cfg_addr   = 0;
  logic [31:0]    cfg_wdata  = 0;
  wire            cfg_ack;
  wire  [31:0]    cfg_rdata;
  wire  [15:0]    scan_out;

  bfe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_req    (ing_req),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .gnt_valid  (gnt_valid),
    .gnt_plane  (gnt_plane),
    .gnt_dest   (gnt_dest),
    .gnt_credit (gnt_credit),
    .gnt_ready  (gnt_ready),
    .egr_valid  (egr_valid),
    .egr_last   (egr_last),
    .egr_data   (egr_data),
    .egr_credit (egr_credit),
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
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // Nothing is judged until the first reset has acted
  logic armed = 0;

  bfe_tb_checks u_checks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .armed      (armed),
    .gnt_valid  (gnt_valid),
    .gnt_credit (gnt_credit),
    .gnt_ready  (gnt_ready),
    .egr_valid  (egr_valid),
    .egr_last   (egr_last),
    .egr_ready  (egr_ready),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_out   (scan_out)
  );

  // Model and the blocks around the core
  string            test_name = "";
  longint unsigned  seed      = 0;
  bfe_model         model     = null;
  ingress_block     ingress   = null;
  egress_block      egress    = null;
  rng               random    = null;
  bit               in_reset  = 0;

  // Outputs are sampled at the rising edge and inputs change at the falling one,
  // so that no simulator can let the core see them in the cycle they were made
  bit [63:0]   next_req    = 0;
  bit [63:0]   next_valid  = 0;
  bit [1023:0] next_data   = 0;
  bit [7:0]    next_credit = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    bfe_model_pkg::cycle = core_cycle;
    if (armed) begin
      if (!gnt_ready && !egr_ready && !in_reset) begin
        model.core_reset();
        in_reset = 1;
      end
      if (gnt_ready && egr_ready) in_reset = 0;

      egress.step(egr_ready, egr_valid, egr_last, egr_data, next_credit);
      ingress.step(gnt_ready, gnt_valid, gnt_plane, gnt_dest, gnt_credit, next_req, next_valid, next_data);
      if (core_cycle % 64 == 0) model.age_check();
    end
  end

  always @(negedge core_clk) begin
    ing_req    = next_req;
    ing_valid  = next_valid;
    ing_data   = next_data;
    egr_credit = next_credit;
  end

  `include "tb/bfe_tb_cfg.svh"
  `include "tb/bfe_tb_tests.svh"

endmodule

`endif
