// Scan shift through every chain of a netlist, tile or top (define TILE)
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 5.0;
  localparam int MARGIN = 32;
  localparam int REPORT_LIMIT = 10;

  // Shift clocks, 5 ns, group g rising at g ns
  logic [3:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  for (genvar g = 0; g < 4; g++) begin : g_clock
    initial begin
      #(PERIOD + g);
      forever begin
        scan_clk[g] = 1'b1;
        #(PERIOD / 2);
        scan_clk[g] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

`ifdef TILE
  plane dut (
    .clk         (scan_clk[0]),
    .rst_n       (1'b1),
    .plane_id    (3'd0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lane_in     (160'd0),
    .lane_credit (),
    .lane_out    ()
  );
`else
  // Shift mode: core_clk and cfg_clk stopped, resets released
  bfe dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .ing_req    (64'd0),
    .ing_valid  (64'd0),
    .ing_data   (1024'd0),
    .gnt_valid  (),
    .gnt_plane  (),
    .gnt_dest   (),
    .gnt_credit (),
    .gnt_ready  (),
    .egr_valid  (),
    .egr_last   (),
    .egr_data   (),
    .egr_credit (8'd0),
    .egr_ready  (),
    .cfg_clk    (1'b0),
    .cfg_rst_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .test_mode  (1'b1),
    .scan_en0   (1'b1),
    .scan_en1   (1'b1),
    .scan_en2   (1'b1),
    .scan_en3   (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Stimulus: a random stream, then alternating bits, so that every chain
  // is filled and flushed at least once
  int longest;
  int random_bits;
  int total;
  logic [CHAINS-1:0] applied [];
  int unsigned rng;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed;

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", rng) || rng == 0) rng = 32'h2545F491;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = (LENGTH[c] > longest) ? LENGTH[c] : longest;
    random_bits = longest + MARGIN;
    total = 2 * random_bits;
    applied = new[total];
    for (int t = 0; t < total; t++)
      for (int c = 0; c < CHAINS; c++)
        applied[t][c] = (t < random_bits) ? next_random() >> 31 : (t + c) % 2;
    $display("scan: %0d chains, longest %0d, %0d shifts", CHAINS, longest, total);

    // Sample 1 ns before the group 0 edge, after every group has shifted,
    // then drive the next bit
    #(PERIOD - 1.0);
    for (int t = 0; t < total + 1; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== (applied[t - LENGTH[c]][c] ^ INVERTING[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b (bit %0d in)", c, t,
                       scan_out[c], applied[t - LENGTH[c]][c] ^ INVERTING[c], t - LENGTH[c]);
          end
        end
      end
      if (t < total) scan_in = applied[t];
      #(PERIOD);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %5d, inverting %0d, %5d bits checked, %5d mismatches",
               c, LENGTH[c], INVERTING[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] < LENGTH[c]) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
