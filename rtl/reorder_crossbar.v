// Write crossbar from the eight inputs to the four banks.
// In the cycle at phase t bank b belongs to input (t - 2b) mod 8, so only the
// four inputs of the phase's parity write. A pair mux picks the input of that
// parity, then a two-stage rotation by t/2 places the pairs on the banks.
module reorder_crossbar (
  input  wire [2:0]   phase,
  input  wire [511:0] words,
  input  wire [7:0]   writes,
  input  wire [47:0]  waddrs,
  output wire [3:0]   bank_wen,
  output wire [23:0]  bank_waddr,
  output wire [255:0] bank_wdata
);

  localparam W = 71;

  // Write request of each input: enable, address, data
  wire [W-1:0] request [0:7];
  wire [W-1:0] pair [0:3];
  wire [W-1:0] turned [0:3];
  wire [W-1:0] stage [0:3];
  wire [W-1:0] bank [0:3];

  genvar i, m;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_request
      assign request[i] = {writes[i], waddrs[6*i +: 6], words[64*i +: 64]};
    end

    for (m = 0; m < 4; m = m + 1) begin : g_bank
      // Pair m holds inputs 2m and 2m+1
      assign pair[m] = phase[0] ? request[2*m+1] : request[2*m];

      // Bank b takes pair (t/2 - b) mod 4, a rotation of the pairs in reverse order
      assign turned[m] = pair[(4 - m) % 4];
      assign stage[m]  = phase[1] ? turned[(m + 3) % 4] : turned[m];
      assign bank[m]   = phase[2] ? stage[(m + 2) % 4]  : stage[m];

      assign bank_wen[m]             = bank[m][70];
      assign bank_waddr[6*m +: 6]    = bank[m][69:64];
      assign bank_wdata[64*m +: 64]  = bank[m][63:0];
    end
  endgenerate

endmodule
