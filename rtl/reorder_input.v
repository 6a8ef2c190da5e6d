// One plane input of the reorder stage. Data beats are gathered into a ring
// of three 64-bit words, which are written in order, each when its bank is
// offered to this input (bank b at phase INDEX + 2b). The header waits here
// for its slot, and the words of a late cell pass with the write suppressed.
module reorder_input #(
  parameter [2:0] INDEX = 3'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [18:0] beat,
  input  wire [2:0]  phase,
  input  wire        commit,
  input  wire        commit_late,
  input  wire [4:0]  commit_slot,
  output reg         hdr_pend,
  output wire [7:0]  pend_next,
  output wire [2:0]  hdr_src,
  output wire [9:0]  hdr_seq,
  output wire [63:0] word,
  output wire        write,
  output wire [5:0]  waddr
);

  wire head_beat = beat[16] & beat[17];
  wire data_beat = beat[16] & ~beat[17];

  // Receive side
  reg  [4:0] rx_beat;
  reg  [2:0] rx_pos;
  reg        rx_cell;
  wire       word_done = data_beat & (rx_beat[1:0] == 2'd3);

  // Write side
  reg  [1:0] pending;
  reg  [2:0] wr_pos;
  reg  [2:0] wr_word;
  reg        wr_cell;

  // Cell state, one entry for the cell being written and one for the cell behind it
  reg  [1:0] known;
  reg  [1:0] drop;
  reg  [4:0] slot0;
  reg  [4:0] slot1;

  // Offer of the next word's bank, decided a cycle ahead
  reg        offered;
  wire [4:0] wr_slot = wr_cell ? slot1 : slot0;
  wire       go = (pending != 2'd0) && known[wr_cell] && offered;
  wire [2:0] word_next = go ? wr_word + 3'd1 : wr_word;
  wire [2:0] phase_next = rst_n ? phase + 3'd1 : 3'd0;
  wire [1:0] offer_pair = INDEX[2:1] + word_next[1:0];

  assign write = go & ~drop[wr_cell];
  assign waddr = {wr_slot, wr_word[2]};

  // Header fields
  wire       hdr_clk;
  reg [12:0] hdr_q;

  clock_gate u_hdr_gate (
    .clk     (clk),
    .en      (head_beat),
    .test_en (test_mode),
    .gclk    (hdr_clk)
  );

  always @(posedge hdr_clk) begin
    hdr_q <= {beat[5:3], beat[15:6]};
  end

  assign hdr_src = hdr_q[12:10];
  assign hdr_seq = hdr_q[9:0];

  // Source of the header waiting in the next cycle, one-hot, for the
  // release logic to register
  wire [7:0] beat_owner = 8'd1 << beat[5:3];
  wire [7:0] held_owner = 8'd1 << hdr_src;

  assign pend_next = head_beat ? beat_owner : (hdr_pend && !commit) ? held_owner : 8'd0;

  // Beat ring: entry 4p+j holds beat j of the word at position p
  wire [191:0] ring;

  genvar p, j;
  generate
    for (p = 0; p < 3; p = p + 1) begin : g_pos
      for (j = 0; j < 4; j = j + 1) begin : g_beat
        wire       entry_clk;
        reg [15:0] entry_q;

        clock_gate u_gate (
          .clk     (clk),
          .en      (data_beat & rx_pos[p] & (rx_beat[1:0] == j)),
          .test_en (test_mode),
          .gclk    (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_q <= beat[15:0];
        end

        assign ring[(4*p+j)*16 +: 16] = entry_q;
      end
    end
  endgenerate

  assign word = (ring[63:0]    & {64{wr_pos[0]}})
              | (ring[127:64]  & {64{wr_pos[1]}})
              | (ring[191:128] & {64{wr_pos[2]}});

  // Control
  always @(posedge clk) begin
    offered <= (phase_next[0] == INDEX[0]) && (phase_next[2:1] == offer_pair);

    if (!rst_n) begin
      rx_beat  <= 5'd0;
      rx_pos   <= 3'b001;
      rx_cell  <= 1'b1;
      pending  <= 2'd0;
      wr_pos   <= 3'b001;
      wr_word  <= 3'd0;
      wr_cell  <= 1'b0;
      known    <= 2'b00;
      drop     <= 2'b00;
      hdr_pend <= 1'b0;
    end else begin
      if (head_beat) begin
        rx_beat           <= 5'd0;
        rx_cell           <= ~rx_cell;
        known[~rx_cell]   <= 1'b0;
        hdr_pend          <= 1'b1;
      end else if (data_beat) begin
        rx_beat <= rx_beat + 5'd1;
      end

      if (word_done) begin
        rx_pos <= {rx_pos[1:0], rx_pos[2]};
      end

      pending <= pending + {1'b0, word_done} - {1'b0, go};

      wr_word <= word_next;
      if (go) begin
        wr_pos  <= {wr_pos[1:0], wr_pos[2]};
        if (wr_word == 3'd7) begin
          wr_cell <= ~wr_cell;
        end
      end

      if (commit) begin
        hdr_pend       <= 1'b0;
        known[rx_cell] <= 1'b1;
        drop[rx_cell]  <= commit_late;
      end
    end
  end

  // Slot of each cell entry
  always @(posedge clk) begin
    if (commit && !rx_cell) begin
      slot0 <= commit_slot;
    end
    if (commit && rx_cell) begin
      slot1 <= commit_slot;
    end
  end

  // A third pending word would let the next beat land on the oldest one
  ring_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending <= 2'd2);
  header_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(head_beat && hdr_pend));
  header_aligned : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_beat |-> rx_beat == 5'd0);
  tail_position : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) data_beat |-> beat[18] == (rx_beat == 5'd31));
  offer_phase : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    offered == (phase == INDEX + {wr_word[1:0], 1'b0}));
  commit_waited : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) commit |-> hdr_pend);
  writer_one_behind : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_beat |-> (pending == 2'd0 || wr_cell == rx_cell));

endmodule
