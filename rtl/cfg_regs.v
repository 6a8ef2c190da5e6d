// Register file of the core, behind the register port.
// We decode an access into a one-hot select in the cycle after reg_req, and
// in the next cycle the write takes effect and the read data is picked by an
// AND-OR over the selects, so reg_rsp follows reg_req by two cycles. A write
// to one of the forty event counters clears it, winning over its pulse. The
// pulses come from across the core and are registered on entry, so a count
// moves one cycle after its pulse arrives.
module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  // No register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        reg_rsp,
  output wire [31:0] reg_rdata,
  output wire [7:0]  plane_en,
  output wire [15:0] timeout,
  output wire        inj_drop,
  output wire        inj_parity,
  output wire [2:0]  inj_port,
  output wire [2:0]  inj_plane,
  input  wire [7:0]  inj_drop_done,
  input  wire [7:0]  inj_parity_done,
  output wire [7:0]  bist_start,
  input  wire [7:0]  bist_waiting,
  input  wire [7:0]  bist_running,
  input  wire [7:0]  bist_done,
  input  wire [31:0] bist_fail,
  input  wire [7:0]  granted,
  input  wire [7:0]  sent,
  input  wire [7:0]  lost,
  input  wire [7:0]  dropped,
  input  wire [31:0] parity
);

  localparam [31:0] DESIGN_ID = 32'h0BFE_0100;

  // Select index of each register
  localparam ID         = 0;
  localparam PLANE_EN   = 1;
  localparam TIMEOUT    = 2;
  localparam INJECT     = 3;
  localparam BIST_START = 4;
  localparam BIST_STATE = 5;
  localparam BIST_FAIL  = 6;
  localparam COUNTER    = 7;
  localparam COUNTERS   = 40;
  localparam REGS       = COUNTER + COUNTERS;

  // Counter c is GRANTED[c] at 0x10 + c for c < 8. The other 32 (SENT, LOST,
  // DROPPED, PARITY) fill 0x20 to 0x3F, so counter c sits at 0x18 + c.
  function [7:0] reg_address;
    input integer index;
    begin
      if (index < COUNTER) begin
        reg_address = index[7:0];
      end else if (index < COUNTER + 8) begin
        reg_address = 8'h10 + index[7:0] - COUNTER[7:0];
      end else begin
        reg_address = 8'h18 + index[7:0] - COUNTER[7:0];
      end
    end
  endfunction

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Decode stage
  reg  [REGS-1:0] select_q;
  reg             access_q;
  reg             we_q;
  reg  [15:0]     wdata_q;
  wire [REGS-1:0] hit;

  genvar r;
  generate
    for (r = 0; r < REGS; r = r + 1) begin : g_hit
      assign hit[r] = (reg_addr == reg_address(r));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_q) begin
      select_q   <= {REGS{1'b0}};
      access_q   <= 1'b0;
      we_q    <= 1'b0;
      wdata_q <= 16'd0;
    end else begin
      select_q   <= reg_req ? hit : {REGS{1'b0}};
      access_q   <= reg_req;
      we_q    <= reg_we;
      wdata_q <= reg_wdata[15:0];
    end
  end

  wire [REGS-1:0] write_sel = select_q & {REGS{access_q && we_q}};

  // Control registers
  reg  [7:0]  plane_en_q;
  reg  [15:0] timeout_q;
  reg         timeout_zero_q;
  reg         inj_drop_q;
  reg         inj_parity_q;
  reg  [2:0]  inj_port_q;
  reg  [2:0]  inj_plane_q;
  reg  [7:0]  bist_start_q;

  // An injection made in the cycle of a write to INJECT clears the written
  // bit only when the write arms the same port and plane again.
  wire drop_made   = inj_drop_done[inj_port_q];
  wire parity_made = inj_parity_done[inj_port_q];
  wire same_target = (wdata_q[6:4] == inj_port_q) && (wdata_q[10:8] == inj_plane_q);

  always @(posedge clk) begin
    if (!rst_q) begin
      plane_en_q     <= 8'hFF;
      timeout_q      <= 16'h0400;
      timeout_zero_q <= 1'b0;
      inj_drop_q     <= 1'b0;
      inj_parity_q   <= 1'b0;
      inj_port_q     <= 3'd0;
      inj_plane_q    <= 3'd0;
      bist_start_q   <= 8'd0;
    end else begin
      if (write_sel[PLANE_EN]) begin
        plane_en_q <= wdata_q[7:0];
      end

      // TIMEOUT of 0 reads back as 0 but is handed on as 1
      if (write_sel[TIMEOUT]) begin
        timeout_zero_q <= (wdata_q[15:0] == 16'd0);
        timeout_q      <= (wdata_q[15:0] == 16'd0) ? 16'd1 : wdata_q[15:0];
      end

      if (write_sel[INJECT]) begin
        inj_drop_q   <= wdata_q[0] && !(drop_made && same_target);
        inj_parity_q <= wdata_q[1] && !(parity_made && same_target);
        inj_port_q   <= wdata_q[6:4];
        inj_plane_q  <= wdata_q[10:8];
      end else begin
        if (drop_made) begin
          inj_drop_q <= 1'b0;
        end
        if (parity_made) begin
          inj_parity_q <= 1'b0;
        end
      end

      bist_start_q <= write_sel[BIST_START] ? wdata_q[7:0] : 8'd0;
    end
  end

  assign plane_en   = plane_en_q;
  assign timeout    = timeout_q;
  assign inj_drop   = inj_drop_q;
  assign inj_parity = inj_parity_q;
  assign inj_port   = inj_port_q;
  assign inj_plane  = inj_plane_q;
  assign bist_start = bist_start_q;

  // Event counters, behind their entry registers
  reg  [7:0]  granted_q;
  reg  [7:0]  sent_q;
  reg  [7:0]  lost_q;
  reg  [7:0]  dropped_q;
  reg  [31:0] parity_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      granted_q <= 8'd0;
      sent_q    <= 8'd0;
      lost_q    <= 8'd0;
      dropped_q <= 8'd0;
      parity_q  <= 32'd0;
    end else begin
      granted_q <= granted;
      sent_q    <= sent;
      lost_q    <= lost;
      dropped_q <= dropped;
      parity_q  <= parity;
    end
  end

  // Counter c counts bit c of pulses, in the order of the register map
  wire [31:0] count [0:COUNTERS-1];
  wire [31:0] pulses = {dropped_q, lost_q, sent_q, granted_q};

  genvar c;
  generate
    for (c = 0; c < 32; c = c + 1) begin : g_count
      cfg_counter #(
        .STEP_W (1)
      ) u_counter (
        .clk   (clk),
        .rst_n (rst_q),
        .clear (write_sel[COUNTER + c]),
        .step  (pulses[c]),
        .count (count[c])
      );

      // The pulse that arrived two cycles ago is counted unless a write cleared the count
      pulse_counted : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
        ($past(rst_q) && !$past(write_sel[COUNTER + c])) |-> count[c] == $past(count[c]) + {31'd0, $past(pulses[c])});
    end

    for (c = 32; c < COUNTERS; c = c + 1) begin : g_parity
      cfg_counter #(
        .STEP_W (4)
      ) u_counter (
        .clk   (clk),
        .rst_n (rst_q),
        .clear (write_sel[COUNTER + c]),
        .step  (parity_q[4*(c-32) +: 4]),
        .count (count[c])
      );

      parity_counted : assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
        ($past(rst_q) && !$past(write_sel[COUNTER + c])) |-> count[c] == $past(count[c]) + {28'd0, $past(parity_q[4*(c-32) +: 4])});
    end
  endgenerate

  // Read data
  wire [31:0] read_value [0:REGS-1];

  assign read_value[ID]         = DESIGN_ID;
  assign read_value[PLANE_EN]   = {24'd0, plane_en_q};
  assign read_value[TIMEOUT]    = {16'd0, timeout_zero_q ? 16'd0 : timeout_q};
  assign read_value[INJECT]     = (inj_drop_q || inj_parity_q) ?
                                  {21'd0, inj_plane_q, 1'b0, inj_port_q, 2'd0, inj_parity_q, inj_drop_q} :
                                  32'd0;
  assign read_value[BIST_START] = 32'd0;
  assign read_value[BIST_STATE] = {8'd0, bist_done, bist_running, bist_waiting};
  assign read_value[BIST_FAIL]  = bist_fail;

  generate
    for (c = 0; c < COUNTERS; c = c + 1) begin : g_read_count
      assign read_value[COUNTER + c] = count[c];
    end
  endgenerate

  reg [31:0] rdata_next;
  integer    i;

  always @* begin
    rdata_next = 32'd0;
    for (i = 0; i < REGS; i = i + 1) begin
      rdata_next = rdata_next | (read_value[i] & {32{select_q[i]}});
    end
  end

  reg        rsp_q;
  reg [31:0] rdata_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      rsp_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      rsp_q   <= access_q;
      rdata_q <= we_q ? 32'd0 : rdata_next;
    end
  end

  assign reg_rsp   = rsp_q;
  assign reg_rdata = rdata_q;

endmodule
