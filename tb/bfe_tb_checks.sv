// Port rules of the core, checked on every cycle after the first reset
`ifndef BFE_TB_CHECKS_SV
`define BFE_TB_CHECKS_SV

module bfe_tb_checks
  import bfe_model_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         armed,
  input logic [7:0]   gnt_valid,
  input logic [63:0]  gnt_credit,
  input logic         gnt_ready,
  input logic [7:0]   egr_valid,
  input logic [7:0]   egr_last,
  input logic         egr_ready,
  input logic         cfg_req,
  input logic         cfg_ack,
  input logic [31:0]  cfg_rdata,
  input logic [15:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  longint now               = 0;
  longint last_grant[PORTS] = '{default: -100};
  int     word_count[PORTS] = '{default: 0};
  int     fresh             = 6;
  int     credit_start[LANES] = '{default: -1};
  logic   gnt_ready_q       = 0;
  int     low_edges         = 0;
  int     high_edges        = 0;
  bit     fall_reported     = 0;
  bit     rise_reported     = 0;

  // Core side
  always @(posedge core_clk) begin
    now++;
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
      rise_reported = 0;
    end else begin
      if (low_edges > 0) fall_reported = 0;
      low_edges = 0;
      high_edges++;
    end

    if (armed) begin
      if (!gnt_ready && (gnt_valid != 0 || gnt_credit != 0))
        fail($sformatf("grant 0x%02h or lane credit 0x%016h while gnt_ready is low", gnt_valid, gnt_credit));
      if (!egr_ready && egr_valid != 0)
        fail($sformatf("egress word 0x%02h while egr_ready is low", egr_valid));

      // Reset reaches the ready flags within eight cycles, and they stay low until
      // the logic behind them has left reset, five cycles after the port rises
      if (low_edges >= 9 && (gnt_ready || egr_ready) && !fall_reported) begin
        fall_reported = 1;
        fail($sformatf("gnt_ready %b egr_ready %b eight cycles after core_rst_n fell", gnt_ready, egr_ready));
      end
      if (high_edges >= 1 && high_edges <= 5 && (gnt_ready || egr_ready))
        fail($sformatf("gnt_ready %b egr_ready %b %0d cycles after core_rst_n rose", gnt_ready, egr_ready,
                       high_edges - 1));
      if (high_edges > 32 && (!gnt_ready || !egr_ready) && !rise_reported) begin
        rise_reported = 1;
        fail("gnt_ready or egr_ready still low 32 cycles after the core reset ended");
      end
      if (gnt_ready_q && !gnt_ready && low_edges == 0)
        fail("gnt_ready fell without a core reset");

      // Lane credits afresh: four on every lane, one a cycle, the first within two cycles
      if (gnt_ready && !gnt_ready_q) begin
        fresh = 0;
        foreach (credit_start[l]) credit_start[l] = -1;
      end
      if (gnt_ready && fresh < 6) begin
        for (int l = 0; l < LANES; l++) begin
          if (credit_start[l] < 0 && gnt_credit[l]) credit_start[l] = fresh;
          if (credit_start[l] < 0 && fresh == 3)
            fail($sformatf("lane %0d: no credit within two cycles of gnt_ready rising", l));
          if (credit_start[l] >= 0 && fresh < credit_start[l] + 4 && !gnt_credit[l])
            fail($sformatf("lane %0d: initial credits broken off in cycle %0d after gnt_ready rose", l, fresh));
        end
        fresh++;
      end

      // At least three idle cycles between grants of one port
      for (int p = 0; p < PORTS; p++)
        if (gnt_valid[p]) begin
          if (now - last_grant[p] <= 3)
            fail($sformatf("port %0d granted %0d cycles after its previous grant", p, now - last_grant[p]));
          last_grant[p] = now;
        end

      // egr_last on every eighth word
      for (int d = 0; d < PORTS; d++) begin
        if (!egr_ready) word_count[d] = 0;
        else if (egr_valid[d]) begin
          if (egr_last[d] != (word_count[d] == WORDS - 1))
            fail($sformatf("egress %0d: egr_last %b on word %0d of a cell", d, egr_last[d], word_count[d]));
          word_count[d] = egr_last[d] ? 0 : (word_count[d] + 1) % WORDS;
        end
      end
    end
    gnt_ready_q <= gnt_ready;
  end

  // Register port side
  logic        cfg_ack_q   = 0;
  logic        cfg_req_q   = 0;
  logic [31:0] cfg_rdata_q = 0;
  int          cfg_low_edges = 0;
  int          low_before    = 0;

  always @(posedge cfg_clk) begin
    low_before = cfg_low_edges;
    if (!cfg_rst_n) cfg_low_edges++;
    else cfg_low_edges = 0;
    if (armed) begin
      if (cfg_ack && !cfg_ack_q && !cfg_req_q && cfg_low_edges == 0)
        fail("cfg_ack rose without a request");
      if (cfg_ack && (cfg_low_edges >= 5 || (cfg_rst_n && low_before >= 4)))
        fail("cfg_ack still high four cycles into a cfg reset");
      if (cfg_ack && cfg_ack_q && cfg_rdata != cfg_rdata_q)
        fail($sformatf("cfg_rdata moved from 0x%08h to 0x%08h while cfg_ack was high", cfg_rdata_q, cfg_rdata));
    end
    cfg_ack_q   <= cfg_ack;
    cfg_req_q   <= cfg_req;
    cfg_rdata_q <= cfg_rdata;
  end

endmodule

`endif
