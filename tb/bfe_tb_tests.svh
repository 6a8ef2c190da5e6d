// Runs of the testbench, chosen by +test=NAME

  longint watchdog_cycles = 20000;
  bit     finished        = 0;

  // Helpers
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // The cycle in which wait_ready last found the core ready
  longint ready_cycle = 0;

  task automatic wait_ready(int limit = 300);
    int n = 0;
    do begin
      @(posedge core_clk);
      n++;
    end while (!(gnt_ready && egr_ready) && n < limit);
    if (!(gnt_ready && egr_ready)) fail("core not ready after its reset");
    ready_cycle = core_cycle;
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(period_ns * 0.41);
    core_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int length);
    @(posedge cfg_clk);
    #2.3;
    cfg_rst_n = 0;
    repeat (length) @(posedge cfg_clk);
    #2.3;
    cfg_rst_n = 1;
  endtask

  // Both resets from power-up, released in random order
  task automatic power_up();
    core_rst_n = 0;
    cfg_rst_n  = 0;
    repeat (100) @(posedge core_clk);
    armed = 1;
    if (random.chance(500)) begin
      #(random.below(7000) * 1ps);
      cfg_rst_n = 1;
      #(random.below(7000) * 1ps);
      core_rst_n = 1;
    end else begin
      #(random.below(7000) * 1ps);
      core_rst_n = 1;
      #(random.below(7000) * 1ps);
      cfg_rst_n = 1;
    end
    wait_ready();
  endtask

  task automatic drain(int limit = 8000);
    int n = 0;
    ingress.stop_traffic();
    while ((ingress.queued() > 0 || ingress.busy_lanes() > 0 || model.outstanding() > 0) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("drain: %0d cells queued, %0d lanes busy, %0d cells undelivered after %0d cycles",
                     ingress.queued(), ingress.busy_lanes(), model.outstanding(), limit));
    cycles(150);
    ingress.check_idle_credits();
    for (int d = 0; d < PORTS; d++)
      if (egress.held(d) != egress.initial_credits)
        fail($sformatf("egress %0d: %0d of its %0d credits came back", d, egress.held(d), egress.initial_credits));
  endtask

  // Counters are read at the end of a run, every one or a few that the run exercises
  bit [7:0] counters_to_check[$];

  function automatic void check_later(bit [7:0] base, int first, int count = 1);
    for (int i = first; i < first + count; i++) counters_to_check.push_back(base + 8'(i % PORTS));
  endfunction

  task automatic check_counters();
    if (counters_to_check.size() == 0)
      for (int i = 0; i < PORTS; i++)
        counters_to_check = {counters_to_check, A_GRANTED + 8'(i), A_SENT + 8'(i), A_LOST + 8'(i),
                             A_DROPPED + 8'(i), A_PARITY + 8'(i)};
    begin
      bit done[bit [7:0]];
      foreach (counters_to_check[i])
        if (!done.exists(counters_to_check[i])) begin
          done[counters_to_check[i]] = 1;
          cfg_check(counters_to_check[i]);
        end
    end
    cfg_check(A_PLANE_EN);
    cfg_check(A_TIMEOUT);
    cfg_check(A_INJECT);
  endtask

  function automatic bit [31:0] inject_value(bit drop, bit parity, int port, int plane);
    return {21'h0, plane[2:0], 1'b0, port[2:0], 2'b0, parity, drop};
  endfunction

  // Every port once, in random order
  function automatic void shuffled_ports(output int order[PORTS]);
    foreach (order[i]) order[i] = i;
    for (int i = PORTS - 1; i > 0; i--) begin
      int j = random.below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
  endfunction

  // Wait for a port to have no cell queued, so that an injection lands on a known cell
  task automatic wait_port_idle(int p, int limit = 2000);
    int n = 0;
    while (ingress.queued(p) > 0 && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit) fail($sformatf("port %0d still has cells queued after %0d cycles", p, limit));
  endtask

  function automatic int rates_worst(string label);
    int worst = 1000;
    for (int d = 0; d < PORTS; d++) begin
      $display("%s: egress %0d carried %0d words per 1000 cycles", label, d, egress.permille(d));
      if (egress.permille(d) < worst) worst = egress.permille(d);
    end
    return worst;
  endfunction

  // Sustained workload: every queue full, credits returned at once. The
  // window is 3,000 cycles unless +window sets another length.
  task automatic test_workload();
    int worst;
    int window = 3000;
    void'($value$plusargs("window=%d", window));
    check_later(A_GRANTED, random.below(PORTS));
    check_later(A_SENT, random.below(PORTS), 2);
    ingress.saturate(8'hFF);
    cycles(800);
    egress.start_window();
    cycles(window);
    egress.measuring = 0;
    worst = rates_worst("workload");
    $display("FIGURE egress_permille %0d", worst);
    if (worst < 990) fail($sformatf("worst egress port carried %0d words per 1000 cycles, below 990", worst));
  endtask

  // One source to one port, then one source to every port
  task automatic test_single_flow();
    int  s = random.below(PORTS);
    int  d = random.below(PORTS);
    int  rate;
    longint words;

    check_later(A_GRANTED, s);
    check_later(A_SENT, d);
    ingress.fill[s][d] = 4;
    cycles(400);
    egress.start_window();
    cycles(2000);
    egress.measuring = 0;
    rate = egress.permille(d);
    $display("single flow %0d->%0d: %0d words per 1000 cycles", s, d, rate);
    if (rate < 990) fail($sformatf("single flow %0d->%0d carried %0d words per 1000 cycles, below 990", s, d, rate));

    // Same flow against a slow egress block
    egress.delay_max = 6;
    egress.stall     = 250;
    cycles(300);
    egress.hold[d] = 1;
    cycles(200);
    egress.hold[d] = 0;
    cycles(300);
    egress.delay_max = 0;
    egress.stall     = 0;
    ingress.stop_traffic();
    cycles(300);

    // Back-to-back cells of one source, to every port
    s = random.below(PORTS);
    ingress.saturate(8'(1 << s), 3);
    egress.start_window();
    cycles(1000);
    egress.measuring = 0;
    words = 0;
    foreach (egress.window_words[i]) words += egress.window_words[i];
    $display("source %0d alone: %0d words per 1000 cycles over all ports", s, (words * 1000) / egress.window_cycles);
    ingress.stop_traffic();

    // Two sources on one port, one of them in bursts
    d = random.below(PORTS);
    ingress.fill[s][d] = 3;
    ingress.push((s + 1) % PORTS, d, 20);
    cycles(600);
  endtask

  // Random traffic with slow lanes and a slow egress block, counters cleared on the fly
  task automatic test_ordering();
    int x;
    foreach (ingress.load[p]) ingress.load[p] = 60 + random.below(100);
    cycles(1000);

    repeat (3) begin
      cfg_write(A_GRANTED + 8'(random.below(PORTS)), random.next());
      cfg_write(A_SENT + 8'(random.below(PORTS)), random.next());
    end

    ingress.hot_dest  = random.below(PORTS);
    ingress.hot_share = 400;
    cycles(900);

    x = random.below(PORTS);
    egress.hold[x] = 1;
    cycles(300);
    egress.hold[x] = 0;
    ingress.hot_dest = -1;

    repeat (4) begin
      ingress.push(random.below(PORTS), random.below(PORTS), 12);
      cycles(150);
    end
    cycles(500);
  endtask

  // An injected drop in every flow, then the full workload
  task automatic test_drops();
    int        sources[PORTS];
    int        worst;
    int        made;
    int        n;
    longint    all;
    bit [31:0] data;

    // One port sends at a time, so no cell waits long at a plane output. TIMEOUT is
    // well above a cell's transit, so an early expiry shows in the cells behind each gap.
    cfg_write(A_TIMEOUT, 200);

    shuffled_ports(sources);
    foreach (sources[i]) begin
      int p = sources[i];
      int dests[PORTS];
      shuffled_ports(dests);
      foreach (dests[j]) begin
        int k = random.below(PLANES);
        int d = dests[j];
        wait_port_idle(p);
        cfg_write(A_INJECT, inject_value(1, 0, p, k));
        made = model.drops_made;
        n = 0;
        while (model.drops_made == made && n < 3000) begin
          if (ingress.voq[p][d].size() < 2) ingress.push(p, d);
          @(posedge core_clk);
          n++;
        end
        if (model.drops_made == made) fail($sformatf("drop on port %0d plane %0d for dest %0d never made", p, k, d));
        ingress.push(p, d);
      end
      wait_port_idle(p);
      cfg_check(A_INJECT);
      n = 0;
      while (ingress.busy_lanes(p) > 0 && n < 1000) begin
        @(posedge core_clk);
        n++;
      end
      check_later(A_GRANTED, p);
    end

    // Every credit back: lanes idle with four, and each port's BIST leaves waiting
    drain();
    check_later(A_LOST, 0, PORTS);
    cfg_write(A_BIST_START, 32'hFF);
    n = 0;
    do begin
      cycles(100);
      cfg_read(A_BIST_STATE, data);
      n++;
    end while (data[23:16] != 8'hFF && n < 40);
    if (data[23:16] != 8'hFF) fail($sformatf("BIST after the drops did not finish, BIST_STATE 0x%08h", data));
    cfg_read(A_BIST_FAIL, data);
    if (data != 0) fail($sformatf("BIST_FAIL 0x%08h", data));

    // Full rate again, also from the port that dropped
    cfg_write(A_TIMEOUT, TIMEOUT_RESET);
    ingress.saturate(8'hFF);
    cycles(800);
    egress.start_window();
    foreach (model.cells_from[q]) model.cells_from[q] = 0;
    cycles(2500);
    egress.measuring = 0;
    worst = rates_worst("after drops");
    if (worst < 990) fail($sformatf("after the drops the worst egress port carried %0d words per 1000 cycles", worst));
    all = 0;
    foreach (model.cells_from[q]) all += model.cells_from[q];
    foreach (model.cells_from[q]) begin
      $display("port %0d sent %0d of %0d cells in the window", q, model.cells_from[q], all);
      if (model.cells_from[q] * PORTS * 10 < all * 9)
        fail($sformatf("port %0d sent %0d of %0d cells after its drops, under 90%% of a fair share",
                       q, model.cells_from[q], all));
    end
  endtask

  // Parity injections on every port, late cells at every egress port, and the timeout itself
  task automatic test_errors();
    int        made;
    int        n;
    int        order[PORTS];
    bit [31:0] data;
    int        timeouts[2] = '{300, 0};

    foreach (ingress.load[q]) ingress.load[q] = 20;

    shuffled_ports(order);
    foreach (order[i]) begin
      int p = order[i];
      int k = random.below(PLANES);
      int d = random.below(PORTS);
      ingress.load[p] = 0;
      wait_port_idle(p);
      // The first one replaces an armed drop, which must then never be made
      if (i == 0) cfg_write(A_INJECT, inject_value(1, 0, p, (k + 1) % PLANES));
      cfg_write(A_INJECT, inject_value(0, 1, p, k));
      made = model.parity_made;
      n = 0;
      while (model.parity_made == made && n < 3000) begin
        if (ingress.voq[p][d].size() < 2) ingress.push(p, d);
        @(posedge core_clk);
        n++;
      end
      if (model.parity_made == made) fail($sformatf("parity injection %0d on port %0d plane %0d never made", i, p, k));
      check_later(A_PARITY, d);
      cfg_check(A_INJECT);
      ingress.load[p] = 20;
    end

    // Late cells: the whole cell held past a short timeout, the next one sent
    ingress.stop_traffic();
    drain();
    cfg_write(A_TIMEOUT, 40);
    shuffled_ports(order);
    foreach (order[i]) begin
      int p = random.below(PORTS);
      int d = order[i];
      ingress.hold_next(p, d, 1, 0, 150);
      ingress.push(p, d, 2);
      check_later(A_LOST, d);
      check_later(A_DROPPED, d);
      cycles(300);
    end

    // The expected cell's header is in, the rest held past the timeout
    for (int i = 0; i < 3; i++) begin
      int p = random.below(PORTS);
      int d = random.below(PORTS);
      ingress.hold_next(p, d, 0, 8, 150);
      ingress.push(p, d, 2);
      check_later(A_LOST, d);
      cycles(300);
    end

    // A drop holds the next cell of its flow for TIMEOUT cycles, and 0 acts as 1
    foreach (timeouts[i]) begin
      int     p = random.below(PORTS);
      int     k = random.below(PLANES);
      int     d = random.below(PORTS);
      longint delay;
      cfg_write(A_TIMEOUT, timeouts[i]);
      cfg_read(A_TIMEOUT, data);
      cfg_write(A_INJECT, inject_value(1, 0, p, k));
      made = model.drops_made;
      n = 0;
      while (model.drops_made == made && n < 3000) begin
        if (ingress.voq[p][d].size() < 2) ingress.push(p, d);
        @(posedge core_clk);
        n++;
      end
      ingress.push(p, d);
      n = 0;
      while ((ingress.queued() > 0 || ingress.busy_lanes() > 0 || model.outstanding() > 0) && n < 3000) begin
        @(posedge core_clk);
        n++;
      end
      delay = model.delivered_at[d] - model.drop_cycle;
      $display("TIMEOUT %0d: the cells behind a drop left %0d cycles after it", timeouts[i], delay);
      if (delay < timeouts[i] || delay > timeouts[i] + 150)
        fail($sformatf("TIMEOUT %0d: the cells behind a drop left %0d cycles after it", timeouts[i], delay));
      check_later(A_LOST, d);
    end
    cfg_write(A_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Plane masks under traffic, every plane off, register map
  task automatic test_planes();
    bit [31:0] data;
    longint    grants_before;
    int        n;
    bit [7:0]  unlisted[$] = '{8'h07, 8'h0F, 8'h18, 8'h1F, 8'h40, 8'hFF};

    foreach (ingress.load[p]) ingress.load[p] = 110;
    cycles(500);

    repeat (4) begin
      bit [7:0] mask;
      do mask = 8'(random.next()); while (mask == 0);
      cfg_write(A_PLANE_EN, mask);
      cycles(150 + random.below(150));
      cfg_check(A_PLANE_EN);
    end

    // No plane: requests wait, then go on
    cfg_write(A_PLANE_EN, 0);
    model.forbid_all = 1;
    cycles(300);
    if (ing_req == 0) fail("no requests waiting while every plane is disabled");
    model.forbid_all = 0;
    grants_before = ingress.grants;
    cfg_write(A_PLANE_EN, 32'hFF);
    n = 0;
    while (ingress.grants == grants_before && n < 200) begin
      @(posedge core_clk);
      n++;
    end
    if (ingress.grants == grants_before) fail("no grant within 200 cycles of PLANE_EN enabling the planes again");

    // Writes and reads during traffic
    cfg_check(A_ID);
    cfg_write(A_ID, 32'h1234_5678);
    cfg_check(A_ID);
    for (int i = 0; i < 2; i++) begin
      cfg_write(A_TIMEOUT, 32'hFFFF_0000 | (32'h0300 + random.below(32'hF000)));
      cfg_check(A_TIMEOUT);
    end
    cfg_write(A_PLANE_EN, 32'hFFFF_FF00 | 32'h5A);
    cfg_check(A_PLANE_EN);
    cfg_write(A_PLANE_EN, 32'hFF);
    cfg_check(A_BIST_START);
    cfg_write(A_BIST_STATE, 32'hFFFF_FFFF);
    cfg_read(A_BIST_STATE, data);
    if (data != 0) fail($sformatf("BIST_STATE 0x%08h without any BIST", data));
    cfg_write(A_BIST_FAIL, 32'hFFFF_FFFF);
    cfg_read(A_BIST_FAIL, data);
    if (data != 0) fail($sformatf("BIST_FAIL 0x%08h without any BIST", data));
    foreach (unlisted[i]) begin
      cfg_write(unlisted[i], random.next());
      cfg_check(unlisted[i]);
    end
    for (int i = 0; i < 2; i++) begin
      int p = random.below(PORTS);
      int d = random.below(PORTS);
      cfg_write(A_GRANTED + 8'(p), random.next());
      cfg_write(A_SENT + 8'(d), random.next());
      check_later(A_GRANTED, p);
      check_later(A_SENT, d);
    end

    // INJECT holds what it is given while no grant meets it
    drain();
    for (int i = 0; i < 3; i++) begin
      cfg_write(A_INJECT, 32'hFFFF_F000 | random.next() | 32'h1 << i % 2);
      cfg_check(A_INJECT);
    end
    cfg_write(A_INJECT, 0);
    cfg_check(A_INJECT);
  endtask

  // BIST timing
  localparam int BIST_OPERATIONS = 640;
  localparam int BIST_OVERHEAD   = 80;
  int bist_runs[PORTS] = '{default: 0};

  // BIST on every port under saturated traffic, then again on one of them
  task automatic test_bist();
    int        d1 = random.below(PORTS);
    int        d2 = (d1 + 1 + random.below(PORTS - 1)) % PORTS;
    bit [7:0]  ports = 8'hFF;
    int        stage[PORTS] = '{default: 0};
    longint    base[PORTS]  = '{default: 0};
    bit [31:0] data;
    int        n;
    bit        restarted;

    check_later(A_SENT, d1);
    check_later(A_SENT, d2);
    ingress.saturate(8'hFF);
    cycles(600);

    // Port d1 keeps its egress credits back, so it must show waiting
    egress.hold[d1] = 1;
    cycles(50);
    fork
      bist_timing();
    join_none
    cfg_write(A_BIST_START, ports);
    foreach (stage[d]) stage[d] = 0;
    cycles(200);
    bist_poll(ports, base, stage);
    if (stage[d1] != 1) fail($sformatf("port %0d not waiting while its cells are held back (stage %0d)", d1, stage[d1]));
    egress.hold[d1] = 0;

    n = 0;
    restarted = 0;
    while ((stage[d1] != 3 || stage[d2] != 3) && n < 60) begin
      bist_poll(ports, base, stage);
      if (stage[d1] == 2 && !restarted) begin
        cfg_write(A_BIST_START, 8'(1 << d1));
        restarted = 1;
      end
      n++;
    end
    foreach (stage[d])
      if (stage[d] != 3) fail($sformatf("BIST on port %0d not done", d));
    cfg_read(A_BIST_FAIL, data);
    if (data != 0) fail($sformatf("BIST_FAIL 0x%08h", data));
    bist_reopened(ports);

    // A second start on d1 clears its done
    cfg_write(A_BIST_START, 8'(1 << d1));
    stage[d1] = 0;
    bist_poll(8'(1 << d1), base, stage);
    if (stage[d1] == 3) fail($sformatf("port %0d still shows done after a new BIST start", d1));
    n = 0;
    do begin
      bist_poll(8'(1 << d1), base, stage);
      n++;
    end while (stage[d1] != 3 && n < 60);
    if (stage[d1] != 3) fail($sformatf("second BIST on port %0d not done", d1));
    cfg_read(A_BIST_STATE, data);
    if (!data[16 + d2]) fail($sformatf("port %0d lost its done bit, BIST_STATE 0x%08h", d2, data));
    cfg_read(A_BIST_FAIL, data);
    if (data != 0) fail($sformatf("BIST_FAIL 0x%08h", data));
    bist_reopened(8'(1 << d1));
    cycles(500);
    foreach (bist_runs[d])
      if (bist_runs[d] != (d == d1 ? 2 : 1))
        fail($sformatf("port %0d: %0d BIST runs timed", d, bist_runs[d]));

    // The runs below wait on purpose before their next grant, which the timing thread would take for a slow BIST
    disable fork;
    drain();
    bist_state_sweep();
  endtask

  // BIST_STATE across the end of a test, on every port at once. Each port keeps
  // one cell behind held egress credits while its BIST waits, and the credits
  // come back in a cycle of our choice, so the March starts at the same point of
  // every trial. A read raised a chosen number of cycles after that release then
  // samples every port at a known point. We bisect on that offset down to the
  // step from running to done, which must not show a cycle with no state bit.
  task automatic bist_state_sweep();
    int        offsets[$];
    int        issued[$];
    bit [31:0] states[$];
    int        running_until = -1;
    int        done_from     = -1;

    for (int offset = 200; offset <= 1460; offset += 180) offsets.push_back(offset);
    bist_state_trial(offsets, issued, states);
    foreach (states[i]) begin
      if (states[i][23:16] == 8'hFF) begin
        if (done_from < 0) done_from = issued[i];
      end else if (done_from >= 0) begin
        fail($sformatf("BIST_STATE 0x%08h %0d cycles after the release, after all ports showed done", states[i], issued[i]));
      end else begin
        running_until = issued[i];
      end
    end
    if (running_until < 0 || done_from < 0) begin
      fail($sformatf("BIST_STATE reads from %0d to %0d cycles after the release never saw the end of the test",
                     issued[0], issued[$]));
      return;
    end

    while (done_from - running_until > 1) begin
      int middle = (running_until + done_from) / 2;
      int probe[$] = {middle};
      bist_state_trial(probe, issued, states);
      if (issued[0] != middle) begin
        fail($sformatf("bench: BIST_STATE read raised %0d cycles after the release, planned %0d", issued[0], middle));
        return;
      end
      if (states[0][23:16] == 8'hFF) done_from = middle;
      else running_until = middle;
    end
    $display("BIST_STATE: still running %0d cycles after the release, done on every port from %0d", running_until, done_from);
  endtask

  // Port d's three state bits, exactly one of which is set once a test has started
  function automatic void bist_state_check(bit [31:0] data, int offset);
    for (int d = 0; d < PORTS; d++) begin
      bit [2:0] bits = {data[16 + d], data[8 + d], data[d]};
      if (!(bits inside {3'b001, 3'b010, 3'b100}))
        fail($sformatf("port %0d: BIST_STATE 0x%08h shows %03b %0d cycles after the release", d, data, bits, offset));
    end
  endfunction

  // Core cycle count at a time between clock edges. The half period is
  // rounded to the 1 ps time precision, so we count with the rounded value.
  function automatic longint core_cycle_at(realtime t);
    real half = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    return longint'($floor(t / (2.0 * half) + 0.5));
  endfunction

  // One BIST on every port, with BIST_STATE read at the given offsets from the credit
  // release. The offsets issued are those of the cfg_clk edges that raise the reads.
  task automatic bist_state_trial(int offsets[$], ref int issued[$], ref bit [31:0] states[$]);
    realtime   plan_time;
    longint    release_cycle;
    bit [31:0] data;
    int        n;

    issued.delete();
    states.delete();

    // Four cells use up each port's egress credits and the fifth waits in the core
    egress.hold = 8'hFF;
    for (int d = 0; d < PORTS; d++) ingress.push(random.below(PORTS), d, 5);
    n = 0;
    while ((ingress.queued() > 0 || ingress.busy_lanes() > 0 || model.outstanding() != PORTS) && n < 3000) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= 3000) fail($sformatf("BIST trial: %0d cells in the core, not one a port", model.outstanding()));
    cycles(40);
    cfg_write(A_BIST_START, 8'hFF);
    cfg_read(A_BIST_STATE, data);
    if (data[7:0] != 8'hFF) fail($sformatf("BIST_STATE 0x%08h while every port has a cell held back", data));

    // Release so that the first read is raised exactly offsets[0] cycles later
    @(negedge cfg_clk);
    plan_time = $realtime;
    if (core_cycle_at(plan_time) != core_cycle) begin
      fail($sformatf("bench: core cycle %0d at %0t, counted %0d", core_cycle_at(plan_time), plan_time, core_cycle));
      return;
    end
    n = 2;
    while (core_cycle_at(plan_time + 10.0 * n) - offsets[0] <= core_cycle + 2) n++;
    release_cycle = core_cycle_at(plan_time + 10.0 * n) - offsets[0];

    fork
      begin
        while (core_cycle < release_cycle) @(negedge core_clk);
        egress.hold = 0;
      end
      foreach (offsets[i]) begin
        longint issue;
        // The read goes out at the first falling cfg_clk edge after the call
        while (core_cycle_at($realtime + 10.0) < release_cycle + offsets[i]) @(negedge cfg_clk);
        fork
          cfg_read(A_BIST_STATE, data);
          begin
            @(cfg_req_raised);
            issue = core_cycle;
          end
        join
        issued.push_back(int'(issue - release_cycle));
        states.push_back(data);
        bist_state_check(data, int'(issue - release_cycle));
      end
    join

    // Every port finishes, passes and opens again
    n = 0;
    do begin
      cfg_read(A_BIST_STATE, data);
      bist_state_check(data, -1);
      n++;
    end while (data[23:16] != 8'hFF && n < 30);
    if (data[23:16] != 8'hFF) fail($sformatf("BIST trial: not done on every port, BIST_STATE 0x%08h", data));
    cfg_read(A_BIST_FAIL, data);
    if (data != 0) fail($sformatf("BIST_FAIL 0x%08h", data));
    drain();
  endtask

  // A port is tested from its last credit back until admission reopens: 640
  // operations and the few cycles that the credit return and the reopening take.
  // Seen from the ports, that is the last word before a grant that follows a
  // long pause of the destination.
  task automatic bist_timing();
    longint granted[PORTS];
    longint last_grant[PORTS];
    foreach (granted[d]) begin
      granted[d]    = model.grants_for[d];
      last_grant[d] = core_cycle;
    end
    forever begin
      @(posedge core_clk);
      #0;
      foreach (granted[d]) begin
        if (model.grants_for[d] == granted[d]) continue;
        granted[d] = model.grants_for[d];
        if (core_cycle - last_grant[d] > BIST_OPERATIONS / 2) begin
          longint took = core_cycle - model.delivered_at[d];
          bist_runs[d]++;
          $display("BIST on port %0d: %0d cycles from the last word out to the next grant", d, took);
          if (took < BIST_OPERATIONS || took > BIST_OPERATIONS + BIST_OVERHEAD)
            fail($sformatf("port %0d: %0d cycles from its last word to the grant after its BIST, not %0d to %0d",
                           d, took, BIST_OPERATIONS, BIST_OPERATIONS + BIST_OVERHEAD));
        end
        last_grant[d] = core_cycle;
      end
    end
  endtask

  // One read of BIST_STATE: stage 1 waiting, 2 running, 3 done, never back. A cell
  // admitted before the start may still be granted while the port waits, none once it runs.
  task automatic bist_poll(bit [7:0] ports, ref longint base[PORTS], ref int stage[PORTS]);
    longint    seen[PORTS];
    bit [31:0] data;
    foreach (seen[d]) seen[d] = model.grants_for[d];
    cfg_read(A_BIST_STATE, data);
    for (int d = 0; d < PORTS; d++) begin
      bit [2:0] bits = {data[16 + d], data[8 + d], data[d]};
      int state;
      if (!ports[d]) continue;
      case (bits)
        3'b001:  state = 1;
        3'b010:  state = 2;
        3'b100:  state = 3;
        default: begin
          fail($sformatf("port %0d: BIST_STATE 0x%08h shows %03b", d, data, bits));
          state = stage[d];
        end
      endcase
      if (state < stage[d]) fail($sformatf("port %0d: BIST went back from stage %0d to %0d", d, stage[d], state));
      if (state == 2 && stage[d] == 2 && seen[d] != base[d])
        fail($sformatf("port %0d: %0d cells granted for it while its BIST runs", d, seen[d] - base[d]));
      if (state == 2 && stage[d] != 2) base[d] = model.grants_for[d];
      stage[d] = state;
    end
  endtask

  task automatic bist_reopened(bit [7:0] ports);
    for (int d = 0; d < PORTS; d++) begin
      int n = 0;
      longint start = model.grants_for[d];
      if (!ports[d]) continue;
      while (model.grants_for[d] == start && n < 300) begin
        @(posedge core_clk);
        n++;
      end
      if (model.grants_for[d] == start) fail($sformatf("port %0d: no grant within 300 cycles of its BIST done", d));
    end
  endtask

  // Round robin inside one plane, the only one enabled. Plane output pair 2j,
  // 2j+1 hangs off output j of both middle elements. A cell from each port of
  // stage-1 element a, one to each output of the pair, passes both middle
  // elements, so each output j last served input a. Then a port of element a and
  // a port of a higher element b send one cell each to the pair, granted in the
  // same cycle. Where the two heads meet at one middle element, b is next in turn
  // and its cell must come out first, a cell time ahead of a's.
  task automatic test_plane_order();
    int k;
    int paired = 0;
    int met    = 0;

    if (!$value$plusargs("plane=%d", k)) k = random.below(PLANES);
    cfg_write(A_PLANE_EN, 8'(1 << k));
    for (int j = 0; j < 4; j++)
      for (int trial = 0; trial < 10; trial++) begin
        int      a    = random.below(3);
        int      b    = a + 1 + random.below(3 - a);
        int      flip = random.below(2);
        bfe_cell cell_a;
        bfe_cell cell_b;
        longint  out_a;
        longint  out_b;

        send_pair(2 * a, 2 * j + flip, 2 * a + 1, 2 * j + 1 - flip, cell_a, cell_b, out_a, out_b);
        cycles(10);
        send_pair(2 * a + random.below(2), 2 * j + flip, 2 * b + random.below(2), 2 * j + 1 - flip,
                  cell_a, cell_b, out_a, out_b);
        if (cell_a.grant_cycle != cell_b.grant_cycle) continue;
        paired++;
        if (out_b > out_a + BEATS / 2)
          fail($sformatf("plane %0d: cell of port %0d (element %0d) out %0d cycles before that of port %0d (element %0d), whose element had the turn",
                         k, cell_a.src, a, out_b - out_a, cell_b.src, b));
        if (out_a > out_b + BEATS / 2) met++;
        cycles(10);
      end
    $display("plane %0d: %0d pairs granted together, %0d met at a middle element", k, paired, met);
    if (met == 0) fail($sformatf("plane %0d: no two heads met at a middle element in %0d pairs", k, paired));
    cfg_write(A_PLANE_EN, 8'hFF);
  endtask

  // One cell from each of two ports, queued in the same cycle, and the cycles they left
  task automatic send_pair(int src0, int dest0, int src1, int dest1, output bfe_cell cell0, output bfe_cell cell1,
                           output longint out0, output longint out1);
    int n = 0;
    @(negedge core_clk);
    cell0 = model.new_cell(src0, dest0);
    cell1 = model.new_cell(src1, dest1);
    ingress.voq[src0][dest0].push_back(cell0);
    ingress.voq[src1][dest1].push_back(cell1);
    out0 = 0;
    out1 = 0;
    while ((out0 == 0 || out1 == 0) && n < 500) begin
      @(posedge core_clk);
      #0;
      if (out0 == 0 && !model.cells.exists(cell0.id)) out0 = core_cycle;
      if (out1 == 0 && !model.cells.exists(cell1.id)) out1 = core_cycle;
      n++;
    end
    if (out0 == 0 || out1 == 0) fail($sformatf("cells %0d->%0d and %0d->%0d not out within 500 cycles", src0, dest0, src1, dest1));
  endtask

  // Wait for a moment with cells half sent at both ends
  task automatic wait_mid_cell(int limit = 400);
    int n = 0;
    bit mid;
    do begin
      @(posedge core_clk);
      n++;
      mid = 0;
      foreach (egress.word_at[d])
        if (egress.word_at[d] > 0) mid = 1;
      if (mid) begin
        mid = 0;
        foreach (ingress.lane_beat[l])
          if (ingress.lane_beat[l] > 0) mid = 1;
      end
    end while (!mid && n < limit);
  endtask

  // Core reset alone, at its minimum length, with traffic in flight
  task automatic test_core_reset();
    bit [31:0] data;
    foreach (ingress.load[p]) ingress.load[p] = 120;
    ingress.fill[random.below(PORTS)][random.below(PORTS)] = 3;
    egress.delay_max = 3;

    for (int i = 0; i < 3; i++) begin
      cycles(300 + random.below(300));
      cfg_write(A_PLANE_EN, 8'hF7);
      cfg_write(A_TIMEOUT, 32'h0777);
      wait_mid_cell();
      fork
        pulse_core_reset(64);
        begin
          // An access in the first cfg cycle after the reset ends
          wait (core_rst_n == 0);
          wait (core_rst_n == 1);
          cfg_read(A_PLANE_EN, data);
          if (data != 32'hFF) fail($sformatf("PLANE_EN 0x%08h after a core reset", data));
        end
      join
      wait_ready();
      cfg_check(A_TIMEOUT);
      cfg_check(A_INJECT);
    end
    cycles(800);
    late_grant_reset();
    late_event_resets();
    late_sent_reset();
  endtask

  // cfg reset alone, at its minimum length, during accesses and traffic
  task automatic test_cfg_reset();
    foreach (ingress.load[p]) ingress.load[p] = 120;
    cycles(400);
    for (int i = 0; i < 5; i++) begin
      bit [31:0] value = 32'h0500 + random.below(32'h0800);
      fork
        cfg_write(A_TIMEOUT, value);
        begin
          @(cfg_req_raised);
          repeat (random.below(8)) @(posedge cfg_clk);
          pulse_cfg_reset(4);
        end
      join
      cfg_check(A_TIMEOUT);
      cfg_check(A_ID);
      cycles(100 + random.below(200));
    end
    cfg_write(A_TIMEOUT, TIMEOUT_RESET);
    cycles(300);
  endtask

  // Each reset started in each cycle of an access
  task automatic test_reset_sweep();
    bit [31:0] data;
    foreach (ingress.load[p]) ingress.load[p] = 40;
    cycles(300);

    for (int offset = 0; offset < 11; offset++) begin
      bit [31:0] value = 32'h0500 + offset;
      realtime   fall;
      realtime   rise;
      realtime   acked;
      fork
        begin
          cfg_write(A_TIMEOUT, value);
          acked = cfg_ack_rise;
        end
        begin
          @(cfg_req_raised);
          repeat (offset) @(posedge cfg_clk);
          #(1.3 + 0.7 * offset);
          fall = $realtime;
          core_rst_n = 0;
          repeat (64) @(posedge core_clk);
          #(period_ns * 0.41);
          core_rst_n = 1;
          rise = $realtime;
        end
      join

      // A write acknowledged up to three cfg cycles into the reset was made before it and
      // is cleared. Any later one is held and made on the registers as reset.
      cfg_read(A_TIMEOUT, data, 0);
      $display("core reset in cfg cycle %0d of a write: cfg_ack rose %0.1f ns after core_rst_n fell, TIMEOUT 0x%0h",
               offset, acked - fall, data);
      if (acked <= fall + 30.0) begin
        if (data != TIMEOUT_RESET)
          fail($sformatf("write acknowledged before a core reset: TIMEOUT 0x%08h, not its reset value", data));
      end else if (acked > rise) begin
        if (data != value)
          fail($sformatf("write held over a core reset: TIMEOUT 0x%08h, written 0x%08h", data, value));
      end else begin
        fail($sformatf("cfg_ack rose %0.1f ns into a core reset", acked - fall));
      end
      model.settle(A_TIMEOUT, data);
      wait_ready();
      cycles(30);
    end

    for (int offset = 0; offset < 11; offset++) begin
      bit [31:0] value = 32'h0600 + offset;
      fork
        cfg_write(A_TIMEOUT, value);
        begin
          @(cfg_req_raised);
          repeat (offset) @(posedge cfg_clk);
          #(1.1 + 0.7 * offset);
          cfg_rst_n = 0;
          repeat (4) @(posedge cfg_clk);
          #(1.1 + 0.7 * offset);
          cfg_rst_n = 1;
        end
      join
      cfg_read(A_TIMEOUT, data);
      model.settle(A_TIMEOUT, data);
      cycles(50);
    end
    late_drop_resets();
    cfg_write(A_TIMEOUT, TIMEOUT_RESET);
    cycles(300);
  endtask

  // Core resets that meet late drops. Whatever a late cell did before a core reset,
  // DROPPED reads 0 once the reset is over (interface, Resets: the registers return to
  // their reset values). Each trial holds four cells of each source past the timeout,
  // to four egress ports chosen at random, and releases all 32 in one cycle. Their
  // headers reach the reorder stage together and are checked one a cycle, so late drops
  // fall in every cycle of a short window, on some port or other; with this design's
  // latency that window is the 16th to the 23rd cycle after the release. core_rst_n
  // falls LATE_RESET_AT cycles after the release, and the logic enters reset at the
  // fifth edge after that (interface, Resets), so the two trials put the reset's
  // arrival at the 18th and the 21st cycle, inside the window. The last drop before
  // the reset must then not be counted.
  localparam int LATE_HELD        = 4;
  localparam int LATE_RESET_AT[2] = '{13, 16};

  task automatic late_drop_resets();
    ingress.stop_traffic();
    drain();
    foreach (LATE_RESET_AT[t]) begin
      int     dest[PORTS];
      int     lanes[$];
      int     n;
      longint freed;
      cfg_write(A_TIMEOUT, 40);
      for (int p = 0; p < PORTS; p++) begin
        shuffled_ports(dest);
        for (int j = 0; j < LATE_HELD; j++) begin
          ingress.hold_next(p, dest[j], 1, 0, 1000000);
          ingress.push(p, dest[j], 2);
        end
      end

      // The cell behind each held one delivered, so each held one was declared lost
      n = 0;
      while ((ingress.queued() > 0 || model.outstanding() > 0) && n < 2000) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 2000) fail("late drops: the cells behind the held ones were not delivered");
      foreach (ingress.lane_cell[l])
        if (ingress.lane_cell[l] != null) lanes.push_back(l);
      if (lanes.size() != PORTS * LATE_HELD)
        fail($sformatf("late drops: %0d lanes hold a cell, not %0d", lanes.size(), PORTS * LATE_HELD));

      @(posedge core_clk);
      freed = core_cycle + 1;
      foreach (lanes[i]) ingress.hold_until[lanes[i]] = freed;
      repeat (LATE_RESET_AT[t] + 1) @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 0;
      repeat (64) @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 1;
      wait_ready();
      for (int d = 0; d < PORTS; d++) cfg_check(A_DROPPED + 8'(d));
    end
  endtask

  // A core reset that meets a run of grants. Whatever was granted before a core reset,
  // GRANTED reads 0 once the reset is over, apart from the grants made after it
  // (interface, Resets). From an idle core, the requests of port p rise in cycle p mod 4
  // of four, each port with one cell for every egress port. A port is granted at most
  // every fourth cycle (interface, Ingress), so the ports take turns and some port is
  // granted in every cycle, until the reset quiets the sprayer. core_rst_n falls
  // GRANT_RESET_AT cycles after the first grant. The bench checks that some port was
  // granted in every cycle from the first grant up to the cycle in which gnt_ready fell,
  // so that a grant came in the last cycle before the reset reached the logic, and then
  // reads every GRANTED counter once the cells left over have been delivered.
  localparam int GRANT_RESET_AT = 10;

  task automatic late_grant_reset();
    int     order[PORTS];
    bit     granted[$];
    int     gap;
    ingress.stop_traffic();
    drain();
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = phase; p < PORTS; p += 4) begin
        shuffled_ports(order);
        foreach (order[j]) ingress.push(p, order[j]);
      end
      @(posedge core_clk);
    end
    while (gnt_valid == 0) @(posedge core_clk);
    fork
      begin
        repeat (GRANT_RESET_AT) @(posedge core_clk);
        #(period_ns * 0.41);
        core_rst_n = 0;
        repeat (64) @(posedge core_clk);
        #(period_ns * 0.41);
        core_rst_n = 1;
      end
      begin
        // gnt_valid as the ingress block saw it in each cycle, until gnt_ready fell
        do begin
          granted.push_back(gnt_valid != 0);
          @(posedge core_clk);
        end while (gnt_ready);
      end
    join
    gap = -1;
    for (int i = 0; i < granted.size(); i++)
      if (!granted[i] && gap < 0) gap = i;
    $display("core reset in a run of grants: %0d cycles of grants, gnt_ready fell in cycle %0d of the run, first gap %0d",
             granted.sum() with (int'(item)), granted.size(), gap);
    if (gap >= 0)
      fail($sformatf("grant run: no port granted in cycle %0d of %0d before gnt_ready fell", gap, granted.size()));
    wait_ready();
    drain();
    for (int p = 0; p < PORTS; p++) cfg_check(A_GRANTED + 8'(p));
  endtask

  // A core reset that meets a run of cells leaving. SENT reads 0 once a core reset is
  // over (interface, Resets). The egress block holds back its credits across a reset,
  // so that the core holds none, and each source p sends four cells to egress port p.
  // Once they are stored, the credits of port d are let go in cycle d of eight: each
  // port then sends a word in every cycle (interface, Egress), and its egr_last comes
  // in every eighth cycle, a cycle after that of port d - 1. core_rst_n falls
  // SENT_RESET_AT cycles after the first egr_last. The bench checks that some port
  // showed egr_last in every cycle from the first up to the cycle in which egr_ready
  // fell, so that a cell left in the last cycle before the reset reached the logic,
  // and then reads every SENT counter.
  localparam int SENT_RESET_AT = 10;

  task automatic late_sent_reset();
    bit last_seen[$];
    int gap;
    ingress.stop_traffic();
    drain();
    egress.hold = 8'hFF;
    pulse_core_reset(64);
    wait_ready();
    for (int p = 0; p < PORTS; p++) ingress.push(p, p, 4);
    cycles(300);
    if (ingress.queued() > 0 || ingress.busy_lanes() > 0)
      fail("sent run: the cells were not all sent into the core within 300 cycles");
    for (int d = 0; d < PORTS; d++) begin
      egress.hold[d] = 0;
      @(posedge core_clk);
    end
    while (egr_last == 0) @(posedge core_clk);
    fork
      begin
        repeat (SENT_RESET_AT) @(posedge core_clk);
        #(period_ns * 0.41);
        core_rst_n = 0;
        repeat (64) @(posedge core_clk);
        #(period_ns * 0.41);
        core_rst_n = 1;
      end
      begin
        // egr_last as the egress block saw it in each cycle, until egr_ready fell
        do begin
          last_seen.push_back(egr_last != 0);
          @(posedge core_clk);
        end while (egr_ready);
      end
    join
    gap = -1;
    for (int i = 0; i < last_seen.size(); i++)
      if (!last_seen[i] && gap < 0) gap = i;
    $display("core reset in a run of cells leaving: %0d cycles with egr_last, egr_ready fell in cycle %0d of the run, first gap %0d",
             last_seen.sum() with (int'(item)), last_seen.size(), gap);
    if (gap >= 0)
      fail($sformatf("sent run: no egr_last in cycle %0d of %0d before egr_ready fell", gap, last_seen.size()));
    wait_ready();
    drain();
    for (int d = 0; d < PORTS; d++) cfg_check(A_SENT + 8'(d));
  endtask

  // Core resets that meet a loss and a parity error. LOST and PARITY read 0 once a core
  // reset is over (interface, Resets). With only plane k enabled, TIMEOUT 1 and both
  // injections armed on port p and plane k, port p sends two cells to egress port d: the
  // first is dropped, and the second carries bad parity on its data beat 0 and, once its
  // header is checked, has the first declared lost (interface, Reorder window). Every
  // trial uses the same p, k and d, answers credits at once and pushes the two cells in
  // the same cycle modulo 64 after gnt_ready rose, so that both events come in every trial
  // at the same distance from the cycle in which the second cell's first beat is sent. The
  // first trial lets core_rst_n fall EVENT_RESET_AT cycles after the bench saw that beat
  // go out, and each later trial one cycle later, which moves the reset's arrival at the
  // logic one cycle at a time across both events. With this design's latency the parity
  // error comes in the last cycle before the arrival in trial 2, and the loss in one of
  // trials 6 to 13, by the plane and the phase of the header check; the sweep leaves two
  // trials on each side. Every trial then reads LOST and PARITY of port d, which must read
  // 0.
  localparam int EVENT_RESET_AT = 8;
  localparam int EVENT_TRIALS   = 16;

  task automatic late_event_resets();
    int saved_answer = ingress.slow_answer;
    int p = random.below(PORTS);
    int k = random.below(PLANES);
    int d = random.below(PORTS);
    int l = PLANES * p + k;
    ingress.stop_traffic();
    drain();
    ingress.slow_answer = 0;
    for (int t = 0; t < EVENT_TRIALS; t++) begin
      int     n = 0;
      longint sent;
      cfg_write(A_PLANE_EN, 32'(1 << k));
      cfg_write(A_TIMEOUT, 1);
      cfg_write(A_INJECT, inject_value(1, 1, p, k));
      while ((core_cycle - ready_cycle) % 64 != 0) @(posedge core_clk);
      ingress.push(p, d, 2);
      // The second cell's first beat: the lane carries a cell again after the dropped one
      while (!(ingress.lane_cell[l] != null && ingress.voq[p][d].size() == 0 && ingress.lane_beat[l] == 1) && n < 500) begin
        @(posedge core_clk);
        n++;
      end
      if (n >= 500) fail($sformatf("event trial %0d: the second cell of port %0d sent no beat on plane %0d", t, p, k));
      sent = core_cycle;
      repeat (EVENT_RESET_AT + t) @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 0;
      $display("event trial %0d: port %0d plane %0d to egress %0d, core_rst_n fell %0d cycles after the first beat (cycle %0d)",
               t, p, k, d, core_cycle - sent, core_cycle);
      repeat (64) @(posedge core_clk);
      #(period_ns * 0.41);
      core_rst_n = 1;
      wait_ready();
      cfg_check(A_LOST + 8'(d));
      cfg_check(A_PARITY + 8'(d));
    end
    ingress.slow_answer = saved_answer;
  endtask

  // Both resets together, from random points of traffic and access
  task automatic test_both_reset();
    for (int i = 0; i < 3; i++) begin
      foreach (ingress.load[p]) ingress.load[p] = random.below(200);
      if (random.chance(500)) ingress.fill[random.below(PORTS)][random.below(PORTS)] = 3;
      egress.delay_max = random.below(4);
      cycles(300 + random.below(400));
      fork
        if (random.chance(700)) cfg_write(random.chance(500) ? A_TIMEOUT : A_PLANE_EN, 32'h0000_0081 + random.below(32'h700));
        begin
          int skew = random.below(9000);
          int core_low = 64 + random.below(80);
          int cfg_low = 4 + random.below(5);
          #((12000 + random.below(60000)) * 1ps);
          fork
            begin
              #(random.below(2) * skew * 1ps);
              core_rst_n = 0;
              repeat (core_low) @(posedge core_clk);
              #(period_ns * 0.3);
              core_rst_n = 1;
            end
            begin
              #(random.below(2) * skew * 1ps);
              cfg_rst_n = 0;
              repeat (cfg_low) @(posedge cfg_clk);
              #3.3;
              cfg_rst_n = 1;
            end
          join
        end
      join
      // The access in progress is abandoned, and the next one goes out as soon as the
      // cfg side allows, held until the core is out of reset
      model.settle_reset_values();
      cfg_check(A_TIMEOUT);
      cfg_check(A_PLANE_EN);
      cfg_check(A_ID);
      wait_ready();
    end
    cycles(600);
  endtask

  // Run selection
  function automatic longint unsigned name_seed(string name);
    longint unsigned h = 64'hCBF2_9CE4_8422_2325;
    foreach (name[i]) h = (h ^ name[i]) * 64'h0000_0100_0000_01B3;
    return h;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = name_seed(test_name);
    model   = new(seed);
    ingress = new(model, seed + 1);
    egress  = new(model, seed + 2);
    random  = new(seed + 3);
    case (test_name)
      "workload", "cfg_reset", "both_reset":                       watchdog_cycles = 10000;
      "core_reset":                                                watchdog_cycles = 30000;
      "bist":                                                      watchdog_cycles = 28000;
      "single_flow":                                               watchdog_cycles = 12000;
      "errors":                                                    watchdog_cycles = 14000;
      "planes", "reset_sweep":                                     watchdog_cycles = 16000;
      "drops":                                                     watchdog_cycles = 26000;
      default:                                                     watchdog_cycles = 20000;
    endcase
    if (test_name == "workload" && $value$plusargs("window=%d", watchdog_cycles))
      watchdog_cycles += 7000;

    case (test_name)
      "ordering": begin
        ingress.slow_answer     = 300;
        ingress.skip_beat       = 60;
        egress.initial_credits  = 4 + random.below(60);
        egress.delay_max        = 6;
        egress.stall            = 150;
      end
      "core_reset", "both_reset": ingress.slow_answer = 200;
      default: ;
    endcase

    $display("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "workload":    test_workload();
      "single_flow": test_single_flow();
      "ordering":    test_ordering();
      "drops":       test_drops();
      "errors":      test_errors();
      "planes":      test_planes();
      "bist":        test_bist();
      "plane_order": test_plane_order();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      "both_reset":  test_both_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (counters_to_check.size() == 0 && test_name != "ordering") begin
      check_later(A_GRANTED, random.below(PORTS));
      check_later(A_SENT, random.below(PORTS));
    end
    check_counters();
    model.final_check();
    $display("%0d cells granted, %0d beats sent, %0d cells out, %0d cycles", ingress.grants, ingress.beats,
             egress.cells_out, core_cycle);
    finished = 1;
    $finish;
  end

  always @(posedge core_clk)
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      $finish;
    end

  final begin
    if (!finished && errors == 0) fail("run ended early");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end
