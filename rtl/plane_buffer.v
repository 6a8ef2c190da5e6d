`include "bfe_defs.vh"

// Cut-through input buffer of a plane element.
// Beats are written into a ring of clock-gated entries and read through a
// one-hot read pointer, so a beat written at one edge is at the front in the
// next cycle. Every beat that leaves sends one credit pulse upstream. We keep
// the head, tail and dest bits of the front beat in flops as well, so that
// arbitration does not wait for the read multiplexer.
module plane_buffer #(
  parameter BUF_DEPTH = `BFE_BUF_DEPTH
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [19:0] lane_in,
  input  wire        pop,
  output reg         front_valid,
  output reg  [18:0] front_beat,
  output wire        front_head,
  output wire        front_tail,
  output wire [2:0]  front_dest,
  output reg         credit
);

  localparam COUNT_W = $clog2(BUF_DEPTH + 1);
  localparam [COUNT_W-1:0] FULL = BUF_DEPTH[COUNT_W-1:0];
  localparam [COUNT_W-1:0] ONE = 1;

  // Stored beat
  wire        push = lane_in[16];
  wire [18:0] write_beat = {lane_in[19:17], lane_in[15:0]};

  reg  [BUF_DEPTH-1:0]    write_ptr;
  reg  [BUF_DEPTH-1:0]    read_ptr;
  reg  [COUNT_W-1:0]      count;
  wire [BUF_DEPTH-1:0]    write_sel = write_ptr & {BUF_DEPTH{push}};
  wire [BUF_DEPTH*19-1:0] entries;

  // Entries
  genvar k;
  generate
    for (k = 0; k < BUF_DEPTH; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [18:0] entry_q;

      clock_gate u_gate (
        .clk     (clk),
        .en      (write_sel[k]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= write_beat;
      end

      assign entries[k*19 +: 19] = entry_q;
    end
  endgenerate

  // Front beat
  integer i;
  always @* begin
    front_beat = 19'd0;
    for (i = 0; i < BUF_DEPTH; i = i + 1) begin
      front_beat = front_beat | (entries[i*19 +: 19] & {19{read_ptr[i]}});
    end
  end

  // Control bits of the front beat
  // The entry after the read pointer is already written whenever more than
  // one beat is stored, so the next front is known before pop settles.
  wire [BUF_DEPTH-1:0] read_next = {read_ptr[BUF_DEPTH-2:0], read_ptr[BUF_DEPTH-1]};
  wire [4:0]           write_ctrl = {lane_in[18:17], lane_in[2:0]};
  reg  [4:0]           next_ctrl;
  reg  [4:0]           front_ctrl;
  wire                 more_than_one = count > ONE;
  integer j;

  always @* begin
    next_ctrl = 5'd0;
    for (j = 0; j < BUF_DEPTH; j = j + 1) begin
      next_ctrl = next_ctrl | ({entries[j*19+16 +: 2], entries[j*19 +: 3]} & {5{read_next[j]}});
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      front_ctrl <= more_than_one ? next_ctrl : write_ctrl;
    end else if (!front_valid) begin
      front_ctrl <= write_ctrl;
    end
  end

  assign front_tail = front_ctrl[4];
  assign front_head = front_ctrl[3];
  assign front_dest = front_ctrl[2:0];

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= {{(BUF_DEPTH-1){1'b0}}, 1'b1};
      read_ptr    <= {{(BUF_DEPTH-1){1'b0}}, 1'b1};
      count       <= {COUNT_W{1'b0}};
      front_valid <= 1'b0;
      credit      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[BUF_DEPTH-2:0], write_ptr[BUF_DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      if (push && !pop) begin
        count <= count + ONE;
      end
      if (pop && !push) begin
        count <= count - ONE;
      end
      front_valid <= push | (pop ? more_than_one : front_valid);
      credit      <= pop;
    end
  end

`ifndef SYNTHESIS
  // The assertions hold from the first reset on. Before it the state is what
  // power-up left, and in a netlist simulation of the top the reset pipeline
  // that drives rst_n may start high, so none is checked until rst_n has been
  // low once.
  reg  reset_seen = 1'b0;
  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
  wire checks_off = (rst_n !== 1'b1) || !reset_seen;

  // Credit discipline upstream
  overflow : assert property (@(posedge clk) disable iff (checks_off) !(push && count == FULL));
  pop_valid : assert property (@(posedge clk) disable iff (checks_off) !(pop && !front_valid));
  front_count : assert property (@(posedge clk) disable iff (checks_off) front_valid == (count != 0));
  front_copy : assert property (@(posedge clk) disable iff (checks_off)
    !front_valid || front_ctrl == {front_beat[17:16], front_beat[2:0]});
`endif

endmodule
