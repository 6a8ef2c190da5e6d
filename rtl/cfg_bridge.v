// Register port crossing between cfg_clk and the core clock.
// The cfg side holds the access fields steady and raises a request level,
// the core side runs the access on cfg_regs and answers with an acknowledge
// level, and both levels go back to idle before the next access is taken.
// An access cut by a core reset stays requested, so we run it again once the
// core side is out of reset.
module cfg_bridge (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  input  wire        clk,
  input  wire        rst_n,
  output wire        reg_req,
  output wire        reg_we,
  output wire [7:0]  reg_addr,
  output wire [31:0] reg_wdata,
  input  wire        reg_rsp,
  input  wire [31:0] reg_rdata
);

  localparam [1:0] CFG_IDLE = 2'd0;
  localparam [1:0] CFG_BUSY = 2'd1;
  localparam [1:0] CFG_DONE = 2'd2;

  localparam [1:0] CORE_IDLE = 2'd0;
  localparam [1:0] CORE_WAIT = 2'd1;
  localparam [1:0] CORE_ACK  = 2'd2;

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Levels across the crossing
  reg  cfg_req_level;
  reg  core_ack_level;
  wire req_sync;
  wire ack_sync;
  wire cfg_alive_sync;
  wire core_alive_sync;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (cfg_req_level),
    .q   (req_sync)
  );

  sync_2ff u_cfg_alive_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (cfg_alive_sync)
  );

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_level),
    .q   (ack_sync)
  );

  sync_2ff u_core_alive_sync (
    .clk (cfg_clk),
    .d   (rst_q),
    .q   (core_alive_sync)
  );

  // cfg side

  reg [1:0]  cfg_state;
  reg        cfg_req_q;
  reg        cfg_we_q;
  reg [7:0]  cfg_addr_q;
  reg [31:0] cfg_wdata_q;
  reg        cfg_ack_q;
  reg [31:0] cfg_rdata_q;
  reg [31:0] core_rdata_hold;

  // The access fields cross as bundled data, so their port registers load
  // only while no request is raised and stay put through a cfg reset.
  wire cfg_fields_open = cfg_rst_n && (cfg_state == CFG_IDLE);

  always @(posedge cfg_clk) begin
    cfg_req_q <= cfg_req;
    if (cfg_fields_open) begin
      cfg_we_q    <= cfg_we;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // An acknowledge counts only when the core side was seen out of reset
  // with it. One cut short by a core reset is ignored, and the request
  // stays up for the rerun.
  wire cfg_answer = ack_sync && core_alive_sync;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state     <= CFG_IDLE;
      cfg_req_level <= 1'b0;
      cfg_ack_q     <= 1'b0;
      cfg_rdata_q   <= 32'd0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req_q && !ack_sync) begin
            cfg_state     <= CFG_BUSY;
            cfg_req_level <= 1'b1;
          end
        end
        CFG_BUSY: begin
          if (cfg_answer) begin
            cfg_state     <= CFG_DONE;
            cfg_req_level <= 1'b0;
            cfg_ack_q     <= 1'b1;
            cfg_rdata_q   <= core_rdata_hold;
          end
        end
        default: begin
          if (!cfg_req_q) begin
            cfg_state   <= CFG_IDLE;
            cfg_ack_q   <= 1'b0;
            cfg_rdata_q <= 32'd0;
          end
        end
      endcase
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

  // Core side

  reg [1:0]  core_state;
  reg        reg_req_q;
  reg        reg_we_q;
  reg [7:0]  reg_addr_q;
  reg [31:0] reg_wdata_q;

  wire core_take = req_sync && cfg_alive_sync;

  always @(posedge clk) begin
    if (!rst_q) begin
      core_state     <= CORE_IDLE;
      core_ack_level <= 1'b0;
      reg_req_q      <= 1'b0;
      reg_we_q       <= 1'b0;
      reg_addr_q     <= 8'd0;
      reg_wdata_q    <= 32'd0;
    end else begin
      reg_req_q <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_take) begin
            core_state  <= CORE_WAIT;
            reg_req_q   <= 1'b1;
            reg_we_q    <= cfg_we_q;
            reg_addr_q  <= cfg_addr_q;
            reg_wdata_q <= cfg_wdata_q;
          end
        end
        CORE_WAIT: begin
          if (reg_rsp) begin
            core_state     <= CORE_ACK;
            core_ack_level <= 1'b1;
          end
        end
        default: begin
          if (!core_take) begin
            core_state     <= CORE_IDLE;
            core_ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // The read hold has no reset. A core reset can cut an acknowledge that the
  // cfg side has already sampled, and the data must stay put until the cfg
  // side takes it two cfg cycles later.
  always @(posedge clk) begin
    if (rst_q && (core_state == CORE_WAIT) && reg_rsp) begin
      core_rdata_hold <= reg_we_q ? 32'd0 : reg_rdata;
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_we    = reg_we_q;
  assign reg_addr  = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
