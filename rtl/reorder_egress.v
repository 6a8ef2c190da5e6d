// Egress stream of the port.
// The chosen cell waits in the next register while the current one is read,
// one word a cycle against the egress credits. A read is issued in one cycle,
// the bank answers in the next, and the word is registered at the port in
// the cycle after. The slot is freed when its last word is read.
module reorder_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pick,
  input  wire [4:0]   pick_slot,
  output wire         room,
  input  wire         egr_credit,
  output wire [3:0]   ren,
  output wire [5:0]   raddr,
  input  wire [255:0] rdata,
  output wire         retire,
  output wire [4:0]   retire_slot,
  output reg          egr_valid,
  output reg          egr_last,
  output reg  [63:0]  egr_data,
  output reg          sent
);

  reg       credit_q;
  reg [5:0] credits;

  reg       cur_valid;
  reg [4:0] cur_slot;
  reg [2:0] cur_word;
  reg       next_valid;
  reg [4:0] next_slot;

  reg       read_valid;
  reg       read_last;
  reg [1:0] read_bank;

  // Read issue
  wire issue = cur_valid && credits != 6'd0;
  wire last  = issue && cur_word == 3'd7;
  wire move  = next_valid && (!cur_valid || last);

  // The next cell is chosen in the cycle after the last one moved up, well
  // before the current cell ends
  assign room        = !next_valid;
  assign ren         = {3'd0, issue} << cur_word[1:0];
  assign raddr       = {cur_slot, cur_word[2]};
  assign retire      = last;
  assign retire_slot = cur_slot;

  // Answering bank
  wire [63:0] word = rdata[64*read_bank +: 64];

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q   <= 1'b0;
      credits    <= 6'd0;
      cur_valid  <= 1'b0;
      cur_word   <= 3'd0;
      next_valid <= 1'b0;
      read_valid <= 1'b0;
      read_last  <= 1'b0;
      egr_valid  <= 1'b0;
      egr_last   <= 1'b0;
      egr_data   <= 64'd0;
      sent       <= 1'b0;
    end else begin
      credit_q <= egr_credit;
      credits  <= credits + {5'd0, credit_q} - {5'd0, issue};

      if (move) begin
        cur_valid <= 1'b1;
        cur_word  <= 3'd0;
      end else if (last) begin
        cur_valid <= 1'b0;
        cur_word  <= 3'd0;
      end else if (issue) begin
        cur_word <= cur_word + 3'd1;
      end

      if (pick) begin
        next_valid <= 1'b1;
      end else if (move) begin
        next_valid <= 1'b0;
      end

      read_valid <= issue;
      read_last  <= last;

      egr_valid <= read_valid;
      egr_last  <= read_valid & read_last;
      egr_data  <= word & {64{read_valid}};
      sent      <= read_valid & read_last;
    end
  end

  always @(posedge clk) begin
    if (move) begin
      cur_slot <= next_slot;
    end
    if (pick) begin
      next_slot <= pick_slot;
    end
    read_bank <= cur_word[1:0];
  end

  // The egress block holds at most 63 credits
  credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_q && !issue && credits == 6'd63));
  pick_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pick |-> !next_valid);

endmodule
