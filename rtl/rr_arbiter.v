// Round-robin pick: the first request after position last, wrapping round
module rr_arbiter #(
  parameter N = 8,
  parameter W = $clog2(N)
) (
  input  wire [N-1:0] req,
  input  wire [W-1:0] last,
  output wire [N-1:0] grant,
  output reg  [W-1:0] index
);

  function automatic [N-1:0] first_set(input [N-1:0] bits);
    integer j;
    reg     seen;
    begin
      seen = 1'b0;
      for (j = 0; j < N; j = j + 1) begin
        first_set[j] = bits[j] && !seen;
        seen = seen || bits[j];
      end
    end
  endfunction

  // Requests after last come first
  wire [N-1:0] upper_req;

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : g_upper
      if (i == 0) begin : g_first
        assign upper_req[i] = 1'b0;
      end else begin : g_rest
        localparam [W-1:0] POS = i;
        assign upper_req[i] = req[i] && (POS > last);
      end
    end
  endgenerate

  assign grant = (|upper_req) ? first_set(upper_req) : first_set(req);

  // Winner's position
  integer k;
  always @* begin
    index = {W{1'b0}};
    for (k = 0; k < N; k = k + 1) begin
      if (grant[k]) begin
        index = index | k[W-1:0];
      end
    end
  end

endmodule
