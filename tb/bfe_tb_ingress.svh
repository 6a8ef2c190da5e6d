// Ingress block: virtual output queues, lane credits and beats
class ingress_block;
  bfe_model  model;
  rng        random;

  // Traffic sources
  int        fill[PORTS][PORTS] = '{default: '{default: 0}};
  int        load[PORTS]        = '{default: 0};
  bit [7:0]  dest_mask[PORTS]   = '{default: 0};
  int        hot_dest           = 0;
  int        hot_share          = 0;
  bfe_cell   voq[PORTS][PORTS][$];

  // Lanes, numbered 8p+k
  bfe_cell   lane_cell[LANES];
  int        lane_beat[LANES]     = '{default: 0};
  int        credit_now[LANES]    = '{default: 0};
  int        credit_soon[LANES]   = '{default: 0};
  int        credit_cycles[LANES] = '{default: 0};
  bit        lane_overdue[LANES]  = '{default: 0};
  longint    hold_until[LANES]    = '{default: 0};
  int        hold_after[LANES]    = '{default: 0};

  // Pacing: credits answered in the second cycle, and beats left out, per mille
  int        slow_answer = 0;
  int        skip_beat   = 0;

  // Holds on the next grant of a flow
  typedef struct {
    int src;
    int dest;
    bit whole;
    int beats;
    int cycles;
  } hold_t;
  hold_t     holds[$];

  bit [63:0] req_now            = 0;
  bit [15:0] req_history[LANES] = '{default: 0};
  longint    grants             = 0;
  longint    beats              = 0;

  function new(bfe_model model, longint unsigned seed);
    this.model = model;
    random     = new(seed);
    hot_dest   = -1;
    foreach (fill[p, d]) fill[p][d] = 0;
    foreach (load[p]) begin
      load[p]      = 0;
      dest_mask[p] = 8'hFF;
    end
    abandon_lanes();
  endfunction

  function void abandon_lanes();
    foreach (lane_cell[l]) begin
      lane_cell[l]     = null;
      lane_beat[l]     = 0;
      credit_now[l]    = 0;
      credit_soon[l]   = 0;
      credit_cycles[l] = 0;
      lane_overdue[l]  = 0;
      hold_until[l]    = 0;
      hold_after[l]    = BEATS;
    end
  endfunction

  function void push(int src, int dest, int count = 1);
    repeat (count) voq[src][dest].push_back(model.new_cell(src, dest));
  endfunction

  function void stop_traffic();
    foreach (fill[p, d]) fill[p][d] = 0;
    foreach (load[p]) load[p] = 0;
  endfunction

  function void saturate(bit [7:0] ports, int depth = 3);
    foreach (fill[p, d]) fill[p][d] = ports[p] ? depth : 0;
  endfunction

  function void hold_next(int src, int dest, bit whole, int beats, int cycles);
    hold_t h;
    h.src    = src;
    h.dest   = dest;
    h.whole  = whole;
    h.beats  = beats;
    h.cycles = cycles;
    holds.push_back(h);
  endfunction

  function int queued(int src = -1);
    int n = 0;
    foreach (voq[p, d])
      if (src < 0 || src == p) n += voq[p][d].size();
    return n;
  endfunction

  function int busy_lanes(int src = -1);
    int n = 0;
    foreach (lane_cell[l])
      if (lane_cell[l] != null && (src < 0 || l / PLANES == src)) n++;
    return n;
  endfunction

  // Every lane of an idle ingress port holds its four credits again
  function void check_idle_credits();
    foreach (lane_cell[l])
      if (lane_cell[l] == null && credit_now[l] + credit_soon[l] != 4)
        fail($sformatf("lane %0d (port %0d plane %0d) holds %0d credits when idle, not 4",
                       l, l / PLANES, l % PLANES, credit_now[l] + credit_soon[l]));
  endfunction

  function int pick_dest(int p);
    int d;
    if (hot_dest >= 0 && dest_mask[p][hot_dest] && random.chance(hot_share)) return hot_dest;
    if (dest_mask[p] == 0) return -1;
    do d = random.below(PORTS); while (!dest_mask[p][d]);
    return d;
  endfunction

  // One core cycle: inputs are the core's outputs of the cycle just ended,
  // outputs are driven for the next one
  function void step(bit ready, bit [7:0] gnt_valid, bit [23:0] gnt_plane, bit [23:0] gnt_dest,
                     bit [63:0] gnt_credit, output bit [63:0] ing_req, output bit [63:0] ing_valid,
                     output bit [1023:0] ing_data);
    ing_valid = 0;
    ing_data  = 0;

    // Sources
    foreach (fill[p, d])
      while (voq[p][d].size() < fill[p][d]) push(p, d);
    foreach (load[p])
      if (load[p] > 0 && random.chance(load[p])) begin
        int d = pick_dest(p);
        if (d >= 0 && voq[p][d].size() < 16) push(p, d);
      end

    if (!ready) begin
      abandon_lanes();
      ing_req = drive_req();
      return;
    end

    // Credits, usable in the next cycle or, when answered slowly, the one after
    for (int l = 0; l < LANES; l++) begin
      credit_now[l] += credit_soon[l];
      credit_soon[l] = 0;
      if (gnt_credit[l]) begin
        if (random.chance(slow_answer)) credit_soon[l]++;
        else credit_now[l]++;
      end
      if (credit_now[l] + credit_soon[l] > 4)
        fail($sformatf("lane %0d (port %0d plane %0d) holds %0d credits, more than 4",
                       l, l / PLANES, l % PLANES, credit_now[l] + credit_soon[l]));
    end

    // Grants
    for (int p = 0; p < PORTS; p++)
      if (gnt_valid[p]) take_grant(p, gnt_plane[3*p +: 3], gnt_dest[3*p +: 3]);

    // Beats
    for (int l = 0; l < LANES; l++) begin
      bfe_cell c = lane_cell[l];
      bit  send;
      if (c == null) continue;
      if (credit_now[l] + credit_soon[l] > 0) credit_cycles[l]++;
      if (credit_cycles[l] > 256 && !lane_overdue[l]) begin
        lane_overdue[l] = 1;
        fail($sformatf("ingress: cell %0d on lane %0d not sent within 256 cycles of its grant", c.id, l));
      end
      send = credit_now[l] > 0;
      if (cycle < hold_until[l] && lane_beat[l] >= hold_after[l]) send = 0;
      if (send && credit_cycles[l] < 200 && random.chance(skip_beat)) send = 0;
      if (!send) continue;
      ing_valid[l]          = 1;
      ing_data[16*l +: 16]  = c.beat[lane_beat[l]];
      credit_now[l]--;
      lane_beat[l]++;
      beats++;
      if (lane_beat[l] == BEATS) begin
        model.beats_done(c);
        lane_cell[l] = null;
        lane_beat[l] = 0;
      end
    end

    ing_req = drive_req();
  endfunction

  function void take_grant(int p, int k, int d);
    int  l    = PLANES * p + k;
    int  b    = PLANES * p + d;
    bit  late = 0;
    bfe_cell c;

    grants++;
    if (req_history[b][15:1] == 0)
      fail($sformatf("port %0d granted for dest %0d, which it did not request in the cycles before", p, d));
    if (voq[p][d].size() == 0) begin
      fail($sformatf("port %0d granted for dest %0d, but it holds no cell for it", p, d));
      return;
    end
    if (lane_cell[l] != null) begin
      fail($sformatf("port %0d granted on plane %0d while the lane still carries cell %0d (beat %0d)",
                     p, k, lane_cell[l].id, lane_beat[l]));
      return;
    end

    c = voq[p][d].pop_front();
    lane_cell[l]     = c;
    lane_beat[l]     = 0;
    credit_cycles[l] = 0;
    lane_overdue[l]  = 0;
    hold_until[l]    = 0;
    hold_after[l]    = BEATS;
    foreach (holds[i])
      if (holds[i].src == p && holds[i].dest == d) begin
        hold_until[l] = cycle + holds[i].cycles;
        hold_after[l] = holds[i].whole ? 0 : holds[i].beats;
        late          = holds[i].whole;
        holds.delete(i);
        break;
      end
    model.grant(c, k, late);
  endfunction

  function bit [63:0] drive_req();
    bit [63:0] req;
    foreach (voq[p, d]) req[PLANES*p + d] = voq[p][d].size() > 0;
    foreach (req_history[b]) req_history[b] = {req_history[b][14:0], req_now[b]};
    req_now = req;
    return req;
  endfunction
endclass
