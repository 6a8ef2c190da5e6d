// Reference model of the switching core, at the level of granted cells
`ifndef BFE_MODEL_SV
`define BFE_MODEL_SV

package bfe_model_pkg;

  localparam int PORTS    = 8;
  localparam int PLANES   = 8;
  localparam int LANES    = PORTS * PLANES;
  localparam int BEATS    = 32;
  localparam int WORDS    = 8;
  localparam int SEQ_MOD  = 1024;
  localparam int WINDOW   = 64;
  localparam int CREDITS  = 32;
  localparam int MAX_AGE  = 4096;

  // Register map
  localparam bit [7:0] A_ID         = 8'h00;
  localparam bit [7:0] A_PLANE_EN   = 8'h01;
  localparam bit [7:0] A_TIMEOUT    = 8'h02;
  localparam bit [7:0] A_INJECT     = 8'h03;
  localparam bit [7:0] A_BIST_START = 8'h04;
  localparam bit [7:0] A_BIST_STATE = 8'h05;
  localparam bit [7:0] A_BIST_FAIL  = 8'h06;
  localparam bit [7:0] A_GRANTED    = 8'h10;
  localparam bit [7:0] A_SENT       = 8'h20;
  localparam bit [7:0] A_LOST       = 8'h28;
  localparam bit [7:0] A_DROPPED    = 8'h30;
  localparam bit [7:0] A_PARITY     = 8'h38;

  localparam bit [31:0] ID_VALUE      = 32'h0BFE_0100;
  localparam bit [31:0] INJECT_MASK   = 32'h0000_0773;
  localparam bit [31:0] TIMEOUT_RESET = 32'h0000_0400;

  typedef enum int {C_GRANTED, C_SENT, C_LOST, C_DROPPED, C_PARITY} counter_t;

  // What the model expects of a granted cell
  typedef enum int {
    FATE_SEND,   // leaves its egress port once, in order
    FATE_DROP,   // taken by an injected drop, never leaves
    FATE_LATE    // declared lost while held back, then dropped as late
  } fate_t;

  longint unsigned cycle  = 0;
  int unsigned     errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, msg);
    else if (errors == 41)
      $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
  endfunction

  // xorshift64*, so that a seed gives the same run on every simulator
  class rng;
    longint unsigned state = 0;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      longint unsigned x = state;
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      state = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      if (n <= 1) return 0;
      return next() % n;
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  class bfe_cell;
    int unsigned     id          = 0;
    int              src         = 0;
    int              dest        = 0;
    int              plane       = 0;
    int              seq         = 0;
    int              epoch       = 0;
    bit [15:0]       beat[BEATS] = '{default: 0};
    longint unsigned grant_cycle = 0;
    fate_t           fate        = FATE_SEND;
    bit              granted     = 0;
    bit              parity_hit  = 0;
    bit              aged        = 0;
    int              timeout_min = 0;

    function bit [63:0] word(int w);
      return {beat[4*w+3], beat[4*w+2], beat[4*w+1], beat[4*w]};
    endfunction
  endclass

  class bfe_model;
    rng              random;
    int unsigned     next_id = 0;
    int              epoch   = 0;
    bfe_cell         cells[int unsigned];
    bfe_cell         flow[PORTS][PORTS][$];
    int              seq_next[PORTS][PORTS] = '{default: '{default: 0}};

    // Register shadow, as seen by the core after each acknowledged write
    bit [7:0]        plane_en        = 0;
    bit [7:0]        plane_en_old    = 0;
    bit              plane_en_moving = 0;
    bit [15:0]       timeout         = 0;
    bit [31:0]       inject          = 0;
    bit [31:0]       inject_writing  = 0;
    bit              inject_moving   = 0;

    // A value that a register may also hold, after a write abandoned by a cfg reset
    bit              other_valid[bit [7:0]];
    bit [31:0]       other_value[bit [7:0]];

    // The write in progress on the register port
    bit              write_open      = 0;
    bit [7:0]        write_addr      = 0;
    bit [31:0]       write_data      = 0;
    longint          write_saved_min = 0;

    // Counters: events since reset, and the range of events that a clear removed
    longint          total[5][PORTS]       = '{default: '{default: 0}};
    longint          cleared_min[5][PORTS] = '{default: '{default: 0}};
    longint          cleared_max[5][PORTS] = '{default: '{default: 0}};

    // Cells admitted for each destination and not yet returned
    int              admitted[PORTS] = '{default: 0};
    int              pending_send    = 0;

    // Running totals that tests read
    longint          grants_for[PORTS]   = '{default: 0};
    longint          cells_from[PORTS]   = '{default: 0};
    int              drops_made          = 0;
    int              parity_made         = 0;
    longint          drop_cycle          = 0;
    longint          delivered_at[PORTS] = '{default: 0};

    // A test may forbid every grant for a while
    bit              forbid_all = 0;

    function new(longint unsigned seed);
      random  = new(seed);
      next_id = 1;
      epoch   = 0;
      reset_state();
    endfunction

    function void reset_state();
      foreach (flow[s, d]) begin
        foreach (flow[s][d][i]) flow[s][d][i].epoch = -1;
        flow[s][d].delete();
        seq_next[s][d] = 0;
      end
      plane_en        = 8'hFF;
      plane_en_old    = 8'hFF;
      plane_en_moving = 0;
      timeout         = TIMEOUT_RESET[15:0];
      inject          = 0;
      inject_writing  = 0;
      inject_moving   = 0;
      other_valid.delete();
      other_value.delete();
      foreach (total[c, i]) begin
        total[c][i]   = 0;
        cleared_min[c][i] = 0;
        cleared_max[c][i] = 0;
      end
      foreach (admitted[d]) begin
        admitted[d]   = 0;
        grants_for[d] = 0;
        cells_from[d] = 0;
      end
      pending_send = 0;
      forbid_all   = 0;
    endfunction

    // Every cell inside the core is lost, and the registers return to reset
    function void core_reset();
      int unsigned stale[$];
      epoch++;
      foreach (cells[id])
        if (cells[id].granted) stale.push_back(id);
      foreach (stale[i]) begin
        cells[stale[i]].epoch = -1;
        cells.delete(stale[i]);
      end
      reset_state();
      if (write_open) write_begin(write_addr, write_data);
    endfunction

    // Cells
    function bfe_cell new_cell(int src, int dest);
      bfe_cell c = new();
      c.id    = next_id++;
      c.src   = src;
      c.dest  = dest;
      c.epoch = epoch;
      foreach (c.beat[i]) c.beat[i] = random.next();
      c.beat[0] = c.id[15:0];
      c.beat[1] = c.id[31:16];
      cells[c.id] = c;
      return c;
    endfunction

    function void grant(bfe_cell c, int plane, bit held_late);
      int s = c.src;
      int d = c.dest;
      c.granted     = 1;
      c.plane       = plane;
      c.grant_cycle = cycle;
      c.seq         = seq_next[s][d];
      c.epoch       = epoch;
      c.fate        = held_late ? FATE_LATE : FATE_SEND;
      c.timeout_min = timeout_now();
      seq_next[s][d] = (seq_next[s][d] + 1) % SEQ_MOD;
      total[C_GRANTED][s]++;
      grants_for[d]++;

      if (forbid_all)
        fail($sformatf("port %0d granted (dest %0d, plane %0d) while every plane is disabled", s, d, plane));

      if (plane_en_moving ? !(plane_en[plane] | plane_en_old[plane]) : !plane_en[plane])
        fail($sformatf("port %0d granted on plane %0d, which PLANE_EN 0x%02h disables", s, plane, plane_en));

      // Injections, made on the next grant of that port on that plane
      if (inject_moving && (inject_hits(inject, s, plane) || inject_hits(inject_writing, s, plane)))
        fail($sformatf("bench: port %0d granted on plane %0d while INJECT was being written", s, plane));
      if (!inject_moving && inject[0] && inject_hits(inject, s, plane)) begin
        c.fate = FATE_DROP;
        inject[0] = 0;
        drops_made++;
        drop_cycle = cycle;
      end
      if (!inject_moving && inject[1] && inject_hits(inject, s, plane)) begin
        c.parity_hit = 1;
        inject[1] = 0;
        parity_made++;
      end
      if (inject[1:0] == 0) inject = 0;

      if (c.fate == FATE_SEND) begin
        admitted[d]++;
        pending_send++;
        if (admitted[d] > CREDITS)
          fail($sformatf("dest %0d has %0d cells admitted, more than its %0d credits", d, admitted[d], CREDITS));
      end
      window_check(c);
      flow[s][d].push_back(c);
    endfunction

    function bit inject_hits(bit [31:0] value, int port, int plane);
      return value[1:0] != 0 && value[6:4] == port && value[10:8] == plane;
    endfunction

    // TIMEOUT as the timers see it: 0 acts as 1, and a write in progress or
    // abandoned may already be in force
    function int timeout_cycles(bit [15:0] value);
      return value == 0 ? 1 : int'(value);
    endfunction

    function int timeout_now();
      int t = timeout_cycles(timeout);
      if (write_open && write_addr == A_TIMEOUT && timeout_cycles(write_data[15:0]) < t)
        t = timeout_cycles(write_data[15:0]);
      if (other_valid.exists(A_TIMEOUT) && timeout_cycles(other_value[A_TIMEOUT][15:0]) < t)
        t = timeout_cycles(other_value[A_TIMEOUT][15:0]);
      return t;
    endfunction

    // A timer may start on any value that TIMEOUT takes while a cell is in flight
    function void timeout_lowered(bit [15:0] value);
      foreach (flow[s, d])
        foreach (flow[s][d][i])
          if (timeout_cycles(value) < flow[s][d][i].timeout_min)
            flow[s][d][i].timeout_min = timeout_cycles(value);
    endfunction

    // The oldest cell that the reorder stage may still expect bounds the window
    function void window_check(bfe_cell c);
      int s = c.src;
      int d = c.dest;
      if (flow[s][d].size() == 0) return;
      if ((c.seq - flow[s][d][0].seq + SEQ_MOD) % SEQ_MOD >= WINDOW)
        fail($sformatf("bench: flow %0d->%0d has seq %0d in flight with %0d, beyond the window",
                       s, d, c.seq, flow[s][d][0].seq));
    endfunction

    // The ingress block has sent the last beat of a cell
    function void beats_done(bfe_cell c);
      if (c.epoch == epoch && c.fate == FATE_LATE) total[C_DROPPED][c.dest]++;
    endfunction

    // A complete cell at egress port d
    function void deliver(int d, bit [63:0] words[WORDS]);
      int unsigned id = {words[0][31:16], words[0][15:0]};
      bfe_cell c;
      int at;
      int wrong;

      if (!cells.exists(id)) begin
        fail($sformatf("egress %0d: unknown cell, word 0 = %016h", d, words[0]));
        return;
      end
      c = cells[id];
      if (!c.granted) begin
        fail($sformatf("egress %0d: cell %0d (%0d->%0d) left before it was granted", d, id, c.src, c.dest));
        return;
      end
      if (c.dest != d)
        fail($sformatf("egress %0d: cell %0d belongs to dest %0d", d, id, c.dest));
      for (int w = 0; w < WORDS; w++)
        if (words[w] !== c.word(w))
          fail($sformatf("egress %0d: cell %0d (%0d->%0d seq %0d) word %0d is %016h, sent %016h",
                         d, id, c.src, c.dest, c.seq, w, words[w], c.word(w)));
      if (c.fate == FATE_DROP)
        fail($sformatf("egress %0d: cell %0d (%0d->%0d seq %0d) left although its drop was injected",
                       d, id, c.src, c.dest, c.seq));
      if (c.fate == FATE_LATE)
        fail($sformatf("egress %0d: cell %0d (%0d->%0d seq %0d) left although it was held past the timeout",
                       d, id, c.src, c.dest, c.seq));
      if (cycle - c.grant_cycle >= MAX_AGE)
        fail($sformatf("egress %0d: cell %0d spent %0d cycles in the core", d, id, cycle - c.grant_cycle));

      // Order within the flow, and the gaps before this cell, each declared lost once
      at = -1;
      foreach (flow[c.src][c.dest][i])
        if (flow[c.src][c.dest][i] == c) begin
          at = i;
          break;
        end
      if (at < 0) begin
        fail($sformatf("egress %0d: cell %0d (%0d->%0d seq %0d) is not in its flow", d, id, c.src, c.dest, c.seq));
      end else begin
        // A missing cell is declared lost in the TIMEOUT-th cycle after a later cell
        // of its flow is stored, and none of those is granted before its successor
        for (int i = 0; i < at; i++) begin
          bfe_cell ahead = flow[c.src][c.dest][i];
          bfe_cell after = flow[c.src][c.dest][i + 1];
          if (ahead.fate != FATE_SEND && cycle - after.grant_cycle < after.timeout_min)
            fail($sformatf("egress %0d: seq %0d of source %0d left %0d cycles after seq %0d was granted, too soon for TIMEOUT %0d to declare seq %0d lost",
                           d, c.seq, c.src, cycle - after.grant_cycle, after.seq, after.timeout_min, ahead.seq));
        end
        wrong = 0;
        for (int i = at - 1; i >= 0; i--) begin
          bfe_cell ahead = flow[c.src][c.dest][i];
          if (ahead.fate == FATE_SEND) begin
            if (wrong == 0)
              fail($sformatf("egress %0d: cell seq %0d of source %0d left ahead of seq %0d",
                             d, c.seq, c.src, ahead.seq));
            wrong++;
          end else begin
            total[C_LOST][d]++;
            flow[c.src][c.dest].delete(i);
          end
        end
        foreach (flow[c.src][c.dest][i])
          if (flow[c.src][c.dest][i] == c) begin
            flow[c.src][c.dest].delete(i);
            break;
          end
      end

      total[C_SENT][d]++;
      cells_from[c.src]++;
      delivered_at[d] = cycle;
      if (c.parity_hit) total[C_PARITY][d]++;
      if (c.fate == FATE_SEND) begin
        admitted[d]--;
        pending_send--;
      end
      cells.delete(id);
    endfunction

    // Cells granted for delivery and not yet out, with the age check
    function int outstanding();
      return pending_send;
    endfunction

    function void age_check();
      foreach (flow[s, d])
        foreach (flow[s][d][i])
          if (flow[s][d][i].fate == FATE_SEND && !flow[s][d][i].aged &&
              cycle - flow[s][d][i].grant_cycle >= MAX_AGE) begin
            flow[s][d][i].aged = 1;
            fail($sformatf("cell %0d (%0d->%0d seq %0d) still in the core %0d cycles after its grant",
                           flow[s][d][i].id, s, d, flow[s][d][i].seq, MAX_AGE));
          end
    endfunction

    // Held cells need a later cell of their flow to be declared lost
    function void final_check();
      foreach (flow[s, d])
        foreach (flow[s][d][i]) begin
          if (flow[s][d][i].fate == FATE_SEND)
            fail($sformatf("cell %0d (%0d->%0d seq %0d) never left", flow[s][d][i].id, s, d, flow[s][d][i].seq));
          if (flow[s][d][i].fate == FATE_LATE)
            fail($sformatf("bench: held cell %0d (%0d->%0d) has no later cell in its flow", flow[s][d][i].id, s, d));
        end
    endfunction

    // Register writes: begin at the request, end at the acknowledge
    function void write_begin(bit [7:0] addr, bit [31:0] data);
      counter_t c;
      int i;
      write_open = 1;
      write_addr = addr;
      write_data = data;
      if (addr == A_PLANE_EN) begin
        plane_en_old    = plane_en;
        plane_en        = data[7:0];
        plane_en_moving = 1;
      end
      if (addr == A_INJECT) begin
        inject_writing = (data[1:0] == 0) ? 0 : data & INJECT_MASK;
        inject_moving  = 1;
      end
      if (addr == A_TIMEOUT) timeout_lowered(data[15:0]);
      if (counter_of(addr, c, i)) begin
        write_saved_min   = cleared_min[c][i];
        cleared_min[c][i] = total[c][i];
      end
    endfunction

    function void write_end();
      counter_t c;
      int i;
      write_open = 0;
      case (write_addr)
        A_PLANE_EN: begin
          plane_en_old    = plane_en;
          plane_en_moving = 0;
        end
        A_TIMEOUT: timeout = write_data[15:0];
        A_INJECT: begin
          inject        = inject_writing;
          inject_moving = 0;
        end
        default: ;
      endcase
      other_valid.delete(write_addr);
      if (counter_of(write_addr, c, i)) cleared_max[c][i] = total[c][i];
    endfunction

    // A cfg reset abandons the write: it may or may not have been made
    function void write_abandon();
      counter_t c;
      int i;
      if (!write_open) return;
      write_open = 0;
      case (write_addr)
        A_PLANE_EN: begin
          other_valid[A_PLANE_EN] = 1;
          other_value[A_PLANE_EN] = {24'h0, plane_en_old};
        end
        A_TIMEOUT: begin
          other_valid[A_TIMEOUT] = 1;
          other_value[A_TIMEOUT] = {16'h0, timeout};
          timeout = write_data[15:0];
        end
        A_INJECT: begin
          other_valid[A_INJECT] = 1;
          other_value[A_INJECT] = inject;
          inject = inject_writing;
        end
        default: ;
      endcase
      if (counter_of(write_addr, c, i)) begin
        cleared_min[c][i] = write_saved_min;
        cleared_max[c][i] = total[c][i];
      end
    endfunction

    // A register whose value a test has established by other means
    function void settle(bit [7:0] addr, bit [31:0] data);
      other_valid.delete(addr);
      case (addr)
        A_PLANE_EN: begin
          plane_en        = data[7:0];
          plane_en_old    = data[7:0];
          plane_en_moving = 0;
        end
        A_TIMEOUT: begin
          timeout = data[15:0];
          timeout_lowered(data[15:0]);
        end
        A_INJECT: begin
          inject        = data & INJECT_MASK;
          inject_moving = 0;
        end
        default: ;
      endcase
    endfunction

    function void settle_reset_values();
      write_open = 0;
      settle(A_PLANE_EN, 32'hFF);
      settle(A_TIMEOUT, TIMEOUT_RESET);
      settle(A_INJECT, 0);
    endfunction

    function bit counter_of(bit [7:0] addr, output counter_t c, output int i);
      i = addr[2:0];
      c = C_GRANTED;
      if (addr >= A_GRANTED && addr < A_GRANTED + 8) begin c = C_GRANTED; return 1; end
      if (addr >= A_SENT    && addr < A_SENT + 8)    begin c = C_SENT;    return 1; end
      if (addr >= A_LOST    && addr < A_LOST + 8)    begin c = C_LOST;    return 1; end
      if (addr >= A_DROPPED && addr < A_DROPPED + 8) begin c = C_DROPPED; return 1; end
      if (addr >= A_PARITY  && addr < A_PARITY + 8)  begin c = C_PARITY;  return 1; end
      return 0;
    endfunction

    function string counter_name(bit [7:0] addr);
      counter_t c;
      int i;
      void'(counter_of(addr, c, i));
      case (c)
        C_GRANTED: return $sformatf("GRANTED[%0d]", i);
        C_SENT:    return $sformatf("SENT[%0d]", i);
        C_LOST:    return $sformatf("LOST[%0d]", i);
        C_DROPPED: return $sformatf("DROPPED[%0d]", i);
        default:   return $sformatf("PARITY[%0d]", i);
      endcase
    endfunction

    // Read data that the model can tell; BIST state is left to the test
    function void check_read(bit [7:0] addr, bit [31:0] data);
      counter_t c;
      int i;
      longint low;
      longint high;
      bit [31:0] expect_value;
      if (counter_of(addr, c, i)) begin
        low  = total[c][i] - cleared_max[c][i];
        high = total[c][i] - cleared_min[c][i];
        if (longint'(data) < low || longint'(data) > high) begin
          if (low == high)
            fail($sformatf("%s reads %0d, model %0d", counter_name(addr), data, low));
          else
            fail($sformatf("%s reads %0d, model %0d to %0d", counter_name(addr), data, low, high));
        end
        return;
      end
      case (addr)
        A_ID:         expect_value = ID_VALUE;
        A_PLANE_EN:   expect_value = {24'h0, plane_en};
        A_TIMEOUT:    expect_value = {16'h0, timeout};
        A_INJECT:     expect_value = inject;
        A_BIST_START: expect_value = 0;
        A_BIST_STATE,
        A_BIST_FAIL:  return;
        default:      expect_value = 0;
      endcase
      if (addr == A_PLANE_EN && plane_en_moving) return;
      if (other_valid.exists(addr) && data === other_value[addr]) return;
      if (data !== expect_value)
        fail($sformatf("register 0x%02h reads 0x%08h, model 0x%08h", addr, data, expect_value));
    endfunction
  endclass

endpackage

`endif
