// Self-checking testbench of the plane tile
`timescale 1ns/1ps
`include "bfe_defs.vh"

module plane_tb;

  localparam int BUF_DEPTH = `BFE_BUF_DEPTH;
  localparam int CELL_BEATS = 33;
  localparam int LATENCY_LIMIT = 9;
  localparam int NEED_PERMILLE = 520;
  localparam int STALL_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 5000;

  // Destination policies
  localparam int DEST_UNIFORM = 0;
  localparam int DEST_HOT = 1;
  localparam int DEST_NEIGHBOUR = 2;
  localparam int DEST_LIST = 3;
  localparam int DEST_ONE = 4;

  // Tile ports
  logic         clk;
  logic         rst_n;
  logic [2:0]   plane_id;
  logic [1:0]   scan_out;
  logic [159:0] lane_in;
  logic [7:0]   lane_credit;
  logic [159:0] lane_out;

  plane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .plane_id    (plane_id),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .lane_in     (lane_in),
    .lane_credit (lane_credit),
    .lane_out    (lane_out)
  );

  // Run settings
  string       test;
  string       sender;
  int          seed;
  int          id_strap;
  real         period_ns;
  int          watchdog_cycles;
  int          window_cycles;
  int unsigned rng;
  int unsigned salt;

  // Traffic controls, written by the scenario at the falling edge
  bit          allow_new;
  bit          grant_rule;
  bit          idle_garbage;
  bit          parity_flips;
  int          gap_permille;
  int          pause_permille;
  int          dest_policy;
  int          hot_dest;
  int          quota [8];
  int          dest_list [8][$];

  // Sender state, one set per input
  bit          busy [8];
  int          cell_dest [8];
  int          cell_seq [8];
  int          cell_index [8];
  int          credit [8];
  int          grant_wait [8];
  int          pause [8];
  int          next_seq [8];
  logic [7:0]  credit_delayed;
  int          credit_empty_events;

  // Scoreboard
  bit          pending [8][1024];
  int          pending_dest [8][1024];
  int          outstanding;
  int          cells_sent;
  int          cells_delivered;
  int          cells_abandoned;
  int          sent_cycle [$];
  int          arrival_src [$];
  int          latency_min;
  int          latency_max;

  // Output monitors
  bit          open [8];
  int          open_src [8];
  int          open_seq [8];
  int          open_index [8];
  int          window_start;
  int          window_end;
  int          window_beats [8];

  int          now;
  bit          failed;
  bit          latency_run;
  int          last_beat_cycle;
  logic [2:0]  reset_history;

  // Pseudo-random numbers
  function automatic int draw(int n);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng % n);
  endfunction

  function automatic logic [31:0] mix(int src, int seq, int index);
    logic [31:0] x;
    x = salt ^ (src * 32'h9E3779B1) ^ (seq * 32'h85EBCA77) ^ (index * 32'hC2B2AE3D);
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    x *= 32'h297A2D39;
    x ^= x >> 15;
    return x;
  endfunction

  // Beat of a cell, index 0 being the header. About one beat in 16 carries
  // inverted parity on purpose, because the plane must pass parity through.
  function automatic logic [19:0] cell_beat(int src, int seq, int dest, int index);
    logic [31:0] hash;
    logic [15:0] data;
    logic        flip;
    hash = mix(src, seq, index);
    flip = parity_flips && hash[31:28] == 4'd0;
    if (index == 0)
      data = {seq[9:0], src[2:0], dest[2:0]};
    else
      data = hash[15:0];
    return {^data ^ flip, index == CELL_BEATS - 1, index == 0, 1'b1, data};
  endfunction

  // Code after a failure still runs until the next wait, so only the first one prints
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR: cycle %0d: %s", now, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("%s", message);
  endfunction

  // Every output once, in random order
  function automatic void shuffle_round(int src);
    int order [8];
    for (int d = 0; d < 8; d++)
      order[d] = d;
    for (int d = 7; d > 0; d--) begin
      int k = draw(d + 1);
      int t = order[d];
      order[d] = order[k];
      order[k] = t;
    end
    for (int d = 0; d < 8; d++)
      dest_list[src].push_back(order[d]);
  endfunction

  // Destination choice
  function automatic int choose_dest(int src);
    int dest;
    case (dest_policy)
      DEST_HOT:       dest = draw(4) == 0 ? draw(8) : hot_dest;
      DEST_NEIGHBOUR: dest = (src + draw(2)) % 8;
      DEST_LIST:      dest = dest_list[src].pop_front();
      DEST_ONE:       dest = hot_dest;
      default:        dest = draw(8);
    endcase
    return dest;
  endfunction

  // With idle_garbage an idle lane carries random bits under valid low
  function automatic logic [19:0] idle_beat();
    if (!idle_garbage)
      return 20'h0;
    return 20'(draw(1 << 20)) & ~20'h10000;
  endfunction

  // Gaps and pauses between beats
  function automatic bit hold(int src);
    if (grant_rule)
      return 0;
    if (pause[src] > 0) begin
      pause[src]--;
      return 1;
    end
    if (draw(1000) < pause_permille) begin
      pause[src] = 10 + draw(60);
      return 1;
    end
    return draw(1000) < gap_permille;
  endfunction

  function automatic void start_cell(int src);
    busy[src] = 1;
    cell_dest[src] = choose_dest(src);
    cell_seq[src] = next_seq[src];
    next_seq[src] = (next_seq[src] + 1) % 1024;
    cell_index[src] = 0;
    if (quota[src] > 0)
      quota[src]--;
  endfunction

  // Everything in flight is dropped, as the sender does in reset
  function automatic void abandon();
    for (int p = 0; p < 8; p++) begin
      if (open[p])
        cells_abandoned++;
      busy[p] = 0;
      credit[p] = BUF_DEPTH;
      grant_wait[p] = 0;
      pause[p] = 0;
      open[p] = 0;
      for (int s = 0; s < 1024; s++)
        if (pending[p][s]) begin
          pending[p][s] = 0;
          cells_abandoned++;
        end
    end
    outstanding = 0;
    sent_cycle.delete();
  endfunction

  // One output beat, seen in cycle now - 1
  function automatic void check_output(int dest, logic [19:0] beat);
    logic [19:0] expected;
    int src;
    int seq;
    int latency;

    if (!beat[16])
      return;
    last_beat_cycle = now;
    if (now > window_start && now <= window_end)
      window_beats[dest]++;

    if (beat[17]) begin
      src = int'(beat[5:3]);
      seq = int'(beat[15:6]);
      if (open[dest])
        fail($sformatf("output %0d: header of src %0d seq %0d inside the cell of src %0d seq %0d",
                       dest, src, seq, open_src[dest], open_seq[dest]));
      if (!pending[src][seq])
        fail($sformatf("output %0d: header %h of a cell that is not in flight", dest, beat));
      if (pending_dest[src][seq] != dest)
        fail($sformatf("output %0d: cell src %0d seq %0d was sent to output %0d",
                       dest, src, seq, pending_dest[src][seq]));
      pending[src][seq] = 0;
      if (dest == hot_dest && dest_policy == DEST_ONE)
        arrival_src.push_back(src);
      open[dest] = 1;
      open_src[dest] = src;
      open_seq[dest] = seq;
      open_index[dest] = 0;
    end else if (!open[dest]) begin
      fail($sformatf("output %0d: beat %h outside a cell", dest, beat));
    end

    expected = cell_beat(open_src[dest], open_seq[dest], dest, open_index[dest]);
    if (beat !== expected)
      fail($sformatf("output %0d: beat %0d of src %0d seq %0d is %h, expected %h",
                     dest, open_index[dest], open_src[dest], open_seq[dest], beat, expected));

    if (latency_run) begin
      if (sent_cycle.size() == 0)
        fail("latency: beat without a send time");
      latency = now - 1 - sent_cycle.pop_front();
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("output %0d: beat %0d took %0d cycles", dest, open_index[dest], latency));
    end

    open_index[dest]++;
    if (beat[18]) begin
      open[dest] = 0;
      outstanding--;
      cells_delivered++;
    end
  endfunction

  // One input, driven for cycle now
  function automatic logic [19:0] send(int src, bit pulse);
    logic [19:0] beat;

    if (pulse) begin
      credit[src]++;
      if (credit[src] > BUF_DEPTH)
        fail($sformatf("input %0d: credit pulse with no beat in the stage-1 buffer", src));
    end

    beat = idle_beat();

    // Under the grant rule a lane takes a new cell only when it is idle and
    // its stage-1 buffer is empty (all credits back). The credits arrive one
    // register late, and the grant, the ingress answer and data beat 0 take
    // four more cycles, so the header goes out three edges after the decision.
    if (grant_wait[src] > 0) begin
      grant_wait[src]--;
      if (grant_wait[src] == 0)
        start_cell(src);
    end else if (!busy[src] && allow_new && quota[src] != 0) begin
      if (!grant_rule)
        start_cell(src);
      else if (credit[src] == BUF_DEPTH)
        grant_wait[src] = 3;
    end

    if (busy[src] && credit[src] > 0 && !hold(src)) begin
      if (cell_index[src] == 0) begin
        if (pending[src][cell_seq[src]])
          fail($sformatf("input %0d: sequence %0d still in flight", src, cell_seq[src]));
        pending[src][cell_seq[src]] = 1;
        pending_dest[src][cell_seq[src]] = cell_dest[src];
        outstanding++;
        cells_sent++;
      end
      beat = cell_beat(src, cell_seq[src], cell_dest[src], cell_index[src]);
      if (latency_run)
        sent_cycle.push_back(now);
      credit[src]--;
      if (credit[src] == 0)
        credit_empty_events++;
      cell_index[src]++;
      if (cell_index[src] == CELL_BEATS)
        busy[src] = 0;
    end
    return beat;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle by cycle
  always @(posedge clk) begin
    logic [159:0] drive;
    logic [7:0]   pulses;

    now++;
    reset_history = {reset_history[1:0], rst_n};

    // The tile registers rst_n once, so its outputs are reset from the third edge on
    if (now > 4 && !reset_history[2] && (lane_out & {8{20'h10000}}) != 0)
      fail($sformatf("lane_out %h valid in reset", lane_out));

    if (reset_history != 3'b111) begin
      abandon();
      for (int p = 0; p < 8; p++)
        drive[20*p +: 20] = idle_beat();
    end else begin
      for (int d = 0; d < 8; d++)
        check_output(d, lane_out[20*d +: 20]);
      pulses = grant_rule ? credit_delayed : lane_credit;
      for (int p = 0; p < 8; p++)
        drive[20*p +: 20] = send(p, pulses[p]);
      if (outstanding > 0 && now - last_beat_cycle > STALL_LIMIT)
        fail($sformatf("no output beat for %0d cycles with %0d cells in flight", STALL_LIMIT, outstanding));
    end

    lane_in <= drive;
    credit_delayed <= lane_credit;

    if (now > watchdog_cycles)
      fail("watchdog");
  end

  // Scenario helpers, all at the falling edge
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < 8; p++)
      if (busy[p] || grant_wait[p] > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit plane_empty();
    if (outstanding != 0 || !senders_idle())
      return 0;
    for (int p = 0; p < 8; p++)
      if (open[p] || credit[p] != BUF_DEPTH)
        return 0;
    return 1;
  endfunction

  task automatic wait_quotas();
    bit left;
    do begin
      cycles(1);
      left = !senders_idle();
      for (int p = 0; p < 8; p++)
        if (quota[p] != 0)
          left = 1;
    end while (left);
  endtask

  task automatic drain();
    int waited;
    allow_new = 0;
    waited = 0;
    while (!plane_empty()) begin
      cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT)
        fail($sformatf("drain: %0d cells in flight, credits %p, open outputs %p",
                       outstanding, credit, open));
    end
    cycles(20);
    if (!plane_empty())
      fail("drain: traffic after the plane was empty");
  endtask

  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    cycles(3);
  endtask

  task automatic set_quotas(int n);
    for (int p = 0; p < 8; p++)
      quota[p] = n;
  endtask

  // Routing: every input to every output, in a shuffled order
  task automatic run_routing();
    int rounds = 8;
    dest_policy = DEST_LIST;
    gap_permille = 100;
    pause_permille = 5;
    for (int p = 0; p < 8; p++)
      for (int r = 0; r < rounds; r++)
        shuffle_round(p);
    set_quotas(rounds * 8);
    allow_new = 1;
    wait_quotas();
    drain();
    if (cells_delivered != 64 * rounds)
      fail($sformatf("routing: %0d cells delivered of %0d", cells_delivered, 64 * rounds));
    check_fairness(12);
  endtask

  // Latency: one cell at a time on an idle plane, each pair once
  task automatic run_latency();
    int pairs [64];
    dest_policy = DEST_LIST;
    for (int k = 0; k < 64; k++)
      pairs[k] = k;
    for (int k = 63; k > 0; k--) begin
      int j = draw(k + 1);
      int t = pairs[k];
      pairs[k] = pairs[j];
      pairs[j] = t;
    end
    allow_new = 1;
    for (int k = 0; k < 64; k++) begin
      int src = pairs[k] / 8;
      gap_permille = k < 32 ? 0 : 250;
      dest_list[src].push_back(pairs[k] % 8);
      quota[src] = 1;
      wait_quotas();
      while (!plane_empty())
        cycles(1);
      cycles(4);
    end

    // Trains of cells, each header right behind the tail before it
    gap_permille = 0;
    dest_policy = DEST_ONE;
    for (int src = 0; src < 8; src++) begin
      hot_dest = draw(8);
      quota[src] = 3;
      wait_quotas();
      while (!plane_empty())
        cycles(1);
      cycles(4);
    end
    drain();
    note($sformatf("latency: %0d to %0d cycles from lane_in to lane_out", latency_min, latency_max));
    note($sformatf("FIGURE plane_latency_cycles %0d", latency_max));
    if (cells_delivered != 64 + 24)
      fail($sformatf("latency: %0d cells delivered of %0d", cells_delivered, 64 + 24));
  endtask

  // Every input sends its cells to one output. Round robin at each stage
  // gives each input one cell in eight there, so we allow one in sixteen over
  // the stretch where every input still has cells waiting.
  task automatic check_fairness(int cells);
    int seen [8];
    dest_policy = DEST_ONE;
    gap_permille = 0;
    pause_permille = 0;
    hot_dest = draw(8);
    for (int round = 0; round < 8; round++) begin
      hot_dest = (hot_dest + 5) % 8;
      arrival_src.delete();
      set_quotas(cells);
      allow_new = 1;
      wait_quotas();
      drain();
      for (int first = 8; first + 16 <= 6 * cells; first++) begin
        for (int p = 0; p < 8; p++)
          seen[p] = 0;
        for (int k = first; k < first + 16; k++)
          seen[arrival_src[k]] = 1;
        for (int p = 0; p < 8; p++)
          if (!seen[p])
            fail($sformatf("output %0d: input %0d missing from cells %0d to %0d of a hot spot",
                           hot_dest, p, first, first + 15));
      end
    end
  endtask

  // Credits: gaps, pauses and hot spots, so the buffers fill and drain
  task automatic run_credits();
    int gaps [4] = '{0, 300, 50, 600};
    int policies [4] = '{DEST_UNIFORM, DEST_HOT, DEST_NEIGHBOUR, DEST_HOT};
    idle_garbage = 1;
    set_quotas(-1);
    allow_new = 1;
    for (int phase = 0; phase < 8; phase++) begin
      gap_permille = gaps[phase % 4];
      pause_permille = phase < 4 ? 0 : 20;
      dest_policy = policies[phase % 4];
      hot_dest = draw(8);
      cycles(700);
    end
    drain();
    note($sformatf("credits: %0d cells, %0d times a credit count reached zero", cells_delivered, credit_empty_events));
    if (credit_empty_events == 0)
      fail("credits: no credit count ever reached zero");
  endtask

  // Reset in mid-traffic, then fresh cells
  task automatic run_reset();
    int delivered_before;
    idle_garbage = 1;
    gap_permille = 80;
    set_quotas(-1);
    allow_new = 1;
    for (int k = 0; k < 4; k++) begin
      dest_policy = k % 2 ? DEST_HOT : DEST_UNIFORM;
      hot_dest = draw(8);
      cycles(300 + draw(600));
      if (outstanding == 0)
        fail("reset: no cell in flight when the reset came");
      pulse_reset(3 + draw(8));
    end
    delivered_before = cells_delivered;
    dest_policy = DEST_UNIFORM;
    cycles(1500);
    drain();
    note($sformatf("reset: %0d cells abandoned, %0d delivered after the last reset",
                   cells_abandoned, cells_delivered - delivered_before));
    if (cells_delivered - delivered_before < 100)
      fail("reset: too few cells after the last reset");
  endtask

  // Saturation: a cell always waiting at every input, uniform destinations
  task automatic run_saturation();
    int worst;
    string figure;
    grant_rule = sender == "grant";
    dest_policy = DEST_UNIFORM;
    set_quotas(-1);
    allow_new = 1;
    window_start = now + 1000;
    window_end = window_start + window_cycles;
    cycles(window_end - now + 1);
    drain();
    worst = 1000;
    for (int d = 0; d < 8; d++) begin
      int permille = window_beats[d] * 1000 / window_cycles;
      note($sformatf("output %0d: %0d beats per 1000 cycles", d, permille));
      if (permille < worst)
        worst = permille;
    end
    figure = grant_rule ? "plane_out_min_permille_grant" : "plane_out_min_permille";
    note($sformatf("saturation: %s sender, BUF_DEPTH %0d, %0d cycles measured", sender, BUF_DEPTH, window_cycles));
    note($sformatf("FIGURE %s %0d", figure, worst));
    if (worst < NEED_PERMILLE)
      fail($sformatf("saturation: worst output carries %0d beats per 1000 cycles, %0d needed", worst, NEED_PERMILLE));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "routing";
    if (!$value$plusargs("sender=%s", sender))
      sender = "ideal";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("plane_id=%d", id_strap))
      id_strap = 0;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 500000;
    watchdog_cycles = test == "saturation" ? window_cycles + 12000 : 40000;

    rng = 32'h1234567 ^ (seed * 32'h9E3779B9);
    if (rng == 0)
      rng = 1;
    salt = rng;
    plane_id = id_strap[2:0];
    rst_n = 1'b0;
    lane_in = '0;
    credit_delayed = '0;
    reset_history = '0;
    now = 0;
    failed = 0;
    latency_run = test == "latency";
    last_beat_cycle = 0;
    window_start = 0;
    window_end = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    allow_new = 0;
    grant_rule = 0;
    idle_garbage = 0;
    parity_flips = test != "saturation";
    gap_permille = 0;
    pause_permille = 0;
    dest_policy = DEST_UNIFORM;
    hot_dest = 0;
    credit_empty_events = 0;
    cells_sent = 0;
    cells_delivered = 0;
    cells_abandoned = 0;
    for (int p = 0; p < 8; p++) begin
      quota[p] = 0;
      next_seq[p] = 0;
      window_beats[p] = 0;
      open_src[p] = 0;
      open_seq[p] = 0;
      open_index[p] = 0;
      cell_dest[p] = 0;
      cell_seq[p] = 0;
      cell_index[p] = 0;
    end
    abandon();
    cells_abandoned = 0;

    $display("plane bench: test %s, seed %0d, plane_id %0d, BUF_DEPTH %0d, period %0.4f ns",
             test, seed, id_strap, BUF_DEPTH, period_ns);
    cycles(16);
    rst_n = 1'b1;
    cycles(4);

    case (test)
      "routing":    run_routing();
      "latency":    run_latency();
      "credits":    run_credits();
      "reset":      run_reset();
      "saturation": run_saturation();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    note($sformatf("%0d cells sent, %0d delivered, %0d abandoned in reset, %0d cycles",
                   cells_sent, cells_delivered, cells_abandoned, now));
    note("BENCH PASS");
    $finish;
  end

endmodule
