// Lane FIFO of the sprayer, with a bypass: a beat that finds it empty is at the front at once
module spray_lane_fifo #(
  parameter DEPTH = 4,
  parameter WIDTH = 16
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             front_valid,
  output wire [WIDTH-1:0] front_data
);

  localparam PTR_W   = $clog2(DEPTH);
  localparam COUNT_W = $clog2(DEPTH + 1);
  localparam integer       LAST     = DEPTH - 1;
  localparam [PTR_W-1:0]   LAST_PTR = LAST[PTR_W-1:0];
  localparam [COUNT_W-1:0] FULL     = DEPTH;

  reg [WIDTH-1:0]   entry [0:DEPTH-1];
  reg [PTR_W-1:0]   write_ptr;
  reg [PTR_W-1:0]   read_ptr;
  reg [COUNT_W-1:0] count;

  wire empty = (count == {COUNT_W{1'b0}});
  wire store = push && !(empty && pop);
  wire take  = pop && !empty;

  assign front_valid = !empty || push;
  assign front_data  = empty ? push_data : entry[read_ptr];

  // Entries
  // The entry at write_ptr is free whenever a beat arrives, so it is written
  // even when the beat passes straight through.
  always @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {PTR_W{1'b0}};
      read_ptr  <= {PTR_W{1'b0}};
      count     <= {COUNT_W{1'b0}};
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == LAST_PTR) ? {PTR_W{1'b0}} : write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= (read_ptr == LAST_PTR) ? {PTR_W{1'b0}} : read_ptr + 1'b1;
      end
      if (store && !take) begin
        count <= count + 1'b1;
      end else if (take && !store) begin
        count <= count - 1'b1;
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == FULL));
  no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop || front_valid);

endmodule
