`include "bfe_defs.vh"

// One lane of a spray_port, toward one plane.
// A grant makes the lane busy until the 32 data beats of the cell have left
// its FIFO. The header beat goes out once data beat 0 has arrived, then the
// data beats follow, one a cycle at most and each against a plane credit. A
// dropped cell is drained from the FIFO at full rate and never sent.
module spray_lane #(
  parameter [2:0] PORT       = 3'd0,
  parameter       BUF_DEPTH  = `BFE_BUF_DEPTH,
  parameter       LANE_DEPTH = `BFE_LANE_DEPTH
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [15:0] in_data,
  input  wire        credit_in,
  input  wire        grant,
  input  wire [2:0]  grant_dest,
  input  wire [9:0]  grant_seq,
  input  wire        grant_parity,
  input  wire        grant_drop,
  input  wire        grant_flip,
  input  wire        init_credit,
  output wire        idle,
  output wire        buffer_empty,
  output reg  [19:0] lane_out,
  output reg         credit_out
);

  localparam COUNT_W = $clog2(BUF_DEPTH + 1);
  localparam [COUNT_W-1:0] FULL = BUF_DEPTH;

  reg               busy;
  reg               header_sent;
  reg  [4:0]        beat;
  reg  [2:0]        dest;
  reg  [9:0]        seq;
  reg               header_parity;
  reg               drop;
  reg               flip;
  reg [COUNT_W-1:0] plane_credits;

  wire        front_valid;
  wire [16:0] front_data;
  wire        pop;

  // Data parity is formed on arrival and kept beside the beat, so the
  // output register sees it through the same select as the data.
  spray_lane_fifo #(
    .DEPTH (LANE_DEPTH),
    .WIDTH (17)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (in_valid),
    .push_data   ({^in_data, in_data}),
    .pop         (pop),
    .front_valid (front_valid),
    .front_data  (front_data)
  );

  // Cell fields
  // They follow the grant bus while the lane is idle, so the grant itself
  // only has to set busy.
  always @(posedge clk) begin
    if (!busy) begin
      dest          <= grant_dest;
      seq           <= grant_seq;
      header_parity <= grant_parity;
      drop          <= grant_drop;
      flip          <= grant_flip;
    end
  end

  // Beat selection
  wire credit_ok   = (plane_credits != {COUNT_W{1'b0}});
  wire last_beat   = (beat == 5'd31);
  wire send_header = busy && !drop && !header_sent && front_valid && credit_ok;
  wire send_data   = busy && !drop && header_sent && front_valid && credit_ok;
  wire discard     = busy && drop && front_valid;
  wire send        = send_header || send_data;

  assign pop  = send_data || discard;
  assign idle = !busy;

  wire [15:0] header    = {seq, PORT, dest};
  wire [16:0] beat_data = header_sent ? front_data : {header_parity, header};
  wire        bad       = flip && header_sent && (beat == 5'd0);
  wire        parity    = beat_data[16] ^ bad;

  // Plane credits
  wire [COUNT_W-1:0] credits_next = plane_credits - {{(COUNT_W-1){1'b0}}, send}
                                                  + {{(COUNT_W-1){1'b0}}, credit_in};

  // The buffer counts as empty already in the cycle that its last credit
  // arrives, which saves the lane a cycle on every cell. Both compares are
  // registered, so the credit pulse passes a single gate.
  reg drained;
  reg one_left;

  assign buffer_empty = drained || (one_left && credit_in);

  // Lane state and output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      header_sent   <= 1'b0;
      beat          <= 5'd0;
      plane_credits <= FULL;
      drained       <= 1'b1;
      one_left      <= 1'b0;
      lane_out      <= 20'd0;
      credit_out    <= 1'b0;
    end else begin
      if (grant) begin
        busy <= 1'b1;
      end else if (pop && last_beat) begin
        busy <= 1'b0;
      end

      if (send_header) begin
        header_sent <= 1'b1;
      end else if (pop && last_beat) begin
        header_sent <= 1'b0;
      end

      if (pop) begin
        beat <= beat + 5'd1;
      end

      plane_credits <= credits_next;
      drained       <= (credits_next == FULL);
      one_left      <= (credits_next == FULL - 1);

      lane_out   <= send ? {parity, header_sent && last_beat, !header_sent, 1'b1, beat_data[15:0]} : 20'd0;
      credit_out <= pop || init_credit;
    end
  end

  grant_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !grant || !busy);
  beat_without_cell : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !in_valid || busy);
  credit_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) plane_credits <= FULL);
  credit_return : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_in && !send && plane_credits == FULL));
  header_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !busy || header_parity == ^header);
  empty_early : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !busy |-> buffer_empty == (credits_next == FULL));
  credit_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && init_credit));

endmodule
