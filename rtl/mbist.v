// Memory test of the four SRAMs of one egress port.
// A start closes admission for the port and we wait until all its credits
// are back, so no cell is stored or on its way. We then run March C- on the
// four SRAMs in parallel, one operation a cycle, with all-zero and all-one
// words, and mark each SRAM whose read data differs.
module mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         all_back,
  output wire         close,
  output wire         waiting,
  output wire         running,
  output wire         done,
  output wire [3:0]   fail,
  output wire         bist_en,
  output wire         bist_wen,
  output wire [5:0]   bist_waddr,
  output wire [63:0]  bist_wdata,
  output wire         bist_ren,
  output wire [5:0]   bist_raddr,
  input  wire [255:0] bist_rdata
);

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0
  localparam [2:0] LAST_ELEMENT = 3'd5;

  // Cycles after the last read until its compare reaches fail
  localparam [1:0] DRAIN = 2'd3;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  reg       close_q;
  reg       waiting_q;
  reg       running_q;
  reg       done_q;
  reg       draining;
  reg [1:0] wait_count;

  // March position
  reg [2:0] element;
  reg [5:0] step;
  reg       second_op;
  reg       pause;

  wire single_op    = (element == 3'd0) || (element == LAST_ELEMENT);
  wire do_read      = (element != 3'd0) && !second_op;
  wire do_write     = (element != LAST_ELEMENT) && (single_op || second_op);
  wire going_down   = (element == 3'd3) || (element == 3'd4);
  wire address_done = single_op || second_op;
  wire last_op      = (element == LAST_ELEMENT) && (step == 6'd63);
  wire operate      = running_q && !draining && !pause;

  always @(posedge clk) begin
    if (!rst_q) begin
      close_q    <= 1'b0;
      waiting_q  <= 1'b0;
      running_q  <= 1'b0;
      done_q     <= 1'b0;
      draining   <= 1'b0;
      wait_count <= 2'd0;
      element    <= 3'd0;
      step       <= 6'd0;
      second_op  <= 1'b0;
      pause      <= 1'b0;
    end else begin
      if (start && !waiting_q && !running_q) begin
        close_q    <= 1'b1;
        waiting_q  <= 1'b1;
        done_q     <= 1'b0;
        wait_count <= 2'd0;
      end else if (done_q) begin
        close_q <= 1'b0;
      end

      // We ignore all_back for the first cycles of waiting, because admit
      // sees close through its port register and answers a cycle later.
      if (waiting_q) begin
        if (wait_count != 2'd3) begin
          wait_count <= wait_count + 2'd1;
        end else if (all_back) begin
          waiting_q <= 1'b0;
          running_q <= 1'b1;
          draining  <= 1'b0;
          element   <= 3'd0;
          step      <= 6'd0;
          second_op <= 1'b0;
          pause     <= 1'b0;
        end
      end

      // The SRAMs store a write at the second edge after we issue it, so a
      // read in the next cycle would see the old word. We leave one idle
      // cycle between elements, where a turn of direction reads the address
      // just written.
      if (running_q && !draining) begin
        if (pause) begin
          pause <= 1'b0;
        end else if (last_op) begin
          draining   <= 1'b1;
          wait_count <= 2'd0;
        end else if (!address_done) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          step      <= step + 6'd1;
          if (step == 6'd63) begin
            element <= element + 3'd1;
            pause   <= 1'b1;
          end
        end
      end

      if (draining) begin
        if (wait_count != DRAIN) begin
          wait_count <= wait_count + 2'd1;
        end else begin
          draining  <= 1'b0;
          running_q <= 1'b0;
          done_q    <= 1'b1;
        end
      end
    end
  end

  // SRAM access, registered
  reg       wen_q;
  reg       ren_q;
  reg [5:0] address_q;
  reg       write_bit_q;
  reg       expect_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      address_q   <= 6'd0;
      write_bit_q <= 1'b0;
      expect_q    <= 1'b0;
    end else begin
      wen_q       <= operate && do_write;
      ren_q       <= operate && do_read;
      address_q   <= going_down ? ~step : step;
      write_bit_q <= element[0];
      expect_q    <= !element[0];
    end
  end

  // Compare. As the read data leaves the SRAMs, each 16-bit group is
  // reduced to whether it holds any one and whether it is all ones, and
  // these 32 bits are registered. The SRAMs' mismatches are formed from
  // them in the cycle after and registered again before they are folded
  // into fail.
  reg         check_q;
  reg         check_expect_q;
  reg [15:0]  any_one_q;
  reg [15:0]  all_one_q;
  reg         compare_q;
  reg         compare_expect_q;
  reg [3:0]   mismatch_q;
  reg [3:0]   fail_q;

  wire [3:0] mismatch;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      always @(posedge clk) begin
        any_one_q[g] <= |bist_rdata[16*g +: 16];
        all_one_q[g] <= &bist_rdata[16*g +: 16];
      end
    end
  endgenerate

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_compare
      wire any_one = |any_one_q[4*b +: 4];
      wire all_one = &all_one_q[4*b +: 4];

      assign mismatch[b] = compare_expect_q ? !all_one : any_one;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_q) begin
      check_q          <= 1'b0;
      check_expect_q   <= 1'b0;
      compare_q        <= 1'b0;
      compare_expect_q <= 1'b0;
      mismatch_q       <= 4'd0;
      fail_q           <= 4'd0;
    end else begin
      check_q          <= ren_q;
      check_expect_q   <= expect_q;
      compare_q        <= check_q;
      compare_expect_q <= check_expect_q;
      mismatch_q       <= compare_q ? mismatch : 4'd0;
      if (start && !waiting_q && !running_q) begin
        fail_q <= 4'd0;
      end else begin
        fail_q <= fail_q | mismatch_q;
      end
    end
  end

  assign close      = close_q;
  assign waiting    = waiting_q;
  assign running    = running_q;
  assign done       = done_q;
  assign fail       = fail_q;
  assign bist_en    = running_q;
  assign bist_wen   = wen_q;
  assign bist_waddr = address_q;
  assign bist_wdata = {64{write_bit_q}};
  assign bist_ren   = ren_q;
  assign bist_raddr = address_q;

endmodule
