class dq_model;

  localparam int TILES = dq_pkg::TILES;
  localparam int LANES = dq_pkg::LANES;
  localparam int ENTRIES = dq_pkg::ENTRIES;
  localparam int HISTORY_DEPTH = 512;
  localparam int WARM_STEPS = dq_pkg::HISTORY;

  typedef struct packed {
    logic [71:0] uop;
    logic [2:0]  tile;
    logic        port;
    int          cycle;
  } steer_t;

  // input stage
  int          skid_count;
  logic [3:0]  skid_valid [2];
  logic [287:0] skid_uops [2];
  logic        rename_ready_next;

  // steering register
  logic        s1_valid [LANES];
  logic [71:0] s1_uop [LANES];
  logic [1:0]  s1_ready [LANES];

  // block gate and credits
  logic        gate_enable;
  int          credit_base [TILES];
  int          credits [TILES];
  int          rank [TILES];
  logic [7:0]  mask;
  logic [7:0]  warm;
  int          warm_wait [TILES];
  logic        mask_valid;
  logic [31:0] hold [TILES];
  int          cycle;

  // frozen steering after an all-zero mask
  logic        frozen;
  logic [7:0]  frozen_mask;
  dq_model     saved;
  logic        saved_ready_seen;
  logic [3:0]  saved_valid;
  logic [287:0] saved_uops;
  logic [255:0] saved_scoreboard;
  logic [15:0] saved_drains;
  realtime     saved_time;

  // outputs of the last step
  steer_t      steered [$];
  string       errors [$];

  // register history for the control port checks
  realtime     history_time [HISTORY_DEPTH];
  logic [4:0]  history_occupancy [HISTORY_DEPTH][TILES];
  logic [31:0] history_hold [HISTORY_DEPTH][TILES];
  int          history_count;

  function new();
    mask = 8'hff;
    history_count = 0;
    reset();
  endfunction

  function void reset();
    skid_count = 0;
    foreach (skid_valid[g]) begin
      skid_valid[g] = '0;
      skid_uops[g] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      s1_valid[i] = 0;
      s1_uop[i] = '0;
      s1_ready[i] = '0;
    end
    gate_enable = 0;
    for (int k = 0; k < TILES; k++) begin
      credit_base[k] = ENTRIES;
      credits[k] = ENTRIES;
      hold[k] = '0;
      warm_wait[k] = 0;
    end
    warm = '0;
    mask_valid = 0;
    rename_ready_next = 0;
    frozen = 0;
    compute_rank();
  endfunction

  function void copy_state(dq_model other);
    skid_count = other.skid_count;
    skid_valid = other.skid_valid;
    skid_uops = other.skid_uops;
    rename_ready_next = other.rename_ready_next;
    s1_valid = other.s1_valid;
    s1_uop = other.s1_uop;
    s1_ready = other.s1_ready;
    gate_enable = other.gate_enable;
    credit_base = other.credit_base;
    credits = other.credits;
    rank = other.rank;
    mask = other.mask;
    warm = other.warm;
    warm_wait = other.warm_wait;
    mask_valid = other.mask_valid;
    hold = other.hold;
    cycle = other.cycle;
  endfunction

  // mask and warm take effect together once the bench has held rename long enough
  function void set_mask(logic [7:0] value);
    mask = value;
    warm = value;
    foreach (warm_wait[k]) warm_wait[k] = 0;
    compute_rank();
  endfunction

  // S1 and the skid are stuck behind a mask that offers no tile. The new mask
  // is applied to the cycle before rename_ready is seen to rise again
  function void freeze(logic [7:0] value);
    frozen = 1;
    frozen_mask = value;
    saved = new();
  endfunction

  function bit steering_empty();
    bit empty = (skid_count == 0);
    for (int i = 0; i < LANES; i++) begin
      if (s1_valid[i]) empty = 0;
    end
    return empty;
  endfunction

  function int occupancy(int k);
    return ENTRIES - credits[k];
  endfunction

  function void compute_rank();
    int order [TILES];
    int count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < TILES; k++) begin
        if (mask[k] == (pass == 0)) begin
          order[count] = k;
          count++;
        end
      end
    end

    // stable sort of the enabled tiles by occupancy
    for (int i = 1; i < TILES; i++) begin
      for (int j = i; j > 0; j--) begin
        int a = order[j-1];
        int b = order[j];
        if (!(mask[a] && mask[b] && credits[b] > credits[a])) break;
        order[j-1] = b;
        order[j] = a;
      end
    end
    rank = order;
  endfunction

  static function logic source_lookup(logic used, logic [7:0] tag, logic [255:0] scoreboard, logic forced);
    if (!used) return 1;
    return scoreboard[tag] && !forced;
  endfunction

  function void record_history(realtime now);
    int slot = history_count % HISTORY_DEPTH;
    history_time[slot] = now;
    for (int k = 0; k < TILES; k++) begin
      history_occupancy[slot][k] = 5'(ENTRIES - credits[k]);
      history_hold[slot][k] = hold[k];
    end
    history_count++;
  endfunction

  // kind 0 is occupancy, kind 1 is the hold counter
  function bit value_seen(int kind, int k, logic [31:0] value, realtime from_time, realtime to_time);
    int first = (history_count > HISTORY_DEPTH) ? history_count - HISTORY_DEPTH : 0;
    for (int n = first; n < history_count; n++) begin
      int slot = n % HISTORY_DEPTH;
      if (history_time[slot] >= from_time && history_time[slot] <= to_time) begin
        if (kind == 0 && {27'd0, history_occupancy[slot][k]} == value) return 1;
        if (kind == 1 && history_hold[slot][k] == value) return 1;
      end
    end
    return 0;
  endfunction

  function bit value_moved(int kind, int k, realtime from_time, realtime to_time);
    int first = (history_count > HISTORY_DEPTH) ? history_count - HISTORY_DEPTH : 0;
    logic [31:0] seen;
    bit any = 0;
    for (int n = first; n < history_count; n++) begin
      int slot = n % HISTORY_DEPTH;
      logic [31:0] value = (kind == 0) ? {27'd0, history_occupancy[slot][k]} : history_hold[slot][k];
      if (history_time[slot] < from_time || history_time[slot] > to_time) continue;
      if (any && value != seen) return 1;
      seen = value;
      any = 1;
    end
    return 0;
  endfunction

  function void step(logic ready_seen, logic [3:0] valid, logic [287:0] uops,
                     logic [255:0] scoreboard, logic [15:0] drains, realtime now);
    steered.delete();

    // the first ready after reset shows that the mask copy has arrived, and
    // each enabled tile turns warm a fixed number of cycles after it
    if (!mask_valid && ready_seen) begin
      mask_valid = 1;
      rename_ready_next = 1;
      for (int k = 0; k < TILES; k++) warm_wait[k] = mask[k] ? WARM_STEPS : 0;
    end

    // unfreeze by replaying the cycle in which steering resumed
    if (frozen && ready_seen && !rename_ready_next) begin
      copy_state(saved);
      frozen = 0;
      set_mask(frozen_mask);
      cycle_step(saved_ready_seen, saved_valid, saved_uops, saved_scoreboard, saved_drains, saved_time);
    end

    if (frozen) begin
      saved.copy_state(this);
      saved_ready_seen = ready_seen;
      saved_valid = valid;
      saved_uops = uops;
      saved_scoreboard = scoreboard;
      saved_drains = drains;
      saved_time = now;
    end

    cycle_step(ready_seen, valid, uops, scoreboard, drains, now);
  endfunction

  function void cycle_step(logic ready_seen, logic [3:0] valid, logic [287:0] uops,
                           logic [255:0] scoreboard, logic [15:0] drains, realtime now);
    logic accepted = ready_seen && (valid != 0);
    int slots [TILES];
    int taken [TILES];
    logic go [LANES];
    logic stopped = 0;
    logic all_go = 1;

    cycle++;

    // warm-up
    for (int k = 0; k < TILES; k++) begin
      if (warm_wait[k] > 0) begin
        warm_wait[k]--;
        if (warm_wait[k] == 0) warm[k] = mask[k];
      end
    end

    // credits seen by steering this cycle
    for (int k = 0; k < TILES; k++) begin
      credits[k] = credit_base[k] + drains[2*k] + drains[2*k+1];
      if (credits[k] > ENTRIES) begin
        errors.push_back($sformatf("tile %0d returned more credits than it was given", k));
        credits[k] = ENTRIES;
      end
      taken[k] = 0;
      slots[k] = (mask[k] && warm[k]) ? ((credits[k] < 2) ? credits[k] : 2) : 0;
    end
    record_history(now);

    // steering
    for (int i = 0; i < LANES; i++) begin
      logic [71:0] uop = s1_uop[i];
      logic unready0 = uop[46] && !s1_ready[i][0];
      logic unready1 = uop[45] && !s1_ready[i][1];
      int target = -1;
      int hold_target = -1;

      go[i] = 0;
      if (!s1_valid[i] || stopped) continue;
      if (!mask_valid || frozen) begin
        stopped = 1;
        continue;
      end

      if (unready0 && unready1 && uop[63:61] != uop[55:53]) begin
        target = -1;
      end else if (unready0 || unready1) begin
        int cluster = unready0 ? int'(uop[63:61]) : int'(uop[55:53]);
        if (mask[cluster]) begin
          if (slots[cluster] > 0) target = cluster;
          else hold_target = cluster;
        end
      end else begin
        for (int r = 0; r < TILES; r++) begin
          int k = rank[r];
          if (target < 0 && mask[k] && warm[k] && slots[k] > 0) target = k;
        end
      end

      if (target >= 0) begin
        steer_t record;
        record.uop = uop;
        record.tile = 3'(target);
        record.port = 1'(taken[target]);
        record.cycle = cycle;
        steered.push_back(record);
        taken[target]++;
        slots[target]--;
        go[i] = 1;
      end else begin
        stopped = 1;
        if (hold_target >= 0 && credits[hold_target] == 0) hold[hold_target]++;
      end
    end

    // lanes that stay accumulate this cycle's look-up
    for (int i = 0; i < LANES; i++) begin
      if (!s1_valid[i]) continue;
      if (go[i]) begin
        s1_valid[i] = 0;
      end else begin
        all_go = 0;
        s1_ready[i][0] = s1_ready[i][0] | source_lookup(s1_uop[i][46], s1_uop[i][63:56], scoreboard, 0);
        s1_ready[i][1] = s1_ready[i][1] | source_lookup(s1_uop[i][45], s1_uop[i][55:48], scoreboard, 0);
      end
    end

    // next group into S1, always the skid head, so a group accepted in this cycle loads in the next at the earliest
    if (all_go && gate_enable && skid_count > 0) begin
      load_group(skid_valid[0], skid_uops[0], scoreboard);
      skid_valid[0] = skid_valid[1];
      skid_uops[0] = skid_uops[1];
      skid_count--;
    end

    if (accepted) begin
      if (skid_count >= 2) begin
        errors.push_back("skid buffer overflow");
      end else begin
        skid_valid[skid_count] = valid;
        skid_uops[skid_count] = uops;
        skid_count++;
      end
    end

    // registered state for the next cycle
    gate_enable = (skid_count > 0) || (steered.size() > 0);
    for (int i = 0; i < LANES; i++) begin
      if (s1_valid[i]) gate_enable = 1;
    end
    rename_ready_next = (skid_count < 2) && mask_valid;
    for (int k = 0; k < TILES; k++) begin
      credit_base[k] = credits[k] - taken[k];
    end
    compute_rank();
  endfunction

  function void load_group(logic [3:0] valid, logic [287:0] uops, logic [255:0] scoreboard);
    for (int i = 0; i < LANES; i++) begin
      logic [71:0] uop = uops[72*i +: 72];
      logic forced0 = 0;
      logic forced1 = 0;

      // older lanes of the same group hide their destinations
      for (int j = 0; j < i; j++) begin
        logic [71:0] older = uops[72*j +: 72];
        if (valid[j] && older[47]) begin
          if (older[71:64] == uop[63:56]) forced0 = 1;
          if (older[71:64] == uop[55:48]) forced1 = 1;
        end
      end

      s1_valid[i] = valid[i];
      s1_uop[i] = uop;
      s1_ready[i][0] = source_lookup(uop[46], uop[63:56], scoreboard, forced0);
      s1_ready[i][1] = source_lookup(uop[45], uop[55:48], scoreboard, forced1);
    end
  endfunction

endclass
