`timescale 1ns/1ps

module moosomin_dq_tb;

  import dq_pkg::*;

  localparam int MAX_UOPS = 1 << 17;
  localparam int MAX_AHB = 1 << 13;
  localparam int SETTLE_CYCLES = 12;
  localparam int NEVER = 32'h3fff_ffff;
  // steering must be empty from 5 ns after the address phase of a CLUSTER_ENABLE
  // write, its data phase plus two synchronizer stages. The fabric sees rst_n
  // through synchronizers in both directions, well within 25 ns
  localparam real FENCE_NS = 5.0;
  localparam real RESET_SYNC_NS = 25.0;

  localparam int GEN_WORKLOAD = 0;
  localparam int GEN_TWO_CLUSTER = 1;
  localparam int GEN_RANDOM = 2;

  localparam int UOP_BUILT = 1;
  localparam int UOP_ACCEPTED = 2;
  localparam int UOP_DRAINED = 3;
  localparam int UOP_FLUSHED = 4;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_PROBE = 1;
  localparam int KIND_BURST = 2;
  localparam int KIND_CHAIN = 3;
  localparam int KIND_WAKE = 4;
  localparam int DRAIN_MEMORY = 64;
  localparam int HALF = ENTRIES / 2;
  localparam int READY_LATENCY = 7;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_US = 1;
  localparam int OWNER_OTHER = 2;

  localparam logic [11:0] ADDR_ENABLE = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h040;
  localparam logic [11:0] ADDR_HOLD = 12'h080;

  typedef struct packed {
    int          start_cycle;
    logic [3:0]  valid;
    logic [287:0] uops;
  } group_t;

  typedef struct packed {
    int          cycle;
    int          tag;
    int          id;
  } wake_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic        select;
    logic        after_reset;
    logic        fence;
    int          id;
  } ahb_request_t;

  // clocks, resets and ports
  real clk_period = 1.25;
  real hclk_period = 2.5;
  real hclk_phase = 0.3;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic [3:0]   rename_valid = '0;
  logic [287:0] rename_uop = '0;
  logic [255:0] rename_scoreboard = '1;
  logic         rename_ready;
  logic         hsel = 0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic         hmastlock = 0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [1:0]   result_valid [TILES];
  logic [15:0]  result_tag [TILES];
  logic [1:0]   drain_valid [TILES];
  logic [143:0] drain_uop [TILES];
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  moosomin_dq dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rename_valid(rename_valid),
    .rename_uop(rename_uop),
    .rename_scoreboard(rename_scoreboard),
    .rename_ready(rename_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .c0_result_valid(result_valid[0]),
    .c0_result_tag(result_tag[0]),
    .c0_drain_valid(drain_valid[0]),
    .c0_drain_uop(drain_uop[0]),
    .c1_result_valid(result_valid[1]),
    .c1_result_tag(result_tag[1]),
    .c1_drain_valid(drain_valid[1]),
    .c1_drain_uop(drain_uop[1]),
    .c2_result_valid(result_valid[2]),
    .c2_result_tag(result_tag[2]),
    .c2_drain_valid(drain_valid[2]),
    .c2_drain_uop(drain_uop[2]),
    .c3_result_valid(result_valid[3]),
    .c3_result_tag(result_tag[3]),
    .c3_drain_valid(drain_valid[3]),
    .c3_drain_uop(drain_uop[3]),
    .c4_result_valid(result_valid[4]),
    .c4_result_tag(result_tag[4]),
    .c4_drain_valid(drain_valid[4]),
    .c4_drain_uop(drain_uop[4]),
    .c5_result_valid(result_valid[5]),
    .c5_result_tag(result_tag[5]),
    .c5_drain_valid(drain_valid[5]),
    .c5_drain_uop(drain_uop[5]),
    .c6_result_valid(result_valid[6]),
    .c6_result_tag(result_tag[6]),
    .c6_drain_valid(drain_valid[6]),
    .c6_drain_uop(drain_uop[6]),
    .c7_result_valid(result_valid[7]),
    .c7_result_tag(result_tag[7]),
    .c7_drain_valid(drain_valid[7]),
    .c7_drain_uop(drain_uop[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dq_model model;
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  // micro-op records
  logic [71:0] uop_word [MAX_UOPS];
  int uop_state [MAX_UOPS];
  int uop_kind [MAX_UOPS];
  int uop_accept [MAX_UOPS];
  int uop_steer [MAX_UOPS];
  int uop_tile [MAX_UOPS];
  int uop_drain [MAX_UOPS];
  int uop_drain_tile [MAX_UOPS];
  int uop_forward [MAX_UOPS];
  int uop_set [MAX_UOPS];
  int uop_port [MAX_UOPS];
  int uop_half [MAX_UOPS];
  int uop_entry [MAX_UOPS];
  logic uop_hold [MAX_UOPS];
  int uop_producer [MAX_UOPS][2];
  int next_id = 1;
  int outstanding = 0;

  // scoreboard and tags
  logic [255:0] scoreboard = '1;
  logic tag_busy [256];
  int tag_refs [256];
  int tag_free_at [256];
  int tag_owner [256];
  wake_t set_events [$];
  wake_t forward_queue [$];
  int clear_tags [$];
  int late_clear_tags [$];
  logic late_clear = 0;
  int held_ids [$];
  int recent_producers [$];

  // rename side
  group_t group_queue [$];
  logic pending = 0;
  group_t pending_group;
  logic gen_on = 0;
  int gen_mode = GEN_WORKLOAD;
  int gen_rate = 100;
  int dep_pct = 35;
  int dest_pct = 85;
  int split_pct = 0;
  logic [7:0] dest_clusters = 8'hff;
  logic [7:0] dep_clusters = 8'hff;
  logic [7:0] current_mask = 8'hff;
  int forward_delay_max = 2;
  logic worst_lag = 0;
  int duplicate_pct = 10;
  logic garbage_on = 0;

  // core-side reset tracking
  int cycle = 0;
  logic core_in_reset = 1;
  logic first_reset_done = 0;
  logic awaiting_ready = 0;
  logic eager = 0;
  int reset_cycles = 0;
  int release_cycles = 0;
  int ready_rise_cycle = 0;
  realtime rst_fall [$];
  realtime rst_rise [$];

  // mask change fence
  logic fence_on = 0;
  realtime fence_time = 0;

  // halves and entries of each tile, as the allocation rule fills them
  int half_used [TILES][2];
  int allocations [$];
  logic [HALF-1:0] entry_used [TILES][2];
  int entry_pointer [TILES][2];
  int steered_ids [$];
  int drain_history [TILES][2][DRAIN_MEMORY];
  int drain_count [TILES][2];

  // drain ports
  logic drain_known [TILES][2];
  logic [71:0] drain_last [TILES][2];

  // figures and statistics
  logic window_on = 0;
  int window_cycles = 0;
  int window_accepted = 0;
  int window_full = 0;
  int window_busy = 0;
  longint window_occupancy [TILES];
  int burst_start = NEVER;
  int burst_end = NEVER;
  int burst_drains = 0;
  int probe_latency_max = 0;
  int probe_count = 0;
  realtime last_steer_time [TILES];
  int moving_reads = 0;

  // fabric side
  ahb_request_t ahb_queue [$];
  logic ahb_done [MAX_AHB];
  logic ahb_error [MAX_AHB];
  logic ahb_ignored [MAX_AHB];
  logic [31:0] ahb_rdata [MAX_AHB];
  logic [11:0] ahb_addr_of [MAX_AHB];
  logic ahb_write_of [MAX_AHB];
  realtime ahb_start [MAX_AHB];
  realtime ahb_end [MAX_AHB];
  int ahb_waits [MAX_AHB];
  int ahb_next_id = 0;
  ahb_request_t addr_req;
  logic addr_live = 0;
  ahb_request_t data_req;
  int data_owner = OWNER_NONE;
  logic [7:0] data_mask_expect = 8'hff;
  int data_waits = 0;
  logic error_first = 0;
  int other_wait = 0;
  int other_pct = 0;
  int fabric_reset_left = 6;
  logic fabric_checks = 0;
  logic [7:0] mask_reg = 8'hff;
  logic status_pending_seen = 0;
  logic stream_on = 0;
  int stream_ids [$];
  logic status_stream_on = 0;
  int status_ids [$];
  realtime fabric_release_time = 0;
  logic first_after_fabric_reset = 0;

  // data phases of core register reads and STATUS[1] after a reset, in fabric cycles
  int read_phase_max = 0;
  int first_read_phase_max = 0;
  int entering_read_phase_max = 0;
  int entering_read_count = 0;
  int status_settle_max = 0;
  int fabric_settle_max = 0;

  // utilities

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int random_cluster(logic [7:0] clusters);
    int start = random_below(TILES);
    for (int n = 0; n < TILES; n++) begin
      int k = (start + n) % TILES;
      if (clusters[k]) return k;
    end
    return -1;
  endfunction

  function automatic string uop_text(int id);
    return $sformatf("id %0d uop %018h accepted %0d steered %0d predicted tile %0d",
                     id, uop_word[id], uop_accept[id], uop_steer[id], uop_tile[id]);
  endfunction

  // reset history

  function automatic logic rst_low_somewhere(realtime from_time, realtime to_time);
    for (int i = 0; i < rst_fall.size(); i++) begin
      realtime rise = (i < rst_rise.size()) ? rst_rise[i] : 1.0e12;
      if (rst_fall[i] <= to_time && rise >= from_time) return 1;
    end
    return 0;
  endfunction

  function automatic logic rst_fell_within(realtime from_time, realtime to_time);
    foreach (rst_fall[i]) begin
      if (rst_fall[i] >= from_time && rst_fall[i] <= to_time) return 1;
    end
    return 0;
  endfunction

  function automatic logic rst_low_throughout(realtime from_time, realtime to_time);
    for (int i = 0; i < rst_fall.size(); i++) begin
      realtime rise = (i < rst_rise.size()) ? rst_rise[i] : 1.0e12;
      if (rst_fall[i] <= from_time && rise >= to_time) return 1;
    end
    return 0;
  endfunction

  // tags and micro-ops

  // the search ends on its loop condition, not a return, so that Verilator keeps
  // it a loop in every inlined copy instead of unrolling it
  function automatic int alloc_tag(int cluster);
    int start = random_below(32);
    int tag = -1;
    if (cluster < 0) return -1;
    for (int n = 0; n < 32 && tag < 0; n++) begin
      int candidate = cluster * 32 + (start + n) % 32;
      if (!tag_busy[candidate] && tag_refs[candidate] == 0 && cycle >= tag_free_at[candidate] && scoreboard[candidate])
        tag = candidate;
    end
    if (tag >= 0) tag_busy[tag] = 1;
    return tag;
  endfunction

  function automatic int ready_tag(logic [7:0] clusters);
    for (int n = 0; n < 6; n++) begin
      int cluster = random_cluster(clusters);
      int tag = cluster * 32 + random_below(32);
      if (cluster >= 0 && !tag_busy[tag] && scoreboard[tag]) return tag;
    end
    return -1;
  endfunction

  function automatic int new_uop(logic dest_used, int dest, logic used0, int source0, logic used1, int source1);
    int id = next_id;
    logic [71:0] word;
    logic [31:0] noise = random_word();
    logic [31:0] payload = random_word();

    if (id >= MAX_UOPS - 1) begin
      fail("micro-op records exhausted");
      return 0;
    end
    next_id++;

    word[71:64] = dest_used ? 8'(dest) : noise[7:0];
    word[63:56] = used0 ? 8'(source0) : noise[15:8];
    word[55:48] = used1 ? 8'(source1) : noise[23:16];
    word[47] = dest_used;
    word[46] = used0;
    word[45] = used1;
    word[44:24] = 21'(id);
    word[23:0] = payload[23:0];

    uop_word[id] = word;
    uop_state[id] = UOP_BUILT;
    uop_kind[id] = KIND_NORMAL;
    uop_accept[id] = -1;
    uop_steer[id] = -1;
    uop_port[id] = 0;
    uop_half[id] = -1;
    uop_entry[id] = -1;
    uop_tile[id] = -1;
    uop_drain[id] = -1;
    uop_drain_tile[id] = -1;
    uop_forward[id] = -1;
    uop_set[id] = -1;
    uop_hold[id] = 0;
    uop_producer[id][0] = -1;
    uop_producer[id][1] = -1;

    if (used0) begin
      if (tag_busy[source0]) uop_producer[id][0] = tag_owner[source0];
      tag_refs[source0]++;
    end
    if (used1) begin
      if (tag_busy[source1]) uop_producer[id][1] = tag_owner[source1];
      tag_refs[source1]++;
    end
    if (dest_used) tag_owner[dest] = id;
    return id;
  endfunction

  function automatic void put_lane(ref group_t group, input int lane, input int id);
    if (lane >= LANES) begin
      fail("bench: group has more than four lanes");
      return;
    end
    group.valid[lane] = 1;
    group.uops[72*lane +: 72] = uop_word[id];
  endfunction

  function automatic group_t empty_group();
    group_t group;
    group.start_cycle = 0;
    group.valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] high = random_word();
      logic [31:0] middle = random_word();
      logic [31:0] low = random_word();
      group.uops[72*lane +: 72] = {high[7:0], middle, low};
      group.uops[72*lane + 44] = 1'b1;
    end
    return group;
  endfunction

  // generator

  function automatic logic in_group(int id, int ids [LANES], int count);
    for (int n = 0; n < count; n++) begin
      if (ids[n] == id) return 1;
    end
    return 0;
  endfunction

  function automatic int pick_producer(int unready_in [TILES], int ids [LANES], int count, int avoid_cluster);
    int candidates [$];
    foreach (recent_producers[n]) candidates.push_back(recent_producers[n]);
    for (int n = 0; n < count; n++) begin
      if (uop_word[ids[n]][47]) candidates.push_back(ids[n]);
    end
    if (candidates.size() == 0) return -1;

    for (int attempt = 0; attempt < 8; attempt++) begin
      int id = candidates[random_below(candidates.size())];
      int tag = uop_word[id][71:64];
      int cluster = tag / 32;
      logic own = in_group(id, ids, count);
      if (!tag_busy[tag] || tag_owner[tag] != id || uop_hold[id]) continue;
      if (!own && scoreboard[tag]) continue;
      if (!own && gen_mode == GEN_WORKLOAD && uop_state[id] != UOP_BUILT && uop_accept[id] < cycle - 3) continue;
      if (!dep_clusters[cluster] || unready_in[cluster] >= 2 || cluster == avoid_cluster) continue;
      return id;
    end
    return -1;
  endfunction

  function automatic void prune_producers();
    int kept [$];
    foreach (recent_producers[n]) begin
      int id = recent_producers[n];
      int tag = uop_word[id][71:64];
      if (tag_busy[tag] && tag_owner[tag] == id &&
          (uop_state[id] == UOP_BUILT || uop_accept[id] >= cycle - 16)) kept.push_back(id);
    end
    while (kept.size() > 32) void'(kept.pop_front());
    recent_producers = kept;
  endfunction

  function automatic void generate_group();
    group_t group = empty_group();
    int ids [LANES];
    int unready_in [TILES];
    int lanes = (gen_mode == GEN_RANDOM) ? 1 + random_below(LANES) : LANES;
    logic dependent_phase = 1;

    prune_producers();
    for (int k = 0; k < TILES; k++) unready_in[k] = 0;

    for (int lane = 0; lane < lanes; lane++) begin
      logic used0 = 0;
      logic used1 = 0;
      int source0 = 0;
      int source1 = 0;
      int dest = -1;
      int producer = -1;
      int id;

      if (chance(dest_pct)) dest = alloc_tag(random_cluster(dest_clusters));

      // dependent lanes come first in the workload so ready lanes never take their slots
      if (gen_mode == GEN_TWO_CLUSTER) dependent_phase = 0;
      else if (gen_mode == GEN_WORKLOAD && dependent_phase && !chance(dep_pct)) dependent_phase = 0;

      if ((gen_mode == GEN_WORKLOAD && dependent_phase) || (gen_mode == GEN_RANDOM && chance(dep_pct))) begin
        producer = pick_producer(unready_in, ids, lane, -1);
        if (producer < 0) dependent_phase = 0;
      end

      if (producer >= 0) begin
        int cluster;
        used0 = 1;
        source0 = uop_word[producer][71:64];
        cluster = source0 / 32;
        unready_in[cluster]++;
        if (gen_mode == GEN_RANDOM && chance(split_pct)) begin
          int other = pick_producer(unready_in, ids, lane, cluster);
          if (other >= 0) begin
            used1 = 1;
            source1 = uop_word[other][71:64];
            unready_in[source1 / 32]++;
          end
        end else if (chance(25)) begin
          int same = pick_producer(unready_in, ids, lane, -1);
          if (same >= 0 && uop_word[same][71:69] == 3'(cluster)) begin
            used1 = 1;
            source1 = uop_word[same][71:64];
          end
        end
      end else begin
        logic [7:0] ready_clusters = (gen_mode == GEN_TWO_CLUSTER) ? ~dest_clusters : 8'hff;
        if (chance(60)) begin
          source0 = ready_tag(ready_clusters);
          used0 = (source0 >= 0);
        end
        if (chance(50)) begin
          source1 = ready_tag(ready_clusters);
          used1 = (source1 >= 0);
        end
      end
      if (!used1 && random_below(2) == 0) source1 = 0;
      id = new_uop(dest >= 0, dest, used0, source0, used1, source1);
      if (id == 0) return;
      ids[lane] = id;
      put_lane(group, lane, id);
    end

    for (int lane = 0; lane < lanes; lane++) begin
      if (uop_word[ids[lane]][47]) recent_producers.push_back(ids[lane]);
    end
    pending = 1;
    pending_group = group;
  endfunction

  // wakeup bookkeeping

  function automatic int local_lag();
    return worst_lag ? 1 : random_below(2);
  endfunction

  function automatic int forward_lag();
    return worst_lag ? 4 : random_below(5);
  endfunction

  function automatic void producer_drained(int id, int tile);
    int tag = uop_word[id][71:64];
    wake_t wake;
    wake.tag = tag;
    wake.id = id;
    if (uop_hold[id]) begin
      held_ids.push_back(id);
      return;
    end
    if (tile == tag / 32) begin
      wake.cycle = cycle + local_lag();
      set_events.push_back(wake);
      if (chance(duplicate_pct)) begin
        wake.cycle = cycle;
        wake.id = -1;
        forward_queue.push_back(wake);
      end
    end else begin
      wake.cycle = cycle + random_below(forward_delay_max + 1);
      forward_queue.push_back(wake);
    end
  endfunction

  function automatic void release_held(int id, int at_cycle);
    wake_t wake;
    wake.cycle = at_cycle;
    wake.tag = uop_word[id][71:64];
    wake.id = id;
    forward_queue.push_back(wake);
    foreach (held_ids[n]) begin
      if (held_ids[n] == id) begin
        held_ids.delete(n);
        break;
      end
    end
  endfunction

  function automatic void apply_scoreboard_events();
    foreach (clear_tags[n]) scoreboard[clear_tags[n]] = 0;
    clear_tags = late_clear_tags;
    late_clear_tags.delete();
    for (int n = 0; n < set_events.size(); ) begin
      wake_t wake = set_events[n];
      if (wake.cycle <= cycle) begin
        scoreboard[wake.tag] = 1;
        if (uop_set[wake.id] < 0) uop_set[wake.id] = cycle;
        if (tag_owner[wake.tag] == wake.id) begin
          tag_busy[wake.tag] = 0;
          tag_free_at[wake.tag] = cycle + HISTORY + 4;
        end
        set_events.delete(n);
      end else begin
        n++;
      end
    end
  endfunction

  function automatic void present_results();
    int used [TILES];
    for (int k = 0; k < TILES; k++) begin
      used[k] = 0;
      result_valid[k] = '0;
      if (garbage_on) result_tag[k] = 16'(random_word());
    end
    for (int n = 0; n < forward_queue.size(); ) begin
      wake_t wake = forward_queue[n];
      int cluster = wake.tag / 32;
      if (wake.cycle <= cycle && used[cluster] < 2) begin
        result_valid[cluster][used[cluster]] = 1;
        result_tag[cluster][8*used[cluster] +: 8] = 8'(wake.tag);
        used[cluster]++;
        if (wake.id >= 0 && uop_forward[wake.id] < 0) begin
          wake_t set;
          uop_forward[wake.id] = cycle;
          set.cycle = cycle + forward_lag();
          set.tag = wake.tag;
          set.id = wake.id;
          set_events.push_back(set);
        end
        forward_queue.delete(n);
      end else begin
        n++;
      end
    end
  endfunction

  // drain checks

  function automatic void check_bound(int id, int tile);
    for (int s = 0; s < 2; s++) begin
      int producer = uop_producer[id][s];
      int bound = NEVER;
      if (producer < 0) continue;
      if (uop_state[producer] == UOP_DRAINED && uop_drain_tile[producer] == tile)
        bound = min_int(bound, uop_drain[producer] + 1);
      if (uop_forward[producer] >= 0 && uop_word[producer][71:69] == 3'(tile))
        bound = min_int(bound, uop_forward[producer] + 4);
      if (uop_set[producer] >= 0)
        bound = min_int(bound, uop_set[producer] + 5);
      if (cycle < bound) begin
        fail($sformatf("drained at tile %0d before source %0d could be ready (earliest %0d): %s; producer %s",
                       tile, s, bound, uop_text(id), uop_text(producer)));
      end
    end
  endfunction

  // first free entry at or after the half's pointer, which then moves past it
  function automatic int take_entry(int tile, int half);
    for (int n = 0; n < HALF; n++) begin
      int index = (entry_pointer[tile][half] + n) % HALF;
      if (!entry_used[tile][half][index]) begin
        entry_used[tile][half][index] = 1;
        entry_pointer[tile][half] = (index + 1) % HALF;
        return index;
      end
    end
    return -1;
  endfunction

  // a tile chooses halves one cycle after steering, seeing entries granted up to
  // the cycle before; run once the drains of the cycle after that are known
  function automatic void allocate_halves();
    while (allocations.size() > 0 && uop_steer[allocations[0]] + 2 <= cycle) begin
      int first = allocations.pop_front();
      int second = -1;
      int tile = uop_tile[first];
      int free0 = ENTRIES / 2 - half_used[tile][0];
      int free1 = ENTRIES / 2 - half_used[tile][1];
      int older_half = (free0 >= free1) ? 0 : 1;
      foreach (allocations[n]) begin
        int id = allocations[n];
        if (uop_steer[id] == uop_steer[first] && uop_tile[id] == tile) begin
          second = id;
          allocations.delete(n);
          break;
        end
      end
      if (second >= 0 && uop_port[second] < uop_port[first]) begin
        int swap = first;
        first = second;
        second = swap;
      end
      if (free0 + free1 < ((second >= 0) ? 2 : 1)) fail($sformatf("tile %0d written with no free entry", tile));
      uop_half[first] = older_half;
      if (second >= 0) begin
        if (free0 > 0 && free1 > 0) uop_half[second] = 1 - older_half;
        else uop_half[second] = older_half;
      end
      half_used[tile][uop_half[first]]++;
      if (second >= 0) half_used[tile][uop_half[second]]++;
      uop_entry[first] = take_entry(tile, uop_half[first]);
      if (second >= 0) uop_entry[second] = take_entry(tile, uop_half[second]);
    end
  endfunction

  // earliest cycle in which the entry is surely ready, so the age matrix must
  // prefer it over any younger entry of its half
  function automatic int ready_by(int id, int tile);
    int surely = uop_steer[id] + 3;
    for (int s = 0; s < 2; s++) begin
      int producer = uop_producer[id][s];
      int wake = NEVER;
      if (producer < 0 || !uop_word[id][46 - s]) continue;
      if (uop_word[producer][71:69] != 3'(tile)) continue;
      if (uop_set[producer] >= 0 && uop_set[producer] <= uop_steer[id]) continue;
      if (uop_state[producer] == UOP_DRAINED && uop_drain_tile[producer] == tile)
        wake = min_int(wake, uop_drain[producer] - 1);
      if (uop_forward[producer] >= 0) wake = min_int(wake, uop_forward[producer] + 2);
      if (wake > surely) surely = wake;
    end
    return surely;
  endfunction

  function automatic void check_age(int id, int tile, int half);
    int surely = ready_by(id, tile);
    int key = 2 * uop_steer[id] + uop_port[id];
    int count = min_int(drain_count[tile][half], DRAIN_MEMORY);
    if (surely >= NEVER) return;
    for (int n = 0; n < count; n++) begin
      int other = drain_history[tile][half][n];
      if (uop_drain[other] >= surely + 2 && uop_drain[other] < cycle && 2 * uop_steer[other] + uop_port[other] > key) begin
        fail($sformatf("tile %0d half %0d granted a younger entry while an older one was ready: %s; younger %s",
                       tile, half, uop_text(id), uop_text(other)));
        return;
      end
    end
  endfunction

  // a half grants in every cycle in which it holds an eligible entry, so its
  // port drains from two cycles after an entry is surely eligible
  function automatic void check_busy_halves(logic [15:0] drain_bits);
    int kept [$];
    int due [TILES][2];
    for (int k = 0; k < TILES; k++) begin
      due[k][0] = 0;
      due[k][1] = 0;
    end
    foreach (steered_ids[n]) begin
      int id = steered_ids[n];
      int tile = uop_tile[id];
      if (uop_state[id] != UOP_ACCEPTED) continue;
      kept.push_back(id);
      if (uop_half[id] >= 0 && due[tile][uop_half[id]] == 0 && ready_by(id, tile) + 2 <= cycle) due[tile][uop_half[id]] = id;
    end
    steered_ids = kept;
    for (int k = 0; k < TILES; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (due[k][p] != 0 && !drain_bits[2*k+p])
          fail($sformatf("tile %0d half %0d granted nothing while it held an eligible entry: %s", k, p, uop_text(due[k][p])));
      end
    end
  endfunction

  function automatic void handle_drain(int tile, int half, logic [71:0] word);
    int id = int'(word[44:24]);
    if (word[44] || id == 0 || id >= next_id) begin
      fail($sformatf("tile %0d drained a micro-op that was never sent: %018h", tile, word));
      return;
    end
    if (uop_state[id] != UOP_ACCEPTED) begin
      fail($sformatf("tile %0d drained a micro-op in state %0d: %s", tile, uop_state[id], uop_text(id)));
      return;
    end
    if (word !== uop_word[id]) begin
      fail($sformatf("tile %0d drained %018h, sent %018h", tile, word, uop_word[id]));
    end
    if (cycle < uop_accept[id] + READY_LATENCY) begin
      fail($sformatf("tile %0d drained a micro-op %0d cycles after its transfer, %0d at the earliest: %s",
                     tile, cycle - uop_accept[id], READY_LATENCY, uop_text(id)));
    end
    if (uop_tile[id] < 0) begin
      fail($sformatf("tile %0d drained a micro-op that steering has not sent: %s", tile, uop_text(id)));
    end else if (uop_tile[id] != tile) begin
      fail($sformatf("drained at tile %0d: %s", tile, uop_text(id)));
    end
    check_bound(id, tile);
    if (uop_half[id] >= 0 && uop_half[id] != half) begin
      fail($sformatf("tile %0d drained from port %0d, the allocation rule put it in half %0d: %s",
                     tile, half, uop_half[id], uop_text(id)));
    end
    if (uop_tile[id] == tile) check_age(id, tile, half);

    uop_state[id] = UOP_DRAINED;
    uop_drain[id] = cycle;
    uop_drain_tile[id] = tile;
    outstanding--;
    half_used[tile][half]--;
    if (uop_half[id] == half && uop_entry[id] >= 0) entry_used[tile][half][uop_entry[id]] = 0;
    drain_history[tile][half][drain_count[tile][half] % DRAIN_MEMORY] = id;
    drain_count[tile][half]++;

    if (uop_kind[id] == KIND_PROBE) begin
      int latency = cycle - uop_accept[id];
      probe_count++;
      if (latency > probe_latency_max) probe_latency_max = latency;
      if (uop_steer[id] >= 0 && cycle != uop_steer[id] + 5) begin
        fail($sformatf("ready micro-op drained %0d cycles after steering, expected 5: %s",
                       cycle - uop_steer[id], uop_text(id)));
      end
    end
    if (uop_kind[id] == KIND_BURST && cycle >= burst_start && cycle < burst_end) burst_drains++;
    if (uop_kind[id] == KIND_WAKE && cycle != uop_steer[id] + 5) begin
      fail($sformatf("micro-op woken at its write drained %0d cycles after steering, expected 5: %s",
                     cycle - uop_steer[id], uop_text(id)));
    end

    if (word[46]) tag_refs[word[63:56]]--;
    if (word[45]) tag_refs[word[55:48]]--;
    if (word[47]) producer_drained(id, tile);
  endfunction

  function automatic void record_steer(dq_model::steer_t steer);
    int id = int'(steer.uop[44:24]);
    if (steer.uop[44] || id == 0 || id >= next_id || uop_state[id] != UOP_ACCEPTED || uop_tile[id] >= 0) begin
      fail($sformatf("model steered an unexpected micro-op %018h", steer.uop));
      return;
    end
    uop_tile[id] = steer.tile;
    uop_steer[id] = steer.cycle;
    uop_port[id] = steer.port;
    allocations.push_back(id);
    steered_ids.push_back(id);
    last_steer_time[steer.tile] = $realtime;
  endfunction

  function automatic void flush_all();
    for (int id = 1; id < next_id; id++) begin
      if (uop_state[id] == UOP_BUILT || uop_state[id] == UOP_ACCEPTED) uop_state[id] = UOP_FLUSHED;
    end
    scoreboard = '1;
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 0;
      tag_refs[tag] = 0;
      tag_free_at[tag] = 0;
      tag_owner[tag] = 0;
    end
    set_events.delete();
    forward_queue.delete();
    clear_tags.delete();
    late_clear_tags.delete();
    held_ids.delete();
    recent_producers.delete();
    group_queue.delete();
    pending = 0;
    outstanding = 0;
    allocations.delete();
    steered_ids.delete();
    for (int k = 0; k < TILES; k++) begin
      drain_known[k][0] = 0;
      drain_known[k][1] = 0;
      half_used[k][0] = 0;
      half_used[k][1] = 0;
      entry_used[k][0] = '0;
      entry_used[k][1] = '0;
      entry_pointer[k][0] = 0;
      entry_pointer[k][1] = 0;
    end
    model.mask = mask_reg;
    model.reset();
    current_mask = mask_reg;
  endfunction

  // core clock cycle

  // a group accepted now may pass the skid and S1 in four cycles
  function automatic logic fence_blocks(realtime now);
    return fence_on && (now + 4.0 * clk_period >= fence_time);
  endfunction

  function automatic logic settled();
    return !core_in_reset && !awaiting_ready && cycle >= ready_rise_cycle + SETTLE_CYCLES;
  endfunction

  function automatic void core_cycle();
    logic ready_seen = rename_ready;
    logic [15:0] drain_bits = '0;
    logic drive_valid;
    logic accepted;
    realtime now = $realtime;

    cycle++;
    for (int k = 0; k < TILES; k++) drain_bits[2*k +: 2] = drain_valid[k];

    // reset bookkeeping
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1;
      reset_cycles = 0;
      for (int k = 0; k < TILES; k++) begin
        drain_known[k][0] = 0;
        drain_known[k][1] = 0;
      end
    end
    if (core_in_reset && rst_n) begin
      flush_all();
      core_in_reset = 0;
      awaiting_ready = 1;
      release_cycles = 0;
      first_reset_done = 1;
    end
    if (core_in_reset) reset_cycles++;
    else release_cycles++;

    if (!first_reset_done) begin
      rename_valid = '0;
      rename_scoreboard = scoreboard;
      for (int k = 0; k < TILES; k++) result_valid[k] = '0;
      return;
    end

    // rename_ready
    if (core_in_reset) begin
      if (reset_cycles > 4 && ready_seen) fail("rename_ready is high during core reset");
      if (reset_cycles > 4 && drain_bits != 0) fail("drain_valid is high during core reset");
    end else if (awaiting_ready) begin
      if (ready_seen) begin
        if (release_cycles < 4) fail("rename_ready rose before the synchronized reset could end");
        awaiting_ready = 0;
        ready_rise_cycle = cycle;
      end else if (release_cycles > 400) begin
        fail("rename_ready did not rise after reset");
        awaiting_ready = 0;
      end
    end else if (ready_seen !== model.rename_ready_next && !(model.frozen && ready_seen)) begin
      fail($sformatf("rename_ready is %0b, expected %0b", ready_seen, model.rename_ready_next));
    end

    // drain ports
    if (!core_in_reset) check_busy_halves(drain_bits);
    if (!(core_in_reset && reset_cycles > 4)) begin
      for (int k = 0; k < TILES; k++) begin
        for (int p = 0; p < 2; p++) begin
          logic [71:0] word = drain_uop[k][72*p +: 72];
          if (drain_valid[k][p]) begin
            handle_drain(k, p, word);
            drain_known[k][p] = !core_in_reset;
            drain_last[k][p] = word;
          end else if (drain_known[k][p] && word !== drain_last[k][p]) begin
            fail($sformatf("c%0d_drain_uop port %0d changed while drain_valid is low", k, p));
            drain_last[k][p] = word;
          end
        end
      end
    end

    allocate_halves();

    // scoreboard and result ports
    apply_scoreboard_events();
    present_results();

    // rename group
    if (!pending && group_queue.size() > 0 && group_queue[0].start_cycle <= cycle && (settled() || (eager && !core_in_reset))) begin
      pending = 1;
      pending_group = group_queue.pop_front();
    end
    if (!pending && gen_on && settled() && !fence_blocks(now) && chance(gen_rate)) begin
      generate_group();
    end
    drive_valid = pending && !fence_blocks(now);
    accepted = ready_seen && drive_valid && (pending_group.valid != 0);

    // reference model
    model.cycle = cycle - 1;
    model.step(ready_seen, drive_valid ? pending_group.valid : 4'b0, pending_group.uops,
               scoreboard, drain_bits, now);
    while (model.errors.size() > 0) fail({"model: ", model.errors.pop_front()});
    foreach (model.steered[n]) record_steer(model.steered[n]);

    // acceptance
    if (accepted) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [71:0] word = pending_group.uops[72*lane +: 72];
        int id = int'(word[44:24]);
        if (!pending_group.valid[lane]) continue;
        uop_state[id] = UOP_ACCEPTED;
        uop_accept[id] = cycle;
        outstanding++;
        if (window_on) window_accepted++;
        if (word[47] && late_clear) late_clear_tags.push_back(word[71:64]);
        else if (word[47]) clear_tags.push_back(word[71:64]);
      end
      pending = 0;
    end

    if (fence_on && now + clk_period / 2 >= fence_time && !model.steering_empty()) begin
      fail("bench scheduling: steering holds lanes when the mask may change");
      fence_on = 0;
    end

    if (window_on) begin
      logic every_tile_busy = 1;
      window_cycles++;
      for (int k = 0; k < TILES; k++) begin
        window_occupancy[k] += model.occupancy(k);
        if (model.credits[k] == 0) window_full++;
        if (model.occupancy(k) == 0) every_tile_busy = 0;
      end
      if (every_tile_busy) window_busy++;
    end

    // drive the next cycle
    rename_valid = drive_valid ? pending_group.valid : 4'b0;
    if (drive_valid) rename_uop = pending_group.uops;
    else if (garbage_on) rename_uop = empty_group().uops;
    rename_scoreboard = scoreboard;
  endfunction

  always @(negedge clk) core_cycle();

  // control port master

  function automatic logic core_register(logic [11:0] addr);
    return addr[11:5] == 7'd2 || addr[11:5] == 7'd4;
  endfunction

  function automatic void check_response(int id, logic [7:0] mask_expect);
    logic [11:0] addr = ahb_addr_of[id];
    logic [31:0] data = ahb_rdata[id];
    realtime from_time = ahb_start[id] - RESET_SYNC_NS;
    realtime to_time = ahb_end[id];
    int k = addr[4:2];

    if (ahb_ignored[id]) begin
      if (ahb_error[id] || data != 0) fail("AHB transfer during fabric reset got a response");
      return;
    end
    if (ahb_write_of[id]) begin
      if (ahb_error[id] && !(core_register(addr) && rst_low_somewhere(from_time, to_time)))
        fail($sformatf("AHB write to %03h got ERROR", addr));
      return;
    end

    // a read that the core reset meets may end with data or ERROR, within 12 cycles
    if (core_register(addr)) begin
      int phase = ahb_waits[id] + 1;
      if (rst_fell_within(from_time, to_time)) begin
        entering_read_count++;
        if (phase > entering_read_phase_max) entering_read_phase_max = phase;
        if (phase > 12) fail($sformatf("AHB read of %03h took %0d data cycles as the core entered reset", addr, phase));
      end else if (!ahb_error[id]) begin
        if (phase > read_phase_max) read_phase_max = phase;
        if (first_after_fabric_reset && phase > first_read_phase_max) first_read_phase_max = phase;
        if (phase > 10) fail($sformatf("AHB read of %03h took %0d data cycles", addr, phase));
      end
      first_after_fabric_reset = 0;
    end

    if (!core_register(addr)) begin
      if (ahb_error[id]) fail($sformatf("AHB read of fabric register %03h got ERROR", addr));
      if (ahb_waits[id] != 0) fail($sformatf("AHB read of fabric register %03h took %0d wait states", addr, ahb_waits[id]));
    end else if (ahb_error[id]) begin
      if (!rst_low_somewhere(from_time, to_time)) fail($sformatf("AHB read of %03h got ERROR outside core reset", addr));
      return;
    end else if (rst_low_throughout(from_time, to_time)) begin
      fail($sformatf("AHB read of %03h during core reset was not answered with ERROR", addr));
      return;
    end

    if (addr == ADDR_ENABLE) begin
      if (data !== {24'd0, mask_expect}) fail($sformatf("CLUSTER_ENABLE read %08h, expected %02h", data, mask_expect));
    end else if (addr == ADDR_STATUS) begin
      if (data[31:2] != 0) fail($sformatf("STATUS read %08h has reserved bits set", data));
      if (rst_low_throughout(from_time, to_time) && !data[0]) fail("STATUS does not show the core reset");
      if (!rst_low_somewhere(from_time, to_time) && data[0]) fail("STATUS shows a core reset that is not there");
      if (data[1]) status_pending_seen = 1;
    end else if (core_register(addr)) begin
      logic in_reset = rst_low_somewhere(from_time, to_time);
      int kind = (addr[11:5] == 7'd2) ? 0 : 1;
      realtime window_from = ahb_start[id] - 2.0 * clk_period;
      realtime window_to = ahb_end[id] + clk_period;
      if (kind == 0 && data[31:5] != 0) fail($sformatf("OCCUPANCY_%0d read %08h has reserved bits set", k, data));
      if (model.value_moved(kind, k, window_from, window_to)) moving_reads++;
      if (!model.value_seen(kind, k, data, window_from, window_to) && !(in_reset && data == 0)) begin
        fail($sformatf("%s_%0d read %0d, not a value the model held between request and response",
                       kind == 0 ? "OCCUPANCY" : "HOLD", k, data));
      end
    end else if (data != 0) begin
      fail($sformatf("read of unused address %03h returned %08h", addr, data));
    end
  endfunction

  function automatic void ahb_complete(logic error, logic [31:0] data, realtime end_time);
    int id = data_req.id;
    ahb_error[id] = error;
    ahb_rdata[id] = data_req.write ? 32'd0 : data;
    ahb_end[id] = end_time;
    ahb_waits[id] = data_waits;
    check_response(id, data_mask_expect);
    if (data_req.write && !error && data_req.addr == ADDR_ENABLE) mask_reg = data_req.wdata[7:0];
    ahb_done[id] = 1;
    data_owner = OWNER_NONE;
  endfunction

  function automatic void ahb_cycle();
    logic out_ready = hreadyout;
    logic out_resp = hresp;
    logic [31:0] out_data = hrdata;
    logic ready_now = 1;
    logic releasing = 0;
    realtime now = $realtime;
    realtime edge_time = now + hclk_period / 2;

    // outputs while the fabric reset acts
    if (fabric_checks && !hresetn) begin
      if (out_ready !== 1'b1 || out_resp !== 1'b0) fail("hreadyout/hresp not idle during fabric reset");
      if (out_data !== '0) fail("hrdata not zero during fabric reset");
    end

    // a fabric reset drops the data phase unanswered
    if (!hresetn && data_owner == OWNER_US) begin
      ahb_ignored[data_req.id] = 1;
      ahb_error[data_req.id] = 0;
      ahb_rdata[data_req.id] = 0;
      ahb_end[data_req.id] = now;
      ahb_waits[data_req.id] = data_waits;
      ahb_done[data_req.id] = 1;
      data_owner = OWNER_NONE;
      error_first = 0;
    end

    // current data phase
    case (data_owner)
      OWNER_US: ready_now = out_ready;
      OWNER_OTHER: begin
        ready_now = (other_wait == 0);
        if (other_wait > 0) other_wait--;
      end
      default: ready_now = 1;
    endcase

    if (fabric_checks && hresetn && data_owner != OWNER_US) begin
      if (out_ready !== 1'b1 || out_resp !== 1'b0) fail("hreadyout/hresp not idle outside a data phase");
      if (out_data !== '0) fail("hrdata not zero outside a read data phase");
    end

    hwdata = (data_owner == OWNER_US && data_req.write) ? data_req.wdata : (garbage_on ? random_word() : 32'd0);

    if (data_owner == OWNER_US) begin
      if (!out_ready) begin
        if (out_resp) begin
          if (error_first) fail("ERROR response has more than one first cycle");
          error_first = 1;
        end else if (error_first) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (out_data !== '0) fail("hrdata not zero during a wait state");
        data_waits++;
        if (data_waits > 100) begin
          fail($sformatf("AHB transfer to %03h does not complete", data_req.addr));
          ahb_complete(1, 0, edge_time);
          ready_now = 1;
        end
      end else begin
        if (out_resp && !error_first) fail("ERROR response without its first cycle");
        if (!out_resp && error_first) fail("ERROR response completed as OKAY");
        if (data_req.write && out_data !== '0) fail("hrdata not zero in a write data phase");
        ahb_complete(out_resp, out_data, edge_time);
      end
    end

    // fabric reset control
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      hresetn = 0;
      fabric_checks = 1;
    end else begin
      releasing = !hresetn;
      hresetn = 1;
    end
    if (releasing) begin
      fabric_release_time = edge_time;
      first_after_fabric_reset = 1;
    end
    if (!hresetn) mask_reg = 8'hff;

    // address phase
    if (!addr_live) begin
      if (ahb_queue.size() > 0 && (!ahb_queue[0].after_reset || releasing)) begin
        addr_req = ahb_queue.pop_front();
        addr_live = 1;
        if (addr_req.fence && addr_req.select && addr_req.trans[1] && hresetn) begin
          fence_on = 1;
          fence_time = now + FENCE_NS;
        end
      end else if (other_pct > 0 && chance(other_pct)) begin
        addr_req.write = chance(50);
        addr_req.addr = 12'(random_word());
        addr_req.wdata = random_word();
        addr_req.trans = 2'b10;
        addr_req.select = 0;
        addr_req.after_reset = 0;
        addr_req.fence = 0;
        addr_req.id = -1;
        addr_live = 1;
      end
    end

    if (addr_live) begin
      hsel = addr_req.select;
      haddr = addr_req.addr;
      htrans = addr_req.trans;
      hwrite = addr_req.write;
    end else begin
      hsel = garbage_on && chance(50);
      htrans = {1'b0, garbage_on && chance(50)};
      if (garbage_on) begin
        haddr = 12'(random_word());
        hwrite = chance(50);
      end
    end
    if (garbage_on) begin
      hsize = 3'(random_word());
      hburst = 3'(random_word());
      hprot = 4'(random_word());
      hmastlock = chance(50);
    end
    hready = ready_now;

    // transfer taken at the next edge
    if (ready_now) begin
      data_owner = OWNER_NONE;
      if (addr_live && addr_req.trans[1]) begin
        if (!addr_req.select) begin
          data_owner = OWNER_OTHER;
          other_wait = random_below(3);
          if (addr_req.id >= 0) begin
            ahb_ignored[addr_req.id] = 1;
            ahb_rdata[addr_req.id] = 0;
            ahb_done[addr_req.id] = 1;
          end
        end else begin
          int id = addr_req.id;
          ahb_addr_of[id] = addr_req.addr;
          ahb_write_of[id] = addr_req.write;
          ahb_start[id] = edge_time;
          if (!hresetn) begin
            ahb_ignored[id] = 1;
            ahb_error[id] = 0;
            ahb_rdata[id] = 0;
            ahb_end[id] = edge_time;
            ahb_waits[id] = 0;
            ahb_done[id] = 1;
          end else begin
            data_owner = OWNER_US;
            data_req = addr_req;
            data_waits = 0;
            error_first = 0;
            data_mask_expect = mask_reg;
          end
        end
      end else if (addr_live && addr_req.id >= 0) begin
        ahb_ignored[addr_req.id] = 1;
        ahb_error[addr_req.id] = 0;
        ahb_rdata[addr_req.id] = 0;
        ahb_done[addr_req.id] = 1;
      end
      addr_live = 0;
    end
  endfunction

  always @(negedge hclk) ahb_cycle();

  function automatic int ahb_post(logic write, logic [11:0] addr, logic [31:0] data,
                                  logic [1:0] trans = 2'b10, logic select = 1,
                                  logic after_reset = 0, logic fence = 0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.trans = trans;
    request.select = select;
    request.after_reset = after_reset;
    request.fence = fence;
    request.id = ahb_next_id % MAX_AHB;
    ahb_next_id++;
    ahb_done[request.id] = 0;
    ahb_ignored[request.id] = 0;
    ahb_error[request.id] = 0;
    ahb_start[request.id] = 0.0;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    int polls = 0;
    while (!ahb_done[id]) begin
      @(posedge hclk);
      polls++;
      if (polls > 2000) begin
        fail("AHB request was never issued");
        return;
      end
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output logic error);
    int id = ahb_post(0, addr, 0);
    ahb_wait(id);
    data = ahb_rdata[id];
    error = ahb_error[id];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic fence = 0);
    int id = ahb_post(1, addr, data, 2'b10, 1, 0, fence);
    ahb_wait(id);
  endtask

  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_groups_sent(int limit = 2000);
    int waited = 0;
    while (pending || group_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("rename group was never accepted");
        report_stuck();
        return;
      end
    end
  endtask

  task automatic hold_rename();
    gen_on = 0;
    wait_groups_sent();
  endtask

  task automatic wait_steering_empty();
    int waited = 0;
    while (!model.steering_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("steering never emptied");
        return;
      end
    end
  endtask

  task automatic report_stuck();
    int shown = 0;
    $display("  model: skid %0d, credits %0d %0d %0d %0d %0d %0d %0d %0d, mask %02h warm %02h",
             model.skid_count, model.credits[0], model.credits[1], model.credits[2], model.credits[3],
             model.credits[4], model.credits[5], model.credits[6], model.credits[7], model.mask, model.warm);
    $display("  rename: pending %0b valid %04b start %0d queued %0d ready %0b fence %0b settled %0b",
             pending, pending_group.valid, pending_group.start_cycle, group_queue.size(), rename_ready, fence_on, settled());
    if (group_queue.size() > 0) $display("  queue head: start %0d valid %04b", group_queue[0].start_cycle, group_queue[0].valid);
    for (int lane = 0; lane < LANES; lane++) begin
      if (model.s1_valid[lane]) $display("  S1 lane %0d: %018h ready %02b", lane, model.s1_uop[lane], model.s1_ready[lane]);
    end
    for (int id = 1; id < next_id && shown < 6; id++) begin
      if (uop_state[id] == UOP_ACCEPTED) begin
        $display("  not drained: %s", uop_text(id));
        shown++;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 3000);
    int waited = 0;
    while (outstanding > 0 || pending || group_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hang: %0d accepted micro-ops not drained", outstanding));
        report_stuck();
        return;
      end
    end
  endtask

  task automatic wait_ready_after_reset();
    int waited = 0;
    while (core_in_reset || awaiting_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail("core did not come out of reset");
        return;
      end
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic wait_mask_transfer();
    logic [31:0] status;
    logic error;
    int polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status, error);
      polls++;
    end while (status[1] && polls < 100);
    if (status[1]) fail("mask transfer still pending");
  endtask

  task automatic apply_mask(logic [7:0] value);
    hold_rename();
    wait_steering_empty();
    ahb_write(ADDR_ENABLE, {24'd0, value}, 1);
    wait_mask_transfer();
    wait_cycles(SETTLE_CYCLES);
    model.set_mask(value);
    fence_on = 0;
    current_mask = value;
    dest_clusters = value;
    dep_clusters = value;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    #(0.13 + 0.01 * random_below(100));
    rst_n = 0;
    rst_fall.push_back($realtime);
    wait_cycles(low_cycles);
    #(0.17 + 0.01 * random_below(100));
    rst_n = 1;
    rst_rise.push_back($realtime);
  endtask

  task automatic fabric_reset_pulse(int low_cycles);
    fabric_reset_left = low_cycles;
    @(posedge hclk);
    while (fabric_reset_left > 0 || !hresetn) @(posedge hclk);
  endtask

  task automatic start_up();
    rst_fall.push_back(0.0);
    wait_cycles(12);
    #(0.21);
    rst_n = 1;
    rst_rise.push_back($realtime);
    wait_ready_after_reset();
  endtask

  task automatic read_all_counters(logic expect_empty);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < TILES; k++) begin
      ahb_read(ADDR_OCCUPANCY + 12'(4 * k), data, error);
      if (expect_empty && !error && data != 0) fail($sformatf("OCCUPANCY_%0d is %0d with every tile drained", k, data));
      ahb_read(ADDR_HOLD + 12'(4 * k), data, error);
    end
  endtask

  // a blocker holds a tag whose producer drained away from the tag's cluster.
  // Its consumers wait in the tile until the bench forwards the tag
  int block_tag [TILES];
  int block_id [TILES];

  task automatic make_blockers(logic [7:0] clusters);
    group_t group = empty_group();
    int lane = 0;
    int ids [$];
    for (int k = 0; k < TILES; k++) begin
      int root_cluster = -1;
      int root_tag;
      int root;
      if (!clusters[k]) continue;
      for (int n = 1; n < TILES && root_cluster < 0; n++) begin
        if (current_mask[(k + n) % TILES]) root_cluster = (k + n) % TILES;
      end
      root_tag = alloc_tag(root_cluster);
      block_tag[k] = alloc_tag(k);
      if (root_tag < 0 || block_tag[k] < 0) begin
        fail("bench: no free tag for a blocker");
        return;
      end
      root = new_uop(1, root_tag, 0, 0, 0, 0);
      block_id[k] = new_uop(1, block_tag[k], 1, root_tag, 0, 0);
      uop_hold[block_id[k]] = 1;
      ids.push_back(block_id[k]);
      put_lane(group, lane, root);
      put_lane(group, lane + 1, block_id[k]);
      lane += 2;
      if (lane == LANES) begin
        group_queue.push_back(group);
        group = empty_group();
        lane = 0;
      end
    end
    if (lane > 0) group_queue.push_back(group);
    wait_groups_sent();
    foreach (ids[n]) begin
      int waited = 0;
      while (uop_state[ids[n]] != UOP_DRAINED && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (uop_state[ids[n]] != UOP_DRAINED) fail($sformatf("blocker did not drain: %s", uop_text(ids[n])));
      else if (uop_drain_tile[ids[n]] == uop_word[ids[n]][71:69]) fail("bench: blocker drained in its own cluster");
    end
  endtask

  function automatic int claim_tag(int tag);
    if (tag_busy[tag] || tag_refs[tag] != 0 || cycle < tag_free_at[tag] || !scoreboard[tag]) return -1;
    tag_busy[tag] = 1;
    return tag;
  endfunction

  task automatic claim_tag_wait(int tag);
    int waited = 0;
    while (claim_tag(tag) < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("bench: tag for the history sweep stays busy");
        return;
      end
    end
  endtask

  // two held tags of cluster k with the given register bits
  task automatic hold_tags(int k, int first, int second, output int ids [2]);
    group_t group = empty_group();
    int tags [2] = '{first, second};
    int root_cluster = (k + 3) % TILES;
    for (int n = 0; n < 2; n++) begin
      int root_tag = alloc_tag(root_cluster);
      int root;
      claim_tag_wait(tags[n]);
      root = new_uop(1, root_tag, 0, 0, 0, 0);
      ids[n] = new_uop(1, tags[n], 1, root_tag, 0, 0);
      uop_hold[ids[n]] = 1;
      put_lane(group, 2 * n, root);
      put_lane(group, 2 * n + 1, ids[n]);
    end
    send_group(group);
    wait_quiet();
  endtask

  task automatic release_blocker(int k, int at_cycle);
    release_held(block_id[k], at_cycle);
  endtask

  // lanes waiting on the tags in fill_sources, two for a tile in each group so
  // that they pair on its write ports
  int fill_sources [TILES][$];

  task automatic fill_tiles(logic [7:0] clusters, int count, int kind, ref int ids [$]);
    for (int k = 0; k < TILES; k++) begin
      fill_sources[k].delete();
      if (clusters[k]) repeat (count) fill_sources[k].push_back(block_tag[k]);
    end
    fill_waiting(kind, ids);
  endtask

  task automatic fill_waiting(int kind, ref int ids [$]);
    logic more = 1;
    while (more) begin
      group_t group = empty_group();
      int lane = 0;
      more = 0;
      for (int k = 0; k < TILES && lane < LANES; k++) begin
        for (int n = 0; n < 2 && fill_sources[k].size() > 0 && lane < LANES; n++) begin
          int id = new_uop(0, 0, 1, fill_sources[k].pop_front(), 0, 0);
          uop_kind[id] = kind;
          ids.push_back(id);
          put_lane(group, lane, id);
          lane++;
        end
      end
      if (lane > 0) group_queue.push_back(group);
      for (int k = 0; k < TILES; k++) if (fill_sources[k].size() > 0) more = 1;
    end
    wait_groups_sent();
    wait_steering_empty();
    wait_cycles(8);
  endtask

  task automatic wait_drained(int ids [$]);
    int waited = 0;
    foreach (ids[n]) begin
      while (uop_state[ids[n]] != UOP_DRAINED && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (uop_state[ids[n]] != UOP_DRAINED) begin
        fail($sformatf("released micro-op did not drain: %s", uop_text(ids[n])));
        return;
      end
    end
  endtask

  function automatic group_t single_lane_group(int id);
    group_t group = empty_group();
    put_lane(group, 0, id);
    return group;
  endfunction

  task automatic send_group(group_t group, int at_cycle = 0);
    group.start_cycle = at_cycle;
    group_queue.push_back(group);
  endtask

  task automatic traffic(int cycles);
    gen_on = 1;
    wait_cycles(cycles);
  endtask

  function automatic void set_workload_knobs();
    gen_mode = GEN_WORKLOAD;
    gen_rate = 100;
    dep_pct = 70;
    dest_pct = 85;
    split_pct = 0;
    forward_delay_max = 10;
    worst_lag = 0;
    duplicate_pct = 10;
  endfunction

  // tests

  task automatic test_workload();
    logic [31:0] data;
    logic error;
    set_workload_knobs();
    gen_on = 1;
    wait_cycles(40);
    window_on = 1;
    for (int n = 0; n < 10; n++) begin
      wait_cycles(300);
      void'(ahb_post(0, ADDR_OCCUPANCY + 12'(4 * (n % TILES)), 0));
    end
    window_on = 0;
    hold_rename();
    wait_quiet();
    if (window_full > 0) fail($sformatf("a tile was full in %0d tile-cycles of the steady window", window_full));
    $display("workload: %0d accepted in %0d cycles, every tile holding entries in %0d, mean occupancy per tile %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f",
             window_accepted, window_cycles, window_busy,
             real'(window_occupancy[0]) / window_cycles, real'(window_occupancy[1]) / window_cycles,
             real'(window_occupancy[2]) / window_cycles, real'(window_occupancy[3]) / window_cycles,
             real'(window_occupancy[4]) / window_cycles, real'(window_occupancy[5]) / window_cycles,
             real'(window_occupancy[6]) / window_cycles, real'(window_occupancy[7]) / window_cycles);
    $display("FIGURE accept_rate %0.3f", real'(window_accepted) / real'(window_cycles));

    note("probes that meet the warm-up of the tiles");
    warm_up_probes();

    note("tile 0 woken from idle");
    idle_tile_wakes();

    note("entry choice in tile 0 with one half full");
    for (int half = 0; half < 2; half++) half_choices(half);

    note("pairs written into one half of tile 0 at every position");
    for (int half = 0; half < 2; half++) pair_ages(half);

    note("full tiles released at both parities of their write order");
    release_full_tiles();
  endtask

  // probes sent while the core leaves reset and while steering waits on an
  // all-zero mask, so that they reach each tile exactly as it turns warm
  task automatic warm_up_probes();
    int waited = 0;

    core_reset_pulse(16);
    while (core_in_reset) @(posedge clk);
    eager = 1;
    probe(LANES, 0);
    wait_ready_after_reset();
    eager = 0;
    wait_quiet();

    apply_mask(8'h00);
    for (int n = 0; n < 3; n++) probe(LANES, 0);
    wait_groups_sent();
    wait_cycles(30);
    model.freeze(8'h03);
    ahb_write(ADDR_ENABLE, 32'h0000_0003);
    while (model.frozen && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (model.frozen) fail("steering did not resume after the mask was enabled again");
    wait_mask_transfer();
    current_mask = 8'h03;
    dest_clusters = 8'h03;
    dep_clusters = 8'h03;
    wait_quiet();
    wait_cycles(SETTLE_CYCLES);
    apply_mask(8'hff);
  endtask

  // each step starts from an idle tile 0 with no result tags in its history
  task automatic idle_tile_wakes();
    int id;
    int release_cycle;
    int stale;
    int producer;
    int consumer;
    group_t group;

    // a drain with no destination, so that nothing but the drain keeps the tile clocked
    wait_cycles(20);
    id = new_uop(0, 0, 0, 0, 0, 0);
    uop_kind[id] = KIND_PROBE;
    send_group(single_lane_group(id));
    wait_quiet();
    if (uop_drain_tile[id] != 0) fail("bench: idle probe was not steered to tile 0");

    // result tag ahead of its consumer by up to the history depth
    worst_lag = 1;
    for (int offset = 0; offset <= HISTORY + 1; offset++) begin
      make_blockers(8'h01);
      wait_cycles(12);
      @(posedge clk);
      release_cycle = cycle + 2;
      release_blocker(0, release_cycle);
      id = new_uop(0, 0, 1, block_tag[0], 0, 0);
      send_group(single_lane_group(id), release_cycle + offset);
      wait_quiet();
    end
    worst_lag = 0;

    // a tag seen long ago, then written again by a producer that waits in tile 3
    make_blockers(8'h09);
    stale = block_tag[0];
    wait_cycles(12);
    release_blocker(0, cycle + 1);
    wait_cycles(30);
    claim_tag_wait(stale);
    producer = new_uop(1, stale, 1, block_tag[3], 0, 0);
    consumer = new_uop(0, 0, 1, stale, 0, 0);
    group = empty_group();
    put_lane(group, 0, producer);
    put_lane(group, 1, consumer);
    send_group(group);
    wait_groups_sent();
    wait_cycles(30);
    release_blocker(3, cycle + 1);
    wait_quiet();
    if (uop_drain_tile[consumer] != 0) fail("bench: consumer of the reused tag was not steered to tile 0");
  endtask

  function automatic int alloc_low_tag(int cluster);
    int start = random_below(16);
    int tag = -1;
    for (int n = 0; n < 16 && tag < 0; n++) begin
      int index = (start + n) % 16;
      int candidate = cluster * 32 + (index / 8) * 16 + index % 8;
      if (!tag_busy[candidate] && tag_refs[candidate] == 0 && cycle >= tag_free_at[candidate] && scoreboard[candidate])
        tag = candidate;
    end
    if (tag >= 0) tag_busy[tag] = 1;
    return tag;
  endfunction

  // held tags of cluster k, their producers drained in tile k + 3; low asks for
  // tags with bit 3 clear
  task automatic hold_many(int k, int count, logic low, ref int tags [$], ref int holders [$]);
    group_t group = empty_group();
    int root_cluster = (k + 3) % TILES;
    int lane = 0;
    for (int n = 0; n < count; n++) begin
      int root_tag = alloc_tag(root_cluster);
      int tag = low ? alloc_low_tag(k) : alloc_tag(k);
      int root;
      int holder;
      if (root_tag < 0 || tag < 0) begin
        fail("bench: no free tag to hold");
        break;
      end
      root = new_uop(1, root_tag, 0, 0, 0, 0);
      holder = new_uop(1, tag, 1, root_tag, 0, 0);
      uop_hold[holder] = 1;
      tags.push_back(tag);
      holders.push_back(holder);
      put_lane(group, lane, root);
      put_lane(group, lane + 1, holder);
      lane += 2;
      if (lane == LANES) begin
        send_group(group);
        group = empty_group();
        lane = 0;
      end
    end
    if (lane > 0) send_group(group);
    wait_quiet();
  endtask

  // micro-op in each entry of the exercised half, and the holder of the tag it waits on
  int entry_occupant [HALF];
  int entry_holder [HALF];

  // frees the given entries of tile 0 by releasing their tags, then writes one
  // or two micro-ops on the given tag in one cycle and checks the entries chosen
  task automatic refill(int half, int holes [$], int tag, int first, int second, output int ids [2]);
    group_t group = empty_group();
    int released [$];
    foreach (holes[n]) begin
      released.push_back(entry_occupant[holes[n]]);
      release_held(entry_holder[holes[n]], cycle + 1);
    end
    wait_drained(released);
    wait_cycles(2);
    ids[0] = new_uop(0, 0, 1, tag, 0, 0);
    ids[1] = (second >= 0) ? new_uop(0, 0, 1, tag, 0, 0) : 0;
    put_lane(group, 0, ids[0]);
    if (second >= 0) put_lane(group, 1, ids[1]);
    send_group(group);
    wait_groups_sent();
    wait_steering_empty();
    wait_cycles(4);
    for (int n = 0; n < 2; n++) begin
      int entry = n ? second : first;
      if (entry < 0) continue;
      if (uop_tile[ids[n]] != 0 || uop_half[ids[n]] != half || uop_entry[ids[n]] != entry)
        fail($sformatf("bench: write %0d not predicted in tile 0 half %0d entry %0d: %s", n, half, entry, uop_text(ids[n])));
      entry_occupant[entry] = ids[n];
      entry_holder[entry] = -1;
    end
  endtask

  // tile 0 is filled in pairs, the other half on one tag read as source 1 and this
  // half on a tag per entry. The plans then free single entries on both sides of the
  // pointer and pairs across an occupied entry, ahead of a third free entry and around
  // the wrap, where the pair's ages must still follow its write ports
  task automatic half_choices(int half);
    int other_tags [$];
    int other_holders [$];
    int tags [$];
    int holders [$];
    int fill_ids [$];
    int holes [$];
    int ids [2];
    int pair [2];
    int refill_tag;
    int pair_tag;

    wait_quiet();
    wait_cycles(8);
    hold_many(0, 1, 1, other_tags, other_holders);
    hold_many(0, HALF + 2, 0, tags, holders);
    refill_tag = tags[HALF];
    pair_tag = tags[HALF + 1];
    if (model.occupancy(0) != 0) fail("bench: tile 0 is not empty before the entry choice plans");

    for (int n = 0; n < HALF; n++) begin
      group_t group = empty_group();
      int mine = new_uop(0, 0, 1, tags[n], 0, 0);
      int other = new_uop(0, 0, 0, 0, 1, other_tags[0]);
      put_lane(group, half, mine);
      put_lane(group, 1 - half, other);
      fill_ids.push_back(mine);
      fill_ids.push_back(other);
      send_group(group);
    end
    wait_groups_sent();
    wait_steering_empty();
    wait_cycles(4);
    for (int n = 0; n < HALF; n++) begin
      int mine = fill_ids[2 * n];
      int other = fill_ids[2 * n + 1];
      if (uop_tile[mine] != 0 || uop_half[mine] != half || uop_half[other] != 1 - half) begin
        fail($sformatf("bench: fill pair %0d not predicted in tile 0 halves %0d and %0d", n, half, 1 - half));
        continue;
      end
      entry_occupant[uop_entry[mine]] = mine;
      entry_holder[uop_entry[mine]] = holders[n];
    end

    if (half == 0) begin
      holes = '{7};
      refill(half, holes, refill_tag, 7, -1, ids);
      holes = '{8};
      refill(half, holes, refill_tag, 8, -1, ids);
      holes = '{9, 10, 3};
      refill(half, holes, refill_tag, 9, 10, ids);
      holes.delete();
      refill(half, holes, refill_tag, 3, -1, ids);
    end else begin
      holes = '{5};
      refill(half, holes, refill_tag, 5, -1, ids);
      holes = '{7, 8};
      refill(half, holes, refill_tag, 7, 8, ids);
      holes = '{9, 11};
      refill(half, holes, refill_tag, 9, 11, ids);
      holes = '{6};
      refill(half, holes, refill_tag, 6, -1, ids);
    end
    holes = '{12, 1};
    refill(half, holes, pair_tag, 12, 1, pair);

    // the pair wakes together, and port 0 was written first
    release_held(holders[HALF + 1], cycle + 1);
    wait_drained('{pair[0], pair[1]});
    if (uop_drain[pair[0]] >= uop_drain[pair[1]])
      fail($sformatf("tile 0 half %0d drained a wrapped pair against its write order: %s; port 1 %s",
                     half, uop_text(pair[0]), uop_text(pair[1])));

    release_held(other_holders[0], cycle + 1);
    release_held(holders[HALF], cycle + 1);
    for (int e = 0; e < HALF; e++) if (entry_holder[e] >= 0) release_held(entry_holder[e], cycle + 1);
    wait_quiet();
  endtask

  // with the other half of tile 0 full, both writes of a group go to one half.
  // HALF is odd, so HALF pairs in a row meet every adjacent pair of entries, the
  // wrap included. Each pair wakes on its own tag in one cycle, so port 0 must
  // drain first
  task automatic pair_ages(int half);
    int fill_tags [$];
    int fill_holders [$];
    int tags [$];
    int holders [$];
    int mine [$];

    // skipped once the run has failed, since every wait below would then run to its limit
    if (error_count > 0) return;

    wait_quiet();
    wait_cycles(8);
    hold_many(0, 2, 0, fill_tags, fill_holders);
    hold_many(0, HALF, 0, tags, holders);
    if (model.occupancy(0) != 0) fail("bench: tile 0 is not empty before the pair plans");

    for (int n = 0; n < HALF; n++) begin
      group_t group = empty_group();
      int here = new_uop(0, 0, 1, fill_tags[0], 0, 0);
      int other = new_uop(0, 0, 0, 0, 1, fill_tags[1]);
      put_lane(group, half, here);
      put_lane(group, 1 - half, other);
      mine.push_back(here);
      send_group(group);
    end
    wait_groups_sent();
    wait_steering_empty();
    wait_cycles(4);
    release_held(fill_holders[0], cycle + 1);
    wait_drained(mine);
    wait_cycles(2);

    for (int n = 0; n < HALF && error_count == 0; n++) begin
      group_t group = empty_group();
      int pair [2];
      pair[0] = new_uop(0, 0, 1, tags[n], 0, 0);
      pair[1] = new_uop(0, 0, 1, tags[n], 0, 0);
      put_lane(group, 0, pair[0]);
      put_lane(group, 1, pair[1]);
      send_group(group);
      wait_groups_sent();
      wait_steering_empty();
      wait_cycles(4);
      if (uop_tile[pair[0]] != 0 || uop_half[pair[0]] != half || uop_half[pair[1]] != half)
        fail($sformatf("bench: pair %0d not predicted in tile 0 half %0d", n, half));
      release_held(holders[n], cycle + 1);
      wait_drained('{pair[0], pair[1]});
      if (uop_drain[pair[0]] >= uop_drain[pair[1]])
        fail($sformatf("tile 0 half %0d drained the pair in entries %0d and %0d against its write order: %s; port 1 %s",
                       half, uop_entry[pair[0]], uop_entry[pair[1]], uop_text(pair[0]), uop_text(pair[1])));
    end

    release_held(fill_holders[1], cycle + 1);
    wait_quiet();
  endtask

  task automatic test_two_cluster();
    apply_mask(8'h03);
    set_workload_knobs();
    gen_mode = GEN_TWO_CLUSTER;
    dest_clusters = 8'h03;
    dest_pct = 60;
    gen_on = 1;
    wait_cycles(40);
    window_on = 1;
    wait_cycles(2500);
    window_on = 0;
    hold_rename();
    wait_quiet();
    $display("two_cluster: %0d accepted in %0d cycles", window_accepted, window_cycles);
  endtask

  task automatic test_idle();
    wait_cycles(2500);
    read_all_counters(1);
  endtask

  task automatic test_drain_burst();
    int first_tag [TILES];
    int first_id [TILES];
    int second_tag [TILES];
    int ids [$];
    int fill = ENTRIES - 4;
    int window = fill / 2 - 2;
    int release_cycle;
    make_blockers(8'hff);
    fill_tiles(8'hff, fill, KIND_BURST, ids);
    for (int k = 0; k < TILES; k++) begin
      if (model.occupancy(k) != fill) fail($sformatf("bench: tile %0d holds %0d before the burst", k, model.occupancy(k)));
    end
    @(posedge clk);
    release_cycle = cycle + 2;
    burst_start = release_cycle + 4;
    burst_end = burst_start + window;
    for (int k = 0; k < TILES; k++) release_blocker(k, release_cycle);
    wait_quiet();
    $display("drain_burst: %0d drains in %0d cycles over %0d tiles", burst_drains, window, TILES);
    $display("FIGURE drain_rate_per_tile %0.3f", real'(burst_drains) / real'(TILES * window));

    note("age order after entries are reused into just-freed slots");
    make_blockers(8'hff);
    first_tag = block_tag;
    first_id = block_id;
    make_blockers(8'hff);
    second_tag = block_tag;
    ids.delete();
    block_tag = first_tag;
    fill_tiles(8'hff, ENTRIES - 6, KIND_NORMAL, ids);
    block_tag = second_tag;
    fill_tiles(8'hff, 6, KIND_NORMAL, ids);
    for (int k = 0; k < TILES; k++) begin
      if (model.credits[k] != 0) fail($sformatf("bench: tile %0d not full before reuse", k));
      release_held(first_id[k], cycle + 1);
    end
    wait_cycles(30);
    fill_tiles(8'hff, ENTRIES - 6, KIND_NORMAL, ids);
    wait_cycles(4);
    for (int k = 0; k < TILES; k++) release_blocker(k, cycle + 1);
    wait_quiet();

    note("full tiles released at both parities of their write order");
    release_full_tiles();

    note("entry choice wrapping to the only free entry, just behind the pointer");
    for (int half = 0; half < 2; half++) wrap_pointer(half);
  endtask

  // the release moves by one cycle between the passes, so that a wrong age
  // bit that alternates from cycle to cycle is met in both of its phases
  task automatic release_full_tiles();
    int pass_tag [2][TILES];
    int pass_id [2][TILES];
    int ids [$];
    for (int pass = 0; pass < 2; pass++) begin
      make_blockers(8'hff);
      pass_tag[pass] = block_tag;
      pass_id[pass] = block_id;
    end
    for (int pass = 0; pass < 2; pass++) begin
      int last_steer = 0;
      ids.delete();
      block_tag = pass_tag[pass];
      fill_tiles(8'hff, ENTRIES, KIND_NORMAL, ids);
      foreach (ids[n]) if (uop_steer[ids[n]] > last_steer) last_steer = uop_steer[ids[n]];
      for (int k = 0; k < TILES; k++) release_held(pass_id[pass][k], last_steer + 20 + pass);
      wait_quiet();
    end
  endtask

  function automatic logic released_by(int id, int tags [TILES]);
    int source = uop_word[id][63:56];
    return source == tags[source / 32];
  endfunction

  // brings the chosen half to its pointer on the last entry and a single free
  // entry just before it, with the other half full, then writes once
  task automatic wrap_pointer(int half);
    int tags [4][TILES];
    int holders [4][TILES];
    int ids [$];
    int wave [$];
    int start [TILES];
    logic [HALF-1:0] expected = '1;

    for (int n = 0; n < 4; n++) begin
      make_blockers(8'hff);
      tags[n] = block_tag;
      holders[n] = block_id;
    end

    // fill both halves, then drain the chosen half from its pointer to the entry before the last
    for (int k = 0; k < TILES; k++) begin
      int pointer = entry_pointer[k][half];
      start[k] = (pointer == HALF - 1) ? 0 : pointer;
      fill_sources[k].delete();
      for (int n = 0; n < HALF; n++) begin
        int index = (pointer + n) % HALF;
        logic early = index >= start[k] && index < HALF - 1;
        fill_sources[k].push_back(tags[half == 0 && early ? 1 : 0][k]);
        fill_sources[k].push_back(tags[half == 1 && early ? 1 : 0][k]);
      end
    end
    fill_waiting(KIND_NORMAL, ids);
    foreach (ids[n]) if (released_by(ids[n], tags[1])) wave.push_back(ids[n]);
    for (int k = 0; k < TILES; k++) release_held(holders[1][k], cycle + 1);
    wait_drained(wave);

    // refill those entries, the last one on a tag of its own
    for (int k = 0; k < TILES; k++) begin
      fill_sources[k].delete();
      for (int index = start[k]; index < HALF - 1; index++) fill_sources[k].push_back(tags[index < HALF - 2 ? 2 : 3][k]);
    end
    ids.delete();
    fill_waiting(KIND_NORMAL, ids);
    wave.delete();
    foreach (ids[n]) if (released_by(ids[n], tags[3])) wave.push_back(ids[n]);
    for (int k = 0; k < TILES; k++) release_held(holders[3][k], cycle + 1);
    wait_drained(wave);

    expected[HALF - 2] = 0;
    for (int k = 0; k < TILES; k++) begin
      if (entry_pointer[k][half] != HALF - 1 || entry_used[k][half] != expected || entry_used[k][1 - half] != '1)
        fail($sformatf("bench: tile %0d half %0d is not set up for the pointer wrap (pointer %0d, entries %b)",
                       k, half, entry_pointer[k][half], entry_used[k][half]));
      fill_sources[k].delete();
      fill_sources[k].push_back(tags[2][k]);
    end
    ids.delete();
    fill_waiting(KIND_NORMAL, ids);
    foreach (ids[n]) begin
      if (uop_half[ids[n]] != half || uop_entry[ids[n]] != HALF - 2)
        fail($sformatf("bench: wrap write not predicted in entry %0d: %s", HALF - 2, uop_text(ids[n])));
    end
    for (int k = 0; k < TILES; k++) begin
      release_held(holders[0][k], cycle + 1);
      release_held(holders[2][k], cycle + 1);
    end
    wait_quiet();
  endtask

  task automatic probe(int lanes, int at_cycle);
    group_t group = empty_group();
    for (int lane = 0; lane < lanes; lane++) begin
      int source = ready_tag(8'hff);
      int id = new_uop(0, 0, source >= 0, source, 0, 0);
      uop_kind[id] = KIND_PROBE;
      put_lane(group, lane, id);
    end
    send_group(group, at_cycle);
  endtask

  task automatic test_latency();
    note("closed block gate");
    for (int n = 0; n < 6; n++) begin
      probe(1 + n % LANES, 0);
      wait_groups_sent();
      wait_cycles(20);
    end

    note("open block gate");
    for (int n = 0; n < 6; n++) begin
      probe(LANES, 0);
      probe(1 + n % LANES, 0);
      wait_groups_sent();
      wait_cycles(20);
    end
    for (int n = 0; n < 4; n++) begin
      probe(2, 0);
      wait_groups_sent();
      wait_cycles(2);
      probe(2, 0);
      wait_groups_sent();
      wait_cycles(20);
    end
    wait_quiet();
    if (probe_count == 0) fail("bench: no latency probe drained");
    if (probe_latency_max != READY_LATENCY)
      fail($sformatf("ready micro-ops drained up to %0d cycles after their transfer, expected %0d", probe_latency_max, READY_LATENCY));
    $display("latency: %0d ready micro-ops measured", probe_count);
    $display("FIGURE ready_latency_cycles %0d", probe_latency_max);
  endtask

  task automatic test_chains();
    int chain [TILES][$];
    int length = 10;
    int release_cycle;

    note("eight blocked chains released together");
    make_blockers(8'hff);
    for (int k = 0; k < TILES; k++) begin
      int source = block_tag[k];
      for (int n = 0; n < length; n++) begin
        int dest = (n < length - 1) ? alloc_tag(k) : -1;
        int id = new_uop(dest >= 0, dest, 1, source, 0, 0);
        uop_kind[id] = KIND_CHAIN;
        chain[k].push_back(id);
        source = dest;
      end
    end
    for (int n = 0; n < length; n++) begin
      for (int half = 0; half < 2; half++) begin
        group_t group = empty_group();
        for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, chain[half * LANES + lane][n]);
        send_group(group);
      end
    end
    wait_groups_sent();
    wait_steering_empty();
    wait_cycles(10);
    @(posedge clk);
    release_cycle = cycle + 2;
    for (int k = 0; k < TILES; k++) release_blocker(k, release_cycle);
    wait_quiet();
    for (int k = 0; k < TILES; k++) begin
      if (uop_drain[chain[k][0]] != release_cycle + 4)
        fail($sformatf("chain %0d head drained at %0d, forwarded tag at %0d", k, uop_drain[chain[k][0]], release_cycle));
      for (int n = 1; n < length; n++) begin
        if (uop_drain[chain[k][n]] != uop_drain[chain[k][n-1]] + 1)
          fail($sformatf("chain %0d element %0d drained at %0d after %0d", k, n, uop_drain[chain[k][n]], uop_drain[chain[k][n-1]]));
      end
    end

    note("result tag at an idle block just before its consumer");
    worst_lag = 1;
    for (int offset = 0; offset < 5; offset++) begin
      int k = (3 * offset + 1) % TILES;
      int id;
      make_blockers(8'(1 << k));
      wait_cycles(12);
      @(posedge clk);
      release_cycle = cycle + 2;
      release_blocker(k, release_cycle);
      id = new_uop(0, 0, 1, block_tag[k], 0, 0);
      send_group(single_lane_group(id), release_cycle + offset);
      wait_quiet();
    end
    worst_lag = 0;

    note("every history depth on the forwarded and local buses");
    worst_lag = 1;
    for (int pass = 0; pass < 2; pass++) begin
      int k = pass ? 5 : 2;
      int pattern0 = k * 32 + (pass ? 5'b10101 : 5'b01010);
      int pattern1 = k * 32 + (pass ? 5'b01010 : 5'b10101);
      for (int depth = 0; depth <= HISTORY; depth++) begin
        int held [2];
        int producers [2];
        int consumer;
        group_t group;

        hold_tags(k, pattern0, pattern1, held);
        wait_cycles(8);
        release_cycle = cycle + 6;
        release_held(held[0], release_cycle);
        release_held(held[1], release_cycle);
        group = empty_group();
        for (int n = 0; n < 2; n++) begin
          consumer = new_uop(0, 0, 1, uop_word[held[n]][71:64], 0, 0);
          uop_kind[consumer] = KIND_WAKE;
          put_lane(group, n, consumer);
        end
        send_group(group, release_cycle + depth - 3);
        wait_quiet();

        make_blockers(8'(1 << k));
        group = empty_group();
        for (int n = 0; n < 2; n++) begin
          claim_tag_wait(n ? pattern1 : pattern0);
          producers[n] = new_uop(1, n ? pattern1 : pattern0, 1, block_tag[k], 0, 0);
          put_lane(group, n, producers[n]);
        end
        send_group(group);
        wait_groups_sent();
        wait_steering_empty();
        wait_cycles(8);
        release_cycle = cycle + 6;
        release_blocker(k, release_cycle);
        group = empty_group();
        for (int n = 0; n < 2; n++) begin
          consumer = new_uop(0, 0, 1, uop_word[producers[n]][71:64], 0, 0);
          uop_kind[consumer] = KIND_WAKE;
          put_lane(group, n, consumer);
        end
        send_group(group, release_cycle + depth - 2);
        wait_quiet();
      end
    end
    worst_lag = 0;

    note("ready producer steered away from its tag's cluster");
    for (int n = 0; n < 4; n++) begin
      int k = (model.rank[0] + 3 + n) % TILES;
      int dest = alloc_tag(k);
      int producer = new_uop(1, dest, 0, 0, 0, 0);
      int consumer = new_uop(0, 0, 1, dest, 0, 0);
      send_group(single_lane_group(producer));
      send_group(single_lane_group(consumer));
      wait_quiet();
      if (uop_drain_tile[producer] == k) fail("bench: producer was not steered away from its cluster");
      if (uop_drain_tile[consumer] != k) fail("dependent of a forwarded tag left its cluster");
    end

    // the scoreboard clears a cycle later than the interface allows, so that only the forced-unready rule
    // keeps the dependents waiting
    note("intra-group dependency with a stale scoreboard bit, at an idle block and behind a probe");
    late_clear = 1;
    for (int n = 0; n < 4; n++) begin
      int k = (2 * n + 1) % TILES;
      int dest = alloc_tag(k);
      int second = alloc_tag((k + 2) % TILES);
      int producer = new_uop(1, dest, 0, 0, 0, 0);
      int consumer = new_uop(1, second, 1, dest, 0, 0);
      int last = new_uop(0, 0, 1, second, 1, dest);
      group_t group = empty_group();
      put_lane(group, 0, producer);
      put_lane(group, 1, consumer);
      put_lane(group, 2, last);
      if (n % 2 == 1) begin
        probe(1, 0);
        wait_groups_sent();
        send_group(group, cycle + 2);
      end else begin
        send_group(group);
      end
      wait_quiet();
      if (uop_drain_tile[consumer] != k) fail("same-group dependent was not steered to its producer's cluster");
    end
    late_clear = 0;

    note("back-to-back pairs under load");
    set_workload_knobs();
    dep_pct = 60;
    traffic(600);
    hold_rename();
    wait_quiet();
  endtask

  task automatic test_full_holds();
    int ids [$];
    int producer;
    int waiting;
    int late;
    int split;
    int dest;
    logic [31:0] data;
    logic [31:0] hold_before [2];
    logic error;
    group_t group;

    note("one full tile and a lane held behind it longer than H");
    make_blockers(8'h08);
    fill_tiles(8'h08, ENTRIES, KIND_NORMAL, ids);
    if (model.credits[3] != 0) fail("bench: tile 3 is not full");
    dest = alloc_tag(5);
    producer = new_uop(1, dest, 0, 0, 0, 0);
    send_group(single_lane_group(producer));
    waiting = new_uop(0, 0, 1, block_tag[3], 0, 0);
    late = new_uop(0, 0, 1, dest, 0, 0);
    group = empty_group();
    put_lane(group, 0, waiting);
    put_lane(group, 1, late);
    put_lane(group, 2, new_uop(0, 0, 0, 0, 0, 0));
    send_group(group);
    for (int n = 0; n < 2; n++) send_group(single_lane_group(new_uop(0, 0, 0, 0, 0, 0)));
    wait_cycles(30);
    ahb_read(ADDR_HOLD + 12'(4 * 3), data, error);
    ahb_read(ADDR_OCCUPANCY + 12'(4 * 3), data, error);
    if (data != ENTRIES) fail($sformatf("OCCUPANCY_3 of a full tile read %0d", data));
    wait_cycles(20);
    ahb_read(ADDR_HOLD + 12'(4 * 3), data, error);
    if (data == 0) fail("HOLD_3 did not count while a lane waited for a full tile");
    if (model.hold[3] < 40) fail("bench: the hold lasted less than expected");
    release_blocker(3, cycle + 1);
    wait_quiet();
    ahb_read(ADDR_HOLD + 12'(4 * 3), data, error);
    if (data != model.hold[3]) fail($sformatf("HOLD_3 read %0d after the hold, expected %0d", data, model.hold[3]));

    // Only the first lane of S1 that stops counts: lane 1 waits for full tile 0 behind lane 0,
    // which waits for full tile 7, so HOLD_0 moves only once lane 0 has gone
    note("a lane bound to a full tile waits behind the first lane that stops, bound to another");
    make_blockers(8'h81);
    ids.delete();
    fill_tiles(8'h81, ENTRIES, KIND_NORMAL, ids);
    if (model.credits[7] != 0 || model.credits[0] != 0) fail("bench: tiles 7 and 0 are not full");
    for (int n = 0; n < 2; n++) hold_before[n] = model.hold[7 * n];
    group = empty_group();
    put_lane(group, 0, new_uop(0, 0, 1, block_tag[7], 0, 0));
    put_lane(group, 1, new_uop(0, 0, 1, block_tag[0], 0, 0));
    send_group(group);
    wait_groups_sent();
    wait_cycles(150);
    ahb_read(ADDR_HOLD + 12'(4 * 7), data, error);
    if (error || data < hold_before[1] + 100)
      fail($sformatf("HOLD_7 read %0d after lane 0 waited 150 cycles for full tile 7, from %0d", data, hold_before[1]));
    ahb_read(ADDR_HOLD, data, error);
    if (error || data != hold_before[0])
      fail($sformatf("HOLD_0 read %0d while lane 1 waited behind lane 0, expected %0d: lane 1 is not the first lane that stops",
                     data, hold_before[0]));
    release_blocker(7, cycle + 1);
    wait_cycles(40);
    if (model.hold[0] == hold_before[0]) fail("bench: lane 1 did not become the first lane that stops");
    ahb_read(ADDR_HOLD, data, error);
    if (error || data == hold_before[0]) fail("HOLD_0 did not count once lane 1 was the first lane that stops");
    release_blocker(0, cycle + 1);
    wait_quiet();
    for (int n = 0; n < 2; n++) begin
      ahb_read(ADDR_HOLD + 12'(28 * n), data, error);
      if (error || data != model.hold[7 * n])
        fail($sformatf("HOLD_%0d read %0d after the holds, expected %0d", 7 * n, data, model.hold[7 * n]));
    end

    note("split unready sources in two clusters, then release one of them");
    make_blockers(8'h06);
    split = new_uop(0, 0, 1, block_tag[1], 1, block_tag[2]);
    group = empty_group();
    put_lane(group, 0, split);
    put_lane(group, 1, new_uop(0, 0, 0, 0, 0, 0));
    send_group(group);
    wait_groups_sent();
    wait_cycles(30);
    if (uop_tile[split] >= 0) fail("bench: split-source lane was steered");
    release_blocker(1, cycle + 1);
    wait_cycles(30);
    if (uop_tile[split] != 2) fail("bench: split-source lane did not follow its remaining source");
    release_blocker(2, cycle + 1);
    wait_quiet();
    for (int k = 1; k <= 2; k++) begin
      ahb_read(ADDR_HOLD + 12'(4 * k), data, error);
      if (data != 0) fail($sformatf("HOLD_%0d counted a split-source wait", k));
    end

    note("every tile at one credit, then every tile full");
    make_blockers(8'hff);
    ids.delete();
    fill_tiles(8'hff, ENTRIES - 1, KIND_NORMAL, ids);
    for (int n = 0; n < 2; n++) begin
      group = empty_group();
      for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, new_uop(0, 0, 0, 0, 0, 0));
      send_group(group);
    end
    wait_groups_sent();
    wait_cycles(12);
    for (int half = 0; half < 2; half++) begin
      group = empty_group();
      for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, new_uop(0, 0, 1, block_tag[half * LANES + lane], 0, 0));
      send_group(group);
    end
    group = empty_group();
    for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, new_uop(0, 0, 0, 0, 0, 0));
    send_group(group);
    send_group(single_lane_group(new_uop(0, 0, 1, block_tag[5], 0, 0)));
    wait_cycles(40);
    for (int k = 0; k < TILES; k++) begin
      if (model.credits[k] != 0) fail($sformatf("bench: tile %0d not full, %0d credits", k, model.credits[k]));
    end
    read_all_counters(0);
    for (int k = 0; k < TILES; k++) release_blocker(k, cycle + 1 + k);
    wait_quiet();

    note("holds under traffic");
    set_workload_knobs();
    dep_pct = 50;
    traffic(500);
    hold_rename();
    wait_quiet();
    read_all_counters(1);
  endtask

  task automatic racing_mask(logic [7:0] value, int cluster);
    int id;
    dep_clusters = 8'(1 << cluster);
    dest_clusters = 8'(1 << cluster);
    dep_pct = 100;
    wait_cycles(8);
    id = ahb_post(1, ADDR_ENABLE, {24'd0, value}, 2'b10, 1, 0, 1);
    ahb_wait(id);
    gen_on = 0;
    note($sformatf("mask %02h: last lane into tile %0d steered %0.2f ns before the mask could reach steering",
                   value, cluster, fence_time - last_steer_time[cluster]));
    wait_mask_transfer();
    wait_cycles(SETTLE_CYCLES);
    model.set_mask(value);
    fence_on = 0;
    current_mask = value;
    dest_clusters = value;
    dep_clusters = value;
    dep_pct = 70;
  endtask

  task automatic test_mask_changes();
    logic [31:0] data;
    logic error;
    int producer;
    int consumer;
    int dest;
    group_t group;

    set_workload_knobs();
    gen_rate = 70;
    traffic(200);

    note("writes into tiles as they are disabled, then into re-enabled tiles");
    racing_mask(8'h0f, 5);
    traffic(300);
    racing_mask(8'hf0, 2);
    traffic(300);
    racing_mask(8'hb8, 6);
    traffic(200);
    apply_mask(8'h3c);
    traffic(300);

    note("source in a disabled cluster");
    hold_rename();
    wait_quiet();
    dest = alloc_tag(7);
    producer = new_uop(1, dest, 0, 0, 0, 0);
    consumer = new_uop(0, 0, 1, dest, 0, 0);
    send_group(single_lane_group(producer));
    group = empty_group();
    put_lane(group, 0, consumer);
    put_lane(group, 1, new_uop(0, 0, 0, 0, 0, 0));
    send_group(group);
    wait_quiet();
    if (!current_mask[uop_drain_tile[consumer]]) fail("micro-op drained in a disabled tile");

    note("all-zero mask holds everything at steering");
    apply_mask(8'h00);
    wait_quiet();
    read_all_counters(1);
    for (int n = 0; n < 3; n++) begin
      group = empty_group();
      for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, new_uop(0, 0, 0, 0, 0, 0));
      send_group(group);
    end
    wait_groups_sent();
    wait_cycles(30);
    if (rename_ready) fail("rename_ready high with S1 and the skid buffer full");
    read_all_counters(0);
    model.freeze(8'ha5);
    ahb_write(ADDR_ENABLE, 32'h0000_00a5);
    begin
      int waited = 0;
      while (model.frozen && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (model.frozen) fail("steering did not resume after the mask was enabled again");
    end
    wait_mask_transfer();
    current_mask = 8'ha5;
    dest_clusters = 8'ha5;
    dep_clusters = 8'ha5;
    wait_quiet();
    wait_cycles(SETTLE_CYCLES);
    traffic(300);
    apply_mask(8'hff);
    traffic(200);
    hold_rename();
    wait_quiet();
  endtask

  // status and counter reads issued back to back, so one lands in the first cycle after a reset
  task automatic stream_reads();
    logic status_next = 1;
    while (stream_on) begin
      if (ahb_queue.size() < 2) begin
        stream_ids.push_back(ahb_post(0, status_next ? ADDR_STATUS : ADDR_OCCUPANCY + 12'(4 * random_below(TILES)), 0));
        status_next = !status_next;
      end
      @(posedge hclk);
    end
  endtask

  task automatic check_first_access(realtime rise_time);
    int errors = 0;
    for (int n = 0; n < stream_ids.size(); n++) begin
      if (ahb_done[stream_ids[n]] && ahb_error[stream_ids[n]]) errors++;
    end
    for (int n = 0; n + 1 < stream_ids.size(); n++) begin
      int status = stream_ids[n];
      int next = stream_ids[n + 1];
      if (!ahb_done[status] || !ahb_done[next]) continue;
      if (ahb_error[status] || ahb_addr_of[status] != ADDR_STATUS) continue;
      if (ahb_start[status] > rise_time && !ahb_rdata[status][0] && ahb_error[next])
        fail("core register access right after the core left reset got ERROR");
    end
    if (errors == 0) fail("no core register access got ERROR during core reset");
    stream_ids.delete();
  endtask

  task automatic status_stream();
    while (status_stream_on) begin
      if (ahb_queue.size() < 2) status_ids.push_back(ahb_post(0, ADDR_STATUS, 0));
      @(posedge hclk);
    end
  endtask

  task automatic wait_bus_idle();
    while (ahb_queue.size() > 0 || addr_live || data_owner != OWNER_NONE) @(posedge hclk);
    repeat (2) @(posedge hclk);
  endtask

  task automatic start_status_stream();
    status_ids.delete();
    status_stream_on = 1;
    fork
      status_stream();
    join_none
    wait_cycles(4 + random_below(8));
  endtask

  task automatic stop_status_stream();
    status_stream_on = 0;
    wait_bus_idle();
  endtask

  // STATUS read in every fabric cycle while the core leaves reset. The first read with bit 0
  // clear must show bit 1, which then stays set until the resent mask has arrived
  task automatic status_across_release(int low_cycles);
    int first_clear = -1;
    int settled_read = -1;
    logic reset_seen = 0;

    start_status_stream();
    core_reset_pulse(low_cycles);
    wait_ready_after_reset();
    wait_cycles(40);
    stop_status_stream();

    foreach (status_ids[n]) begin
      int id = status_ids[n];
      logic [31:0] data = ahb_rdata[id];
      if (!ahb_done[id] || ahb_ignored[id] || ahb_error[id]) begin
        fail("bench: STATUS read across the core reset was not served");
        return;
      end
      if (data[0] && first_clear < 0) begin
        reset_seen = 1;
      end else if (reset_seen && first_clear < 0) begin
        first_clear = id;
        if (!data[1]) begin
          fail($sformatf("STATUS read %08h as the core left reset, expected 00000002", data));
          return;
        end
      end else if (first_clear >= 0 && settled_read < 0) begin
        if (data[0]) begin
          fail($sformatf("STATUS read %08h after bit 0 had fallen", data));
          return;
        end
        if (!data[1]) settled_read = id;
      end else if (settled_read >= 0 && data != 0) begin
        fail($sformatf("STATUS read %08h after the mask had arrived", data));
        return;
      end
    end
    if (!reset_seen) begin
      fail("STATUS never showed the core reset");
    end else if (first_clear < 0) begin
      fail("STATUS bit 0 did not fall after the core reset");
    end else if (settled_read < 0) begin
      fail("STATUS bit 1 stayed set after the core reset");
    end else begin
      int settle = int'((ahb_start[settled_read] - ahb_start[first_clear]) / hclk_period);
      if (settle > status_settle_max) status_settle_max = settle;
      if (settle > 20) fail($sformatf("STATUS bit 1 cleared %0d fabric cycles after bit 0 fell", settle));
    end
  endtask

  // A core reset that begins with the block gate shut: the gate's enable register must be set
  // in reset, or S1, S2 and the hold counters behind the gate miss their synchronous reset. The
  // model's gate enable shows when the gate is shut. Every HOLD_k and OCCUPANCY_k must read 0
  // once STATUS bit 0 has fallen
  task automatic reset_at_shut_gate(int low_cycles);
    int shut = 0;
    int waited = 0;
    int polls = 0;
    logic [31:0] data;
    logic error;
    while (shut < 4) begin
      @(posedge clk);
      shut = model.gate_enable ? 0 : shut + 1;
      if (++waited > 2000) begin
        fail("bench: the block gate never closed");
        return;
      end
    end
    core_reset_pulse(low_cycles);
    do begin
      ahb_read(ADDR_STATUS, data, error);
      polls++;
    end while ((error || data[0]) && polls < 200);
    if (error || data[0]) fail("STATUS bit 0 did not fall after a core reset that began with the block gate shut");
    for (int k = 0; k < TILES; k++) begin
      ahb_read(ADDR_HOLD + 12'(4 * k), data, error);
      if (error || data != 0)
        fail($sformatf("HOLD_%0d read %0d after a core reset that began with the block gate shut, expected 0", k, data));
      ahb_read(ADDR_OCCUPANCY + 12'(4 * k), data, error);
      if (error || data != 0)
        fail($sformatf("OCCUPANCY_%0d read %0d after a core reset that began with the block gate shut, expected 0", k, data));
    end
    wait_ready_after_reset();
  endtask

  task automatic test_core_reset();
    int id;
    int ids [$];
    logic [31:0] data;
    logic error;
    group_t group;

    apply_mask(8'h7e);
    set_workload_knobs();
    gen_rate = 80;
    traffic(300);

    note("mid-traffic reset with reads across it");
    stream_on = 1;
    fork
      stream_reads();
    join_none
    wait_cycles(20);
    core_reset_pulse(24);
    wait_ready_after_reset();
    wait_cycles(20);
    stream_on = 0;
    wait_cycles(10);
    check_first_access(rst_rise[rst_rise.size() - 1]);
    traffic(300);

    note("reset while a counter read is waiting for the core");
    id = ahb_post(0, ADDR_HOLD + 12'(4 * 2), 0);
    while (ahb_start[id] == 0.0 && !ahb_done[id]) @(posedge hclk);
    core_reset_pulse(16);
    gen_on = 0;
    ahb_wait(id);
    wait_ready_after_reset();
    read_all_counters(1);
    traffic(300);
    hold_rename();
    wait_quiet();

    note("reset at every point of a counter read");
    for (int n = 0; n < 24; n++) begin
      id = ahb_post(0, ADDR_OCCUPANCY + 12'(4 * random_below(TILES)), 0);
      while (ahb_start[id] == 0.0 && !ahb_done[id]) @(posedge hclk);
      wait_cycles(n % 12);
      core_reset_pulse(8 + random_below(12));
      ahb_wait(id);
      wait_ready_after_reset();
    end

    note("STATUS in every fabric cycle across the end of a core reset");
    apply_mask(8'hff);
    for (int n = 0; n < 24; n++) status_across_release(8 + random_below(53));
    note($sformatf("STATUS bit 1 cleared at most %0d fabric cycles after bit 0 fell", status_settle_max));

    note("core reset that begins with the block gate shut, after a hold at tile 7");
    make_blockers(8'h80);
    fill_tiles(8'h80, ENTRIES, KIND_NORMAL, ids);
    send_group(single_lane_group(new_uop(0, 0, 1, block_tag[7], 0, 0)));
    wait_groups_sent();
    wait_cycles(100 + random_below(201));
    ahb_read(ADDR_HOLD + 12'(4 * 7), data, error);
    if (model.hold[7] < 90) fail("bench: the hold at tile 7 lasted less than expected");
    release_blocker(7, cycle + 1);
    wait_quiet();
    reset_at_shut_gate(8);

    // S1, S2 and the skid buffer are empty whenever the gate is shut, by its enable rule; the
    // rest is set away from its reset value: every hold counter counts, every tile is warm and
    // holds waiting entries, tile k 2 * (8 - k) of them, so that the credits differ and the rank
    // is 7 to 0, and half of the tiles are draining as the reset begins
    note("core reset that begins with the block gate shut, every hold counter counting and every tile holding entries");
    make_blockers(8'hff);
    ids.delete();
    fill_tiles(8'hff, ENTRIES, KIND_NORMAL, ids);
    for (int half = 0; half < 2; half++) begin
      group = empty_group();
      for (int lane = 0; lane < LANES; lane++) put_lane(group, lane, new_uop(0, 0, 1, block_tag[half * LANES + lane], 0, 0));
      send_group(group);
    end
    wait_groups_sent();
    for (int k = 0; k < TILES; k++) release_blocker(k, cycle + 1 + 24 * k);
    wait_quiet();
    for (int k = 0; k < TILES; k++) if (model.hold[k] == 0) fail($sformatf("bench: HOLD_%0d did not count", k));
    make_blockers(8'hff);
    ids.delete();
    for (int k = 0; k < TILES; k++) begin
      fill_sources[k].delete();
      repeat (2 * (TILES - k)) fill_sources[k].push_back(block_tag[k]);
    end
    fill_waiting(KIND_NORMAL, ids);
    for (int k = 0; k < TILES; k++) begin
      if (model.credits[k] != ENTRIES - 2 * (TILES - k) || model.rank[k] != TILES - 1 - k)
        fail($sformatf("bench: tile %0d has %0d credits and rank place %0d holds tile %0d", k, model.credits[k], k, model.rank[k]));
    end
    for (int k = 0; k < TILES / 2; k++) release_blocker(k, cycle + 1);
    reset_at_shut_gate(8);

    // the flushed entries must not wake on their tags
    for (int k = 0; k < TILES; k++) begin
      wake_t wake;
      wake.cycle = cycle + 1;
      wake.tag = block_tag[k];
      wake.id = -1;
      forward_queue.push_back(wake);
    end
    wait_cycles(30);
    traffic(300);
    hold_rename();
    wait_quiet();
    read_all_counters(1);
  endtask

  // STATUS read in every fabric cycle through a fabric reset. From the release bit 1 stays set
  // until the register has reached the core
  task automatic status_across_fabric_reset(int low_cycles);
    int settled_read = -1;
    logic released = 0;

    start_status_stream();
    fabric_reset_pulse(low_cycles);
    wait_cycles(60);
    stop_status_stream();

    foreach (status_ids[n]) begin
      int id = status_ids[n];
      logic [31:0] data = ahb_rdata[id];
      if (!ahb_done[id]) begin
        fail("bench: STATUS read across the fabric reset never ended");
        return;
      end
      if (ahb_ignored[id] || ahb_start[id] < fabric_release_time) continue;
      if (!released) begin
        released = 1;
        if (data !== 32'h0000_0002) begin
          fail($sformatf("STATUS read %08h in the release cycle of a fabric reset, expected 00000002", data));
          return;
        end
      end else if (settled_read < 0) begin
        if (data[1:0] != 2'b10 && data != 0) begin
          fail($sformatf("STATUS read %08h while the mask was resent", data));
          return;
        end
        if (data == 0) settled_read = id;
      end else if (data != 0) begin
        fail($sformatf("STATUS read %08h after the mask had arrived", data));
        return;
      end
    end
    if (!released) begin
      fail("bench: no STATUS read after the fabric reset");
    end else if (settled_read < 0) begin
      fail("STATUS bit 1 stayed set after the fabric reset");
    end else begin
      int settle = int'((ahb_start[settled_read] - fabric_release_time) / hclk_period);
      if (settle > fabric_settle_max) fabric_settle_max = settle;
      if (settle > 20) fail($sformatf("STATUS bit 1 cleared %0d fabric cycles after the fabric reset", settle));
    end
  endtask

  // a counter read stalls in cycle 0, hresetn is sampled low at the end of cycle first_low for
  // low_cycles, and the next read has its address phase delay cycles after the release cycle.
  // Tile 1 holds 7 micro-ops and tile 3 holds 3, so a value returned for the other read shows
  task automatic abandoned_read(int first_low, int low_cycles, int delay, int burst, inout int wrong);
    int stalled;
    int ids [$];
    logic any_wrong = 0;

    wait_bus_idle();
    stalled = ahb_post(0, ADDR_OCCUPANCY + 12'(4 * 1), 0);
    while (ahb_start[stalled] == 0.0) @(posedge hclk);
    repeat (first_low - 1) @(posedge hclk);
    fabric_reset_left = low_cycles;
    for (int n = 0; n < delay; n++) void'(ahb_post(0, ADDR_OCCUPANCY, 0, 2'b00, 1, n == 0));
    ids.push_back(ahb_post(0, ADDR_OCCUPANCY + 12'(4 * 3), 0, 2'b10, 1, delay == 0));
    for (int n = 1; n < burst; n++) ids.push_back(ahb_post(0, ADDR_OCCUPANCY + 12'(n % 2 ? 4 : 12), 0));
    ahb_wait(ids[ids.size() - 1]);

    if (!ahb_ignored[stalled]) fail("bench: stalled read was answered before the fabric reset");
    foreach (ids[n]) begin
      int id = ids[n];
      int k = ahb_addr_of[id][4:2];
      int expected = (k == 1) ? 7 : 3;
      if (ahb_ignored[id] || ahb_error[id]) begin
        fail($sformatf("bench: read %0d after the fabric reset was not served", n));
      end else if (ahb_rdata[id] != expected) begin
        any_wrong = 1;
        fail($sformatf("OCCUPANCY_%0d read %0d as read %0d after a fabric reset (reset low from cycle %0d for %0d, read %0d cycles after release), expected %0d",
                       k, ahb_rdata[id], n, first_low, low_cycles, delay, expected));
      end
    end
    if (any_wrong) wrong++;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    logic error;
    int write_id;
    int read_id;
    int status_id;

    set_workload_knobs();
    gen_rate = 80;
    traffic(300);

    note("mask unchanged, traffic keeps flowing");
    fabric_reset_left = 6;
    @(posedge hclk);
    write_id = ahb_post(1, ADDR_ENABLE, 32'h0000_0000);
    read_id = ahb_post(0, ADDR_ENABLE, 0, 2'b10, 1, 1);
    status_id = ahb_post(0, ADDR_STATUS, 0);
    ahb_wait(status_id);
    if (!ahb_ignored[write_id]) fail("bench: write was not issued during fabric reset");
    if (ahb_error[read_id] || ahb_rdata[read_id] != 32'h0000_00ff) fail("first access after fabric reset was not served");
    traffic(300);

    note("STATUS in every fabric cycle through a fabric reset");
    hold_rename();
    wait_quiet();
    for (int n = 0; n < 8; n++) status_across_fabric_reset(1 + n % 4);
    note($sformatf("STATUS bit 1 cleared at most %0d fabric cycles after a fabric reset", fabric_settle_max));

    note("counter reads after a fabric reset that drops a stalled read");
    begin
      int ids [$];
      int wrong = 0;
      make_blockers(8'h0a);
      fill_tiles(8'h02, 7, KIND_NORMAL, ids);
      fill_tiles(8'h08, 3, KIND_NORMAL, ids);
      if (model.occupancy(1) != 7 || model.occupancy(3) != 3)
        fail($sformatf("bench: tiles 1 and 3 hold %0d and %0d", model.occupancy(1), model.occupancy(3)));
      for (int pass = 0; pass < 4; pass++) begin
        for (int first_low = 1; first_low <= 2; first_low++) begin
          for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
            for (int delay = 0; delay <= 2; delay++) begin
              abandoned_read(first_low, low_cycles, delay, pass == 0 ? 24 : 4, wrong);
              wait_cycles(random_below(7));
            end
          end
        end
      end
      note($sformatf("%0d of 48 reset timings returned another read's register", wrong));
      release_blocker(1, cycle + 1);
      release_blocker(3, cycle + 1);
      wait_quiet();
    end
    traffic(300);

    note("reset returns a narrowed mask to all ones");
    apply_mask(8'h66);
    traffic(300);
    hold_rename();
    wait_steering_empty();
    fence_on = 1;
    fence_time = $realtime;
    status_id = ahb_post(0, ADDR_STATUS, 0, 2'b10, 1, 1);
    fabric_reset_pulse(5);
    read_id = ahb_post(0, ADDR_OCCUPANCY + 12'(4 * 5), 0);
    ahb_wait(status_id);
    if (ahb_error[status_id] || ahb_rdata[status_id] !== 32'h0000_0002)
      fail($sformatf("STATUS read %08h in the first cycle after fabric reset, expected its reset value 00000002", ahb_rdata[status_id]));
    ahb_wait(read_id);
    wait_mask_transfer();
    wait_cycles(SETTLE_CYCLES);
    model.set_mask(8'hff);
    fence_on = 0;
    current_mask = 8'hff;
    dest_clusters = 8'hff;
    dep_clusters = 8'hff;
    traffic(300);
    hold_rename();
    wait_quiet();
  endtask

  task automatic test_registers();
    logic [11:0] unused_addresses [6] = '{12'h008, 12'h03c, 12'h060, 12'h0a0, 12'h100, 12'hffc};
    logic [31:0] data;
    logic error;
    int id;

    note("idle core");
    read_all_counters(1);
    ahb_read(ADDR_STATUS, data, error);
    if (data != 0) fail($sformatf("STATUS of an idle core read %08h", data));

    note("STATUS read directly after a write of CLUSTER_ENABLE");
    for (int n = 0; n < 6; n++) begin
      int write_id;
      int status_id;
      wait_cycles(random_below(5));
      write_id = ahb_post(1, ADDR_ENABLE, 32'h0000_00ff);
      status_id = ahb_post(0, ADDR_STATUS, 0);
      ahb_wait(status_id);
      if (ahb_start[status_id] - ahb_start[write_id] > 1.5 * hclk_period)
        fail("bench: STATUS read did not follow the write directly");
      if (ahb_rdata[status_id] !== 32'h0000_0002)
        fail($sformatf("STATUS read %08h directly after a write of CLUSTER_ENABLE, expected 00000002", ahb_rdata[status_id]));
      wait_mask_transfer();
    end

    note("mask register and ignored writes");
    garbage_on = 1;
    apply_mask(8'h5a);
    ahb_read(ADDR_ENABLE, data, error);
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_OCCUPANCY, 32'hffff_ffff);
    ahb_write(ADDR_HOLD + 12'h01c, 32'hffff_ffff);
    foreach (unused_addresses[n]) begin
      ahb_write(unused_addresses[n], 32'hffff_ffff);
      ahb_read(unused_addresses[n], data, error);
    end
    ahb_read(ADDR_ENABLE, data, error);
    ahb_read(ADDR_STATUS, data, error);

    note("transfers the slave must not take");
    id = ahb_post(1, ADDR_ENABLE, 32'h0000_0011, 2'b00, 1);
    ahb_wait(id);
    id = ahb_post(1, ADDR_ENABLE, 32'h0000_0022, 2'b01, 1);
    ahb_wait(id);
    id = ahb_post(1, ADDR_ENABLE, 32'h0000_0033, 2'b10, 0);
    ahb_wait(id);
    ahb_read(ADDR_ENABLE, data, error);

    note("other slaves on the bus stretch hready");
    other_pct = 40;
    for (int n = 0; n < 12; n++) begin
      ahb_read(n % 2 ? ADDR_STATUS : ADDR_OCCUPANCY + 12'(4 * n[2:0]), data, error);
      id = ahb_post(0, ADDR_ENABLE, 0, 2'b11, 1);
      ahb_wait(id);
    end
    other_pct = 0;

    note("mask written twice while its transfer is pending");
    hold_rename();
    wait_steering_empty();
    status_pending_seen = 0;
    void'(ahb_post(1, ADDR_ENABLE, 32'h0000_000f, 2'b10, 1, 0, 1));
    void'(ahb_post(0, ADDR_HOLD, 0));
    void'(ahb_post(1, ADDR_ENABLE, 32'h0000_00e7, 2'b10, 1, 0, 1));
    id = ahb_post(0, ADDR_ENABLE, 0);
    ahb_wait(id);
    wait_mask_transfer();
    if (!status_pending_seen) fail("STATUS never showed the mask transfer pending");
    wait_cycles(SETTLE_CYCLES);
    model.set_mask(8'he7);
    fence_on = 0;
    current_mask = 8'he7;
    dest_clusters = 8'he7;
    dep_clusters = 8'he7;

    note("counters read while they move");
    set_workload_knobs();
    gen_rate = 60;
    gen_on = 1;
    stream_on = 1;
    fork
      stream_reads();
    join_none
    moving_reads = 0;
    wait_cycles(600);
    stream_on = 0;
    hold_rename();
    wait_quiet();
    if (moving_reads == 0) fail("bench: no counter read overlapped a change of its counter");
    note($sformatf("%0d counter reads overlapped a change", moving_reads));
    wait_cycles(20);
    stream_ids.delete();

    note("core-domain accesses during a core reset");
    stream_on = 1;
    fork
      stream_reads();
    join_none
    core_reset_pulse(30);
    wait_ready_after_reset();
    stream_on = 0;
    wait_cycles(20);
    check_first_access(rst_rise[rst_rise.size() - 1]);
    garbage_on = 0;
    traffic(200);
    hold_rename();
    wait_quiet();
  endtask

  task automatic test_random();
    set_workload_knobs();
    gen_mode = GEN_RANDOM;
    gen_rate = 60;
    dep_pct = 45;
    split_pct = 8;
    forward_delay_max = 6;
    duplicate_pct = 15;
    garbage_on = 1;
    other_pct = 10;
    for (int phase = 0; phase < 8; phase++) begin
      int choice = random_below(6);
      worst_lag = chance(50);
      traffic(300 + random_below(300));
      void'(ahb_post(0, ADDR_HOLD + 12'(4 * random_below(TILES)), 0));
      case (choice)
        0: begin
          logic [7:0] value = 8'(random_word());
          if (value == 0) value = 8'h81;
          apply_mask(value);
          dest_clusters = 8'hff;
          dep_clusters = 8'hff;
        end
        // a blocker drains in another enabled tile, so a single enabled tile gets none
        1: if ($countones(current_mask) > 1) begin
          int k = random_cluster(current_mask);
          int ids [$];
          hold_rename();
          make_blockers(8'(1 << k));
          fill_tiles(8'(1 << k), model.credits[k], KIND_NORMAL, ids);
          gen_on = 1;
          wait_cycles(20 + random_below(40));
          release_blocker(k, cycle + 1);
        end
        2: begin
          gen_on = 1;
          core_reset_pulse(8 + random_below(20));
          wait_ready_after_reset();
        end
        3: begin
          int cluster = random_cluster(current_mask);
          logic [7:0] value = (current_mask | 8'(1 << random_below(TILES))) & ~8'(1 << cluster);
          if (value == 0) value = 8'(1 << ((cluster + 1) % TILES));
          hold_rename();
          wait_steering_empty();
          gen_mode = GEN_WORKLOAD;
          dep_clusters = current_mask;
          dest_clusters = current_mask;
          traffic(20);
          racing_mask(value, cluster);
          gen_mode = GEN_RANDOM;
        end
        default: ;
      endcase
      gen_on = 1;
    end
    hold_rename();
    wait_quiet();
  endtask

  // run control

  task automatic finish_test();
    gen_on = 0;
    wait_groups_sent();
    while (held_ids.size() > 0) begin
      fail("bench: a held tag was never released");
      release_held(held_ids[0], cycle + 1);
    end
    wait_quiet();
    wait_cycles(10);
    if (outstanding != 0) fail($sformatf("%0d micro-ops were accepted and never drained", outstanding));
    if (!model.steering_empty()) fail("model still holds lanes at the end");
    read_all_counters(1);
    note($sformatf("core register reads: data phase at most %0d cycles, %0d as the first after a fabric reset, %0d in %0d reads that met a core reset",
                   read_phase_max, first_read_phase_max, entering_read_phase_max, entering_read_count));
    $display("%s: %0d micro-ops, %0d cycles, %0d errors", test_name, next_id - 1, cycle, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    $display("ERROR watchdog: %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic core_clock();
    forever begin
      #(clk_period / 2) clk = 1;
      #(clk_period / 2) clk = 0;
    end
  endtask

  task automatic fabric_clock();
    int count = 0;
    #(hclk_phase);
    forever begin
      hclk = 1;
      #(hclk_period / 2);
      hclk = 0;
      #(hclk_period / 2 + ((count % 16 == 15) ? 0.05 : 0.0));
      count++;
    end
  endtask

  initial begin
    logic [63:0] name_hash;
    name_hash = 64'hcbf2_9ce4_8422_2325;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    for (int n = 0; n < test_name.len(); n++) name_hash = (name_hash ^ 64'(test_name[n])) * 64'h0000_0100_0000_01b3;
    rng_state = name_hash ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (rng_state == 0) rng_state = 1;
    hclk_phase = 0.3 + 0.1 * random_below(20);
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 0;
      tag_refs[tag] = 0;
      tag_free_at[tag] = 0;
      tag_owner[tag] = 0;
    end
    for (int k = 0; k < TILES; k++) begin
      last_steer_time[k] = 0.0;
      result_valid[k] = '0;
      result_tag[k] = '0;
      window_occupancy[k] = 0;
      drain_known[k][0] = 0;
      drain_known[k][1] = 0;
      half_used[k][0] = 0;
      half_used[k][1] = 0;
      drain_count[k][0] = 0;
      drain_count[k][1] = 0;
    end
    model = new();

    fork
      core_clock();
      fabric_clock();
      watchdog(100000.0);
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "two_cluster": test_two_cluster();
      "idle": test_idle();
      "drain_burst": test_drain_burst();
      "latency": test_latency();
      "chains": test_chains();
      "full_holds": test_full_holds();
      "mask_changes": test_mask_changes();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
