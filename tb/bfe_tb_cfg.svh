// Register port host: four-phase handshake on cfg_clk

  bit       core_held     = 1;
  realtime  cfg_rst_rise  = 0;
  realtime  cfg_ack_rise  = 0;
  event     cfg_req_raised;

  always @(posedge cfg_rst_n) cfg_rst_rise = $realtime;
  always @(posedge cfg_ack) cfg_ack_rise = $realtime;

  always @(posedge cfg_clk) core_held <= !core_rst_n || !gnt_ready;

  // One access. A cfg reset abandons it, a core reset holds it. The host samples and
  // drives at the falling edge of cfg_clk, half a cycle away from the core's flops.
  task automatic cfg_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit check = 1);
    int waited;

    rdata = 0;
    do @(negedge cfg_clk); while (!cfg_rst_n || $realtime - cfg_rst_rise < 30.0);
    cfg_we        = we;
    cfg_addr      = addr;
    cfg_wdata     = wdata;
    cfg_req       = 1;
    if (we) model.write_begin(addr, wdata);
    -> cfg_req_raised;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 0;
        if (we) model.write_abandon();
        return;
      end
      if (cfg_ack) break;
      waited = core_held ? 0 : waited + 1;
      if (waited > 40) begin
        fail($sformatf("cfg %s of 0x%02h not acknowledged after 40 cfg cycles", we ? "write" : "read", addr));
        cfg_req = 0;
        if (we) model.write_abandon();
        return;
      end
    end
    rdata   = cfg_rdata;
    cfg_req = 0;
    if (we) begin
      model.write_end();
      if (rdata != 0) fail($sformatf("cfg write of 0x%02h acknowledged with read data 0x%08h", addr, rdata));
    end else if (check) begin
      model.check_read(addr, rdata);
    end

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_ack || !cfg_rst_n) break;
      waited = core_held ? 0 : waited + 1;
      if (waited > 40) begin
        fail($sformatf("cfg_ack of the access to 0x%02h still high 40 cycles after cfg_req fell", addr));
        break;
      end
    end
  endtask

  task automatic cfg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    cfg_access(1, addr, data, rdata);
  endtask

  task automatic cfg_read(input bit [7:0] addr, output bit [31:0] data, input bit check = 1);
    cfg_access(0, addr, 0, data, check);
  endtask

  task automatic cfg_check(input bit [7:0] addr);
    bit [31:0] data;
    cfg_read(addr, data);
  endtask
