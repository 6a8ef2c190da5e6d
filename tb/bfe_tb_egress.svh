// Egress block: word credits, cell assembly and rate measurement
class egress_block;
  bfe_model  model;
  rng        random;

  // Credit policy
  int        initial_credits = 0;
  int        delay_max       = 0;
  int        stall           = 0;
  bit [7:0]  hold            = 0;

  int        outstanding[PORTS] = '{default: 0};
  int        to_issue[PORTS]    = '{default: 0};
  longint    due[PORTS][$];
  bit [7:0]  credit_now = 0;
  bit        was_ready  = 0;

  bit [63:0] words[PORTS][WORDS] = '{default: '{default: 0}};
  int        word_at[PORTS]      = '{default: 0};

  // Measurement
  bit        measuring           = 0;
  longint    window_cycles       = 0;
  longint    window_words[PORTS] = '{default: 0};
  longint    cells_out           = 0;

  function new(bfe_model model, longint unsigned seed);
    this.model      = model;
    random          = new(seed);
    initial_credits = 32;
    delay_max       = 0;
    stall           = 0;
    hold            = 0;
    clear();
  endfunction

  function void clear();
    foreach (outstanding[d]) begin
      outstanding[d] = 0;
      to_issue[d]    = 0;
      word_at[d]     = 0;
      due[d].delete();
    end
    credit_now = 0;
  endfunction

  function void start_window();
    measuring     = 1;
    window_cycles = 0;
    foreach (window_words[d]) window_words[d] = 0;
  endfunction

  function int permille(int d);
    if (window_cycles == 0) return 0;
    return int'((window_words[d] * 1000) / window_cycles);
  endfunction

  // Credits the egress block still waits to be used, per port
  function int held(int d);
    return outstanding[d] + to_issue[d] + due[d].size();
  endfunction

  function void step(bit ready, bit [7:0] egr_valid, bit [7:0] egr_last, bit [511:0] egr_data,
                     output bit [7:0] egr_credit);
    egr_credit = 0;
    if (measuring) begin
      window_cycles++;
      foreach (window_words[d]) window_words[d] += egr_valid[d];
    end

    if (!ready) begin
      clear();
      was_ready = 0;
      return;
    end
    if (!was_ready)
      foreach (to_issue[d]) to_issue[d] = initial_credits;
    was_ready = 1;

    // Words of the cycle just ended, against the credits issued before it
    for (int d = 0; d < PORTS; d++) begin
      if (egr_last[d] && !egr_valid[d])
        fail($sformatf("egress %0d: egr_last without egr_valid", d));
      if (!egr_valid[d]) continue;
      if (outstanding[d] == 0)
        fail($sformatf("egress %0d: word sent without a credit", d));
      else
        outstanding[d]--;
      words[d][word_at[d]] = egr_data[64*d +: 64];
      word_at[d]++;
      if (word_at[d] == WORDS) begin
        word_at[d] = 0;
        cells_out++;
        model.deliver(d, words[d]);
      end
      if (delay_max == 0) to_issue[d]++;
      else begin
        longint at = cycle + 1 + random.below(delay_max);
        if (due[d].size() > 0 && at < due[d][$]) at = due[d][$];
        due[d].push_back(at);
      end
    end

    // Credits for the next cycle, one a port at most
    for (int d = 0; d < PORTS; d++) begin
      if (credit_now[d]) outstanding[d]++;
      while (due[d].size() > 0 && due[d][0] <= cycle) begin
        void'(due[d].pop_front());
        to_issue[d]++;
      end
      if (to_issue[d] > 0 && !hold[d] && !(stall > 0 && random.chance(stall))) begin
        egr_credit[d] = 1;
        to_issue[d]--;
      end
      if (outstanding[d] + egr_credit[d] > 63)
        fail($sformatf("egress %0d: bench holds more than 63 credits outstanding", d));
    end
    credit_now = egr_credit;
  endfunction
endclass
