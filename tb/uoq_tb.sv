`timescale 1ns/1ps

module uoq_tb;
  import uoq_model_pkg::*;

  localparam int GROUP_FULL = 0;
  localparam int GROUP_RANDOM = 1;
  localparam int GROUP_ONE = 2;
  localparam int GROUP_FIXED = 3;

  localparam int SEG_STRAIGHT = 0;
  localparam int SEG_LOOP = 1;

  localparam int EXIT_PREDICTED = 0;
  localparam int EXIT_REDIRECT = 1;
  localparam int EXIT_HALT = 2;


  typedef struct {
    int              kind;
    int              length;
    int              iterations;
    int              exit_kind;
    int              no_replay_at;
    int              noise;
    int              pool;
    int              no_replay_rate;
    bit [63:0]       inner;
    bit [63:0]       fresh;
    longint unsigned seed;
  } segment_t;

  typedef struct {
    int index;
    bit needs_lock;
    int resume;
  } exit_t;

  // write of SMT_WAIT_BOUND, loaded at an edge after start and by stop
  typedef struct {
    int start;
    int stop;
    int old_bound;
    int new_bound;
  } bound_write_t;

  // ports
  logic          core_clk;
  logic          cfg_clk;
  logic          core_rst_n;
  logic          cfg_rst_n;
  logic [1119:0] dec_slot;
  logic          dec_thread;
  logic [1:0]    dec_ready;
  logic [1:0]    dec_power_down;
  logic [1199:0] alloc_slot;
  logic          alloc_stall;
  logic          redirect_valid;
  logic          redirect_thread;
  logic          reg_req;
  logic          reg_we;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  uoq dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .dec_slot        (dec_slot),
    .dec_thread      (dec_thread),
    .dec_ready       (dec_ready),
    .dec_power_down  (dec_power_down),
    .alloc_slot      (alloc_slot),
    .alloc_stall     (alloc_stall),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run options
  string test_name;
  int    seed;
  bit    verbose;
  real   period_ns;
  real   cfg_phase_ns;
  real   sample_delay;

  // verdict
  int    max_errors;
  int    errors;
  string first_error;

  // stimulus random numbers, independent of the simulator's own
  longint unsigned rng_state;

  function automatic longint unsigned rand64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int below(int range);
    longint unsigned value;
    if (range <= 1) return 0;
    value = rand64() >> 8;
    return int'(value % longint'(range));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic longint unsigned mix(longint unsigned value);
    value ^= value >> 33;
    value *= 64'hff51_afd7_ed55_8ccd;
    value ^= value >> 33;
    value *= 64'hc4ce_b9fe_1a85_ec53;
    value ^= value >> 33;
    return value;
  endfunction

  // reference model and bench state
  uoq_model    model;

  int          now_edge;
  int          cfg_edge;
  int          judge_from;
  int          reset_first;
  int          reset_last;
  int          cfg_judge_from;
  int          cfg_reset_first;
  int          cfg_reset_last;

  alloc_slot_t bundle_cur [SLOTS];
  alloc_slot_t bundle_new [SLOTS];
  logic [1:0]  ready_cur;
  logic [1:0]  ready_new;
  logic [1:0]  power_down_cur;
  logic [1:0]  power_down_new;

  dec_slot_t   offer [$];
  bit          offer_thread;
  bit          stall_cur;
  bit          redirect_cur;
  bit          redirect_thread_cur;
  int          redirect_resume_cur;
  bit          redirect_applied;

  int          last_stall_edge;
  int          last_redirect [2];
  int          last_redirect_any;
  int          redirect_history [2][2];
  int          last_lock_any;
  int          last_mode_change;
  int          empty_run;
  int          taken_history [2][4];
  int          starve [2];
  int          starve_limit [2];
  int          full_pair_edge;
  int          full_pair_thread;

  // thread choice
  int           choice_edges [$];
  int           restart_edge [2];
  int           waits [2];
  int           wait_cap [2];
  bit           waits_exact [2];
  int           replay_serial [2];
  int           replay_choice [2];
  int           shortest_run [2];
  int           longest_run [2];
  int           runs_at_bound [8];
  int           bound_waits;
  int           choices_judged;
  bound_write_t bound_writes [$];

  // lock invariant, with the state after the bundle of this cycle held until it is taken
  int          body_serial [2];
  int          body_next [2];
  int          held_thread;
  int          held_serial;
  int          held_next;
  int          held_replays;
  int          body_replays;

  bit          lost_active;
  int          lost_count;
  int          lost_lock_edge;
  uoq_epoch    lost_epoch;

  bit          probe_active;
  int          probe_thread;
  int          probe_edge;
  int          probe_index;
  uoq_epoch    probe_epoch;
  int          latency_seen;
  int          latency_smt [2];

  // register port state
  bit          control_in_flight;
  bit          pcheck_uncertain;
  bit          status_write_in_flight;
  int          status_late;
  int          status_uncertain;
  int          acks_seen;
  bit          watch_active;
  int          watch_address;
  logic [31:0] watch_or;
  logic [31:0] watch_and;

  // PARITY_INJECT write watched across a port reset
  bit          inject_watch;
  int          inject_bank;
  int          inject_word;
  int          inject_from;
  int          inject_ack;
  int          inject_hits;
  int          inject_first;
  bit          inject_late;
  int          pulses_late;
  int          pulses_early;

  // statistics
  int          ops_taken [2];
  int          replays_taken [2];
  int          ops_transferred [2];
  int          locks_seen [2];

  // traffic knobs
  bit          fe_enable [2];
  int          fe_group [2];
  int          fe_size [2];
  int          fe_bubble [2];
  bit          fe_honour_pd [2];
  bit          fe_auto [2];
  bit          fe_hold;
  int          fe_loop_rate;
  int          fe_body_min;
  int          fe_body_max;
  int          fe_iter_min;
  int          fe_iter_max;
  int          fe_no_replay_rate;
  int          fe_noise_rate;
  bit          garbage_slots;
  int          stall_rate;
  int          stall_min;
  int          stall_max;
  int          stall_long_rate;
  int          stall_long_min;
  int          stall_long_max;
  bit          stall_force;
  int          stall_left;
  int          redirect_rate [2];
  int          lock_redirect_offset [2];
  int          redirect_due [2];
  int          redirect_resume [2];

  // front end programs
  segment_t    script [2][$];
  int          cursor [2];
  int          position [2];
  int          emitted [2];
  dec_slot_t   fe_queue [2][$];
  exit_t       exits [2][$];

  function automatic void fail(string what);
    errors++;
    if (errors == 1) begin
      first_error = what;
      $display("BENCH FAIL %s", what);
    end
    if (errors <= max_errors) begin
      $display("ERROR edge %0d: %s", now_edge, what);
      $error("%s", what);
    end
  endfunction

  // ops and programs
  function automatic dec_slot_t make_op(longint unsigned key);
    dec_slot_t op;
    longint unsigned low = mix(key);
    longint unsigned middle = mix(low ^ 64'h9e37_79b9_7f4a_7c15);
    longint unsigned high = mix(middle ^ 64'h632b_e59b_d9b4_e019);
    op.payload = {high[6:0], middle, low};
    op.valid = 1'b1;
    op.first = high[40];
    op.last = high[41];
    op.backward_taken = 1'b0;
    op.no_replay = 1'b0;
    return op;
  endfunction

  function automatic logic [47:0] loop_target(longint unsigned body);
    longint unsigned value = mix(body ^ 64'h5851_f42d_4c95_7f2d);
    return value[47:0];
  endfunction

  function automatic dec_slot_t segment_op(segment_t segment, int at);
    dec_slot_t op;
    int slot;
    int iteration;
    if (segment.kind == SEG_STRAIGHT) begin
      longint unsigned roll = mix(segment.seed ^ longint'(at) ^ 64'h1234_5678_9abc_def0);
      longint unsigned stray = mix(roll);
      op = make_op(segment.seed + longint'(at) * 64'h0000_0001_0000_0001);
      if (int'(roll % 1000) < segment.noise) begin
        op.backward_taken = 1'b1;
        op.payload[47:0] = segment.pool > 0 ? loop_target(segment.seed ^ longint'(stray % longint'(segment.pool))) : stray[47:0];
      end
      op.no_replay = int'((stray >> 32) % 1000) < segment.no_replay_rate;
      return op;
    end
    slot = at % segment.length;
    iteration = at / segment.length;
    op = make_op(segment.seed + longint'(slot) * 64'h0000_0001_0000_0001);
    if (slot == segment.length - 1) begin
      op.payload[47:0] = loop_target(segment.seed);
      op.backward_taken = !(segment.exit_kind == EXIT_PREDICTED && iteration == segment.iterations - 1);
    end else if (segment.inner[slot]) begin
      op.payload[47:0] = loop_target(segment.seed ^ longint'(slot + 1));
      op.backward_taken = 1'b1;
    end else if (segment.fresh[slot]) begin
      op.payload[47:0] = loop_target(segment.seed ^ (longint'(at + 1) << 8));
      op.backward_taken = 1'b1;
    end
    op.no_replay = slot == segment.no_replay_at;
    return op;
  endfunction

  function automatic void push_straight(int t, int length, int noise = 0, longint unsigned key = 0);
    segment_t segment;
    segment.kind = SEG_STRAIGHT;
    segment.length = length;
    segment.iterations = 1;
    segment.exit_kind = EXIT_PREDICTED;
    segment.no_replay_at = -1;
    segment.noise = noise;
    segment.pool = 0;
    segment.no_replay_rate = 0;
    segment.inner = '0;
    segment.fresh = '0;
    segment.seed = key != 0 ? key : rand64();
    script[t].push_back(segment);
  endfunction

  // branches to the target of the key, a new target for key 0
  function automatic void push_branches(int t, int count, longint unsigned key = 0, bit no_replay = 0);
    push_straight(t, count, 1000, key);
    script[t][script[t].size() - 1].pool = 1;
    script[t][script[t].size() - 1].no_replay_rate = no_replay ? 1000 : 0;
  endfunction

  function automatic void push_branch(int t, longint unsigned key = 0);
    push_branches(t, 1, key);
  endfunction

  function automatic void push_filler(int t, int length);
    if (length > 0) push_straight(t, length);
  endfunction

  // branches to a few targets at random, often next to each other, and some no_replay ops
  function automatic void push_dense(int t, int length, int branch_rate, int targets, int no_replay_rate);
    push_straight(t, length, branch_rate);
    script[t][script[t].size() - 1].pool = targets;
    script[t][script[t].size() - 1].no_replay_rate = no_replay_rate;
  endfunction

  function automatic longint unsigned push_loop(int t, int length, int iterations, int exit_kind,
                                                 int no_replay_at = -1, longint unsigned body = 0,
                                                 bit [63:0] inner = '0, bit [63:0] fresh = '0);
    segment_t segment;
    segment.kind = SEG_LOOP;
    segment.length = length;
    segment.iterations = iterations;
    segment.exit_kind = exit_kind;
    segment.no_replay_at = no_replay_at;
    segment.noise = 0;
    segment.pool = 0;
    segment.no_replay_rate = 0;
    segment.inner = inner;
    segment.fresh = fresh;
    segment.seed = body != 0 ? body : rand64();
    script[t].push_back(segment);
    return segment.seed;
  endfunction

  function automatic segment_t random_segment();
    segment_t segment;
    segment.seed = rand64();
    segment.noise = 0;
    segment.pool = 0;
    segment.no_replay_rate = 0;
    segment.inner = '0;
    segment.fresh = '0;
    segment.no_replay_at = -1;
    segment.iterations = 1;
    segment.exit_kind = EXIT_PREDICTED;
    if (chance(fe_loop_rate)) begin
      segment.kind = SEG_LOOP;
      segment.length = between(fe_body_min, fe_body_max);
      segment.iterations = between(fe_iter_min, fe_iter_max);
      segment.exit_kind = chance(400) ? EXIT_PREDICTED : EXIT_REDIRECT;
      if (segment.length > 1 && chance(fe_no_replay_rate)) segment.no_replay_at = below(segment.length - 1);
    end else begin
      segment.kind = SEG_STRAIGHT;
      segment.length = between(1, 40);
      segment.noise = fe_noise_rate;
    end
    return segment;
  endfunction

  function automatic void fe_refill(int t);
    while (fe_queue[t].size() < 2 * SLOTS) begin
      segment_t segment;
      bit done;
      if (cursor[t] >= script[t].size()) begin
        if (!fe_auto[t]) return;
        script[t].push_back(random_segment());
      end
      segment = script[t][cursor[t]];
      if (segment.kind == SEG_LOOP && position[t] == 0) begin
        exit_t record;
        record.index = emitted[t] + segment.length * segment.iterations - 1;
        record.needs_lock = segment.exit_kind != EXIT_REDIRECT;
        record.resume = cursor[t] + 1;
        exits[t].push_back(record);
      end
      fe_queue[t].push_back(segment_op(segment, position[t]));
      position[t]++;
      emitted[t]++;
      if (segment.kind == SEG_STRAIGHT) done = position[t] >= segment.length;
      else done = segment.exit_kind != EXIT_REDIRECT && position[t] >= segment.length * segment.iterations;
      if (done) begin
        cursor[t]++;
        position[t] = 0;
      end
    end
  endfunction

  function automatic int resume_point(int t);
    return position[t] == 0 ? cursor[t] : cursor[t] + 1;
  endfunction

  // after a redirect the decoders start at another point of the script
  function automatic void fe_restart(int t, int resume);
    fe_queue[t].delete();
    exits[t].delete();
    cursor[t] = resume;
    position[t] = 0;
    emitted[t] = 0;
    redirect_due[t] = NEVER;
  endfunction

  // drop the script but keep the count of ops, since the thread's epoch goes on
  function automatic void fe_clear(int t);
    script[t].delete();
    fe_restart(t, 0);
    emitted[t] = model.current(t).ops.size();
  endfunction

  // after a reset or a mode change the ops not yet transferred open the thread's next epoch
  function automatic void fe_rebase(int t);
    int shift = emitted[t] - fe_queue[t].size();
    exit_t kept [$];
    foreach (exits[t][i])
      if (exits[t][i].index - shift >= 0) begin
        exit_t record = exits[t][i];
        record.index -= shift;
        kept.push_back(record);
      end
    exits[t] = kept;
    emitted[t] -= shift;
    redirect_due[t] = NEVER;
  endfunction

  function automatic string op_text(alloc_slot_t slot);
    return $sformatf("payload %h first %b last %b bt %b replayed %b parity %b thread %b entry %0d",
                     slot.payload, slot.first, slot.last, slot.backward_taken, slot.replayed,
                     slot.parity_error, slot.thread, slot.entry);
  endfunction

  function automatic int valid_count(alloc_slot_t bundle [SLOTS]);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (bundle[s].valid === 1'b1) count = s + 1;
    return count;
  endfunction

  function automatic bit flush_at(int t, int edge_number);
    return redirect_history[t][0] == edge_number - 1 || redirect_history[t][1] == edge_number - 1;
  endfunction

  function automatic bit in_reset_edge(int n);
    return n >= reset_first && n <= reset_last;
  endfunction

  // no stall, reset, redirect, lock or mode change close enough to disturb the read side
  function automatic bit steady_at(int n);
    if (n - last_stall_edge <= 3) return 0;
    if (n < judge_from + 8 || n <= reset_last + 8) return 0;
    if (n - last_redirect_any <= 6) return 0;
    if (n - last_lock_any <= 8) return 0;
    if (n - last_mode_change <= 8) return 0;
    if (model.mode_pending()) return 0;
    return 1;
  endfunction

  function automatic int effective_bound(int value);
    return value == 0 ? 1 : value;
  endfunction

  // A bound write is loaded at an unknown edge between its request and its
  // acknowledge, so edges in that window may use the old or the new bound.
  function automatic void bound_range(int from, int to, output int low, output int high);
    int settled = -NEVER;
    int value = WAIT_BOUND_RESET;
    foreach (bound_writes[i])
      if (bound_writes[i].stop < from && bound_writes[i].stop >= settled) begin
        settled = bound_writes[i].stop;
        value = bound_writes[i].new_bound;
      end
    low = value;
    high = value;
    foreach (bound_writes[i])
      if (bound_writes[i].stop >= from && bound_writes[i].start <= to) begin
        if (bound_writes[i].old_bound < low) low = bound_writes[i].old_bound;
        if (bound_writes[i].new_bound < low) low = bound_writes[i].new_bound;
        if (bound_writes[i].old_bound > high) high = bound_writes[i].old_bound;
        if (bound_writes[i].new_bound > high) high = bound_writes[i].new_bound;
      end
  endfunction

  function automatic int wait_limit(int n);
    int low;
    int high;
    bound_range(n - 2, n - 2, low, high);
    return high;
  endfunction

  // ops of thread u for the choice at edge c, -1 when unknown and SLOTS + 1 once it is locked
  function automatic int choice_ops(int u, int c);
    uoq_epoch epoch;
    if (restart_edge[u] >= c - 2 || c - 2 <= reset_last) return -1;
    if (u == 1 && !model.smt) return 0;
    epoch = model.current(u);
    if (epoch.locked && epoch.lock_edge < c) return SLOTS + 1;
    return epoch.ready_ops(c + 2);
  endfunction

  function automatic bit replaying_at(int u, int c);
    return replay_serial[u] == model.current(u).serial && replay_choice[u] < c;
  endfunction

  // The bundle taken at edge n was chosen at the second edge without a stall
  // before it, and a thread that had ops and was not chosen there has waited
  // one more choice. A wait that the bench cannot follow, next to a restart
  // or behind an empty bundle that two threads could have left, starts again
  // from zero, which can only shorten it.
  function automatic void judge_choice(int n, int count, int t);
    int c;
    int previous;
    int ops [2];
    int low;
    int high;
    if (choice_edges.size() < 2) return;
    c = choice_edges[choice_edges.size() - 2];
    previous = choice_edges.size() > 2 ? choice_edges[choice_edges.size() - 3] : c - 1;
    bound_range(previous, c, low, high);
    ops[0] = choice_ops(0, c);
    ops[1] = choice_ops(1, c);
    choices_judged++;
    for (int u = 0; u < 2; u++) begin
      int v = 1 - u;
      bit served = t == u;
      bit known = 1;
      if (ops[u] < 0) begin
        waits[u] = 0;
        waits_exact[u] = 0;
        continue;
      end

      // an empty bundle is the fill of a locked thread
      if (count == 0 && ops[u] > SLOTS) begin
        served = 1;
        known = ops[v] >= 0 && ops[v] <= SLOTS;
      end

      if (ops[u] > 0 && !served) begin
        int cap = model.smt ? high : 0;
        waits[u]++;
        if (waits[u] == 1 || wait_cap[u] < cap) wait_cap[u] = cap;
        if (waits[u] > wait_cap[u])
          fail($sformatf("thread %0d with ops waited %0d choices up to edge %0d, wait bound %0d%s",
                         u, waits[u], c, wait_cap[u], model.smt ? "" : " in single-thread mode"));
        else if (waits[u] == wait_cap[u])
          bound_waits++;
        continue;
      end

      if (served && ops[u] > 0 && known && waits_exact[u]) begin
        if (waits[u] < shortest_run[u]) shortest_run[u] = waits[u];
        if (waits[u] > longest_run[u]) longest_run[u] = waits[u];
        if (waits[u] > 0 && waits[u] == wait_cap[u]) runs_at_bound[wait_cap[u]]++;

        // beside a replaying thread, one that cannot fill is chosen only once it is due
        if (t == u && ops[u] < SLOTS && ops[v] > SLOTS && replaying_at(v, c) && waits[u] < low)
          fail($sformatf("thread %0d with %0d ops was chosen at edge %0d after waiting %0d choices, before it was due at bound %0d",
                         u, ops[u], c, waits[u], low));
      end
      waits[u] = 0;
      waits_exact[u] = known;
    end
  endfunction

  function automatic void clear_runs();
    for (int t = 0; t < 2; t++) begin
      shortest_run[t] = NEVER;
      longest_run[t] = -1;
    end
  endfunction

  // ops of thread t that a bundle taken at edge n can hold, 8 while it replays and -1 while its lock settles
  function automatic int eligible(int t, int n);
    uoq_epoch epoch = model.delivering(t, n);
    if (t == 1 && !model.smt) return 0;
    if (epoch.locked) return epoch.first_replay_edge < n ? SLOTS : -1;
    return epoch.ready_ops(n);
  endfunction

  // The model does not know when the core domain performs a watched
  // PARITY_INJECT write, so the bench marks the op that shows the inverted
  // bit. Once reg_ack has been seen, the first op into the macro must show
  // it, unless an earlier one did, and no later op may.
  function automatic void watch_injection(uoq_epoch epoch, int k, alloc_slot_t seen);
    int s = epoch.source(k);
    int edge_number = epoch.edge_of[s];
    int index = 3 * inject_bank + inject_word;
    if (epoch.replayed(k) || epoch.thread != 0 || edge_number <= inject_from) return;
    if (epoch.entry(k) % SLOTS != inject_bank) return;
    if (seen.parity_error === 1'b1) begin
      inject_hits++;
      epoch.bad_words[s] = 1 << inject_word;
      if (inject_hits == 1)
        inject_first = edge_number;
      else
        fail($sformatf("PARITY_INJECT write to macro %0d performed twice: the op transferred at edge %0d has its parity inverted as well as the one at edge %0d",
                       index, edge_number, inject_first));
    end else if (inject_hits == 0 && edge_number > inject_ack && !inject_late) begin
      inject_late = 1;
      fail($sformatf("PARITY_INJECT write to macro %0d not in effect at reg_ack (edge %0d): the op transferred into the macro at edge %0d has its parity intact",
                     index, inject_ack, edge_number));
    end
  endfunction

  // allocation takes the bundle at edge n
  function automatic void take(int n);
    int count = valid_count(bundle_cur);
    int t = count > 0 ? int'(bundle_cur[0].thread) : -1;
    int ready_ops [2];
    uoq_epoch epoch;
    bit any_replayed = 0;

    if (stall_cur) begin
      starve[0] = 0;
      starve[1] = 0;
      lost_active = 0;
      return;
    end
    judge_choice(n, count, t);
    for (int s = 0; s < count; s++)
      if (bundle_cur[s].replayed === 1'b1) any_replayed = 1;

    // read side rules
    ready_ops[0] = eligible(0, n);
    ready_ops[1] = eligible(1, n);
    if (steady_at(n) && ready_ops[0] >= 0 && ready_ops[1] >= 0) begin
      for (int u = 0; u < 2; u++) begin
        int want = ready_ops[u] > SLOTS ? SLOTS : ready_ops[u];
        if (want > 0 && t == u && count < want)
          fail($sformatf("bundle taken at edge %0d holds %0d ops of thread %0d while %0d were ready for it", n, count, u, want));
        if (want > 0 && t < 0)
          fail($sformatf("bundle taken at edge %0d is empty while thread %0d had %0d ops ready", n, u, want));
        if (model.smt && want > 0 && t != u) begin
          starve[u]++;
          if (starve[u] == 1 || starve_limit[u] < wait_limit(n)) starve_limit[u] = wait_limit(n);
          if (starve[u] > starve_limit[u])
            fail($sformatf("thread %0d with ops ready was not served for %0d bundles up to edge %0d, wait bound %0d",
                           u, starve[u], n, starve_limit[u]));
        end else begin
          starve[u] = 0;
        end
      end
    end else begin
      starve[0] = 0;
      starve[1] = 0;
    end

    // two threads that can both fill a bundle alternate
    if (model.smt && steady_at(n) && ready_ops[0] >= SLOTS && ready_ops[1] >= SLOTS) begin
      if (full_pair_edge == n - 1 && t == full_pair_thread)
        fail($sformatf("thread %0d took the bundles at edges %0d and %0d while both threads could fill them", t, n - 1, n));
      full_pair_edge = n;
      full_pair_thread = t;
    end

    // replay at eight ops a cycle in single-thread mode
    if (!model.smt && n > reset_last + 1) begin
      uoq_epoch replaying = model.delivering(0, n);
      if (replaying.locked && replaying.first_replay_edge < n && n < replaying.deadline) begin
        bit full = count == SLOTS && t == 0;
        for (int s = 0; s < count; s++)
          if (bundle_cur[s].replayed !== 1'b1) full = 0;
        if (!full)
          fail($sformatf("replay bundle taken at edge %0d holds %0d ops (thread %0d), not eight replayed ops", n, count, t));
      end
    end

    // at most one lost bundle between the stream and the replay
    if (lost_active && n > lost_lock_edge) begin
      if (model.delivering(0, n) != lost_epoch || model.smt) begin
        lost_active = 0;
      end else if (any_replayed && t == 0) begin
        lost_active = 0;
      end else if (t != 0) begin
        bit streamed_waiting = lost_epoch.ready_ops(n) > 0;
        bit streamed_done = lost_epoch.taken > lost_epoch.lock_pos;
        if ((streamed_waiting || streamed_done) && n - last_stall_edge > 3) begin
          lost_count++;
          if (lost_count > 1)
            fail($sformatf("%0d bundles lost after the lock at edge %0d (edge %0d)", lost_count, lost_lock_edge, n));
        end
      end
    end

    if (count == 0) return;
    if (t == 1 && !model.smt) begin
      fail($sformatf("bundle of thread 1 taken at edge %0d in single-thread mode", n));
      return;
    end

    // scoreboard
    epoch = model.delivering(t, n);
    for (int s = 0; s < count; s++) begin
      int k = epoch.taken;
      alloc_slot_t seen = bundle_cur[s];
      alloc_slot_t want;
      int bits;
      if (!epoch.available(k)) begin
        fail($sformatf("thread %0d op taken at edge %0d slot %0d was never transferred or is repeated (epoch %0d has %0d ops, all taken); seen %s",
                       t, n, s, epoch.serial, epoch.ops.size(), op_text(seen)));
        return;
      end
      if (k == 0 && epoch.base < 0) begin
        int offset = int'(seen.entry) - epoch.share_start;
        if (offset < 0 || offset >= epoch.share_size) begin
          fail($sformatf("thread %0d first op of epoch %0d at entry %0d, outside its share", t, epoch.serial, seen.entry));
          offset = 0;
        end
        epoch.base = offset;
      end
      if (inject_watch) watch_injection(epoch, k, seen);
      want = epoch.predicted(k, model.parity_check);
      bits = model.parity_bits(epoch, k);
      if (pcheck_uncertain && bits != 0) want.parity_error = seen.parity_error;
      if (seen !== want)
        fail($sformatf("thread %0d op %0d of epoch %0d taken at edge %0d slot %0d: expected %s, seen %s",
                       t, k, epoch.serial, n, s, op_text(want), op_text(seen)));
      if (!epoch.replayed(k) && epoch.edge_of[k] > n - 4)
        fail($sformatf("thread %0d op %0d transferred at edge %0d was taken at edge %0d, under four cycles", t, k, epoch.edge_of[k], n));
      if (epoch.replayed(k)) begin
        replays_taken[t]++;
        if (epoch.first_replay_edge == NEVER) epoch.first_replay_edge = n;
        if (replay_serial[t] != epoch.serial && choice_edges.size() >= 2) begin
          replay_serial[t] = epoch.serial;
          replay_choice[t] = choice_edges[choice_edges.size() - 2];
        end
      end
      if (bits != 0 && (model.parity_check || pcheck_uncertain)) begin
        if (pcheck_uncertain) status_uncertain |= bits;
        if (model.parity_check) model.parity_status |= bits;
        if (status_write_in_flight) status_late |= bits;
      end
      epoch.taken++;
      ops_taken[t]++;
      taken_history[t][n % 4]++;
    end
  endfunction

  // decoders transfer a group at edge n
  function automatic void transfer(int n, bit redirect_registered);
    int t = int'(offer_thread);
    int at;
    bit empty_before;
    if (in_reset_edge(n)) return;
    if (t == 1 && !model.smt && !(model.mode_pending() && model.empty_after(n - 1))) return;
    if (model.mode_pending()) begin
      if (!model.empty_after(n - 1))
        fail($sformatf("thread %0d group transferred at edge %0d while a mode change is pending and the queue holds ops", t, n));
      else
        apply_mode_change(n);
    end
    empty_before = model.empty_after(n - 1);
    if (empty_before && !probe_active && steady_at(n) && n - last_stall_edge > 8) begin
      probe_active = 1;
      probe_thread = t;
      probe_edge = n;
      probe_index = model.current(t).ops.size();
      probe_epoch = model.current(t);
    end
    at = model.accept(t, offer, n, redirect_registered);
    if (model.complaint != "") begin
      fail($sformatf("bench: %s", model.complaint));
      model.complaint = "";
    end
    ops_transferred[t] += offer.size();
    for (int i = 0; i < offer.size(); i++) void'(fe_queue[t].pop_front());
    if (at >= 0 && !redirect_registered) begin
      probe_active = 0;
      locks_seen[t]++;
      last_lock_any = n + 1;
      if (!model.smt) begin
        lost_active = 1;
        lost_count = 0;
        lost_lock_edge = n + 1;
        lost_epoch = model.current(t);
      end
      if (lock_redirect_offset[t] > 0) begin
        redirect_due[t] = n + lock_redirect_offset[t];
        redirect_resume[t] = resume_point(t);
        lock_redirect_offset[t] = -1;
      end
    end
  endfunction

  function automatic void apply_mode_change(int n);
    model.change_mode();
    fe_rebase(0);
    fe_rebase(1);
    last_mode_change = n;
    restart_edge[0] = n;
    restart_edge[1] = n;
    empty_run = 0;
    probe_active = 0;
    lost_active = 0;
  endfunction

  function automatic void apply_core_reset(int n);
    bound_write_t reset_write;
    reset_write.start = n;
    reset_write.stop = n;
    reset_write.old_bound = model.effective_wait_bound();
    reset_write.new_bound = WAIT_BOUND_RESET;
    bound_writes.push_back(reset_write);
    choice_edges.delete();
    model.reset();
    fe_rebase(0);
    fe_rebase(1);
    last_mode_change = n;
    empty_run = 0;
    probe_active = 0;
    lost_active = 0;
    pcheck_uncertain = 0;
    status_late = 0;
    status_uncertain = 0;
    for (int t = 0; t < 2; t++) begin
      redirect_history[t][0] = -10;
      redirect_history[t][1] = -10;
      starve[t] = 0;
      lock_redirect_offset[t] = -1;
      restart_edge[t] = n;
    end
  endfunction

  // everything that happens at core edge n, from the inputs and outputs of cycle n
  function automatic void edge_events(int n);
    bit reset_edge = in_reset_edge(n);
    bit applies;
    taken_history[0][n % 4] = 0;
    taken_history[1][n % 4] = 0;
    model.retire(n);
    if (n >= judge_from && !(n > reset_first && n <= reset_last + 1)) take(n);

    applies = redirect_cur && n >= judge_from && !reset_edge && (model.smt || !redirect_thread_cur);
    if (offer.size() > 0 && ready_cur[offer_thread] === 1'b1 && n >= judge_from)
      transfer(n, applies && redirect_thread_cur == offer_thread);

    redirect_applied = 0;
    if (redirect_cur) begin
      int t = int'(redirect_thread_cur);
      if (applies) begin
        model.redirect(t, n);
        fe_restart(t, redirect_resume_cur);
        redirect_history[t][1] = redirect_history[t][0];
        redirect_history[t][0] = n;
        restart_edge[t] = n + 1;
        last_redirect[t] = n;
        last_redirect_any = n;
        redirect_applied = 1;
        if (lost_active && t == 0) lost_active = 0;
        if (probe_active && probe_thread == t) probe_active = 0;
      end
    end

    if (!stall_cur && !in_reset_edge(n)) begin
      choice_edges.push_back(n);
      if (choice_edges.size() > 3) void'(choice_edges.pop_front());
    end
    if (n == reset_first) apply_core_reset(n);

    if (model.mode_pending() && !control_in_flight && model.empty_after(n)) begin
      empty_run++;
      if (empty_run >= 4) apply_mode_change(n);
    end else begin
      empty_run = 0;
    end

    if (stall_cur) last_stall_edge = n;
  endfunction

  function automatic bit ready_expected_high(int t, int m);
    int n = m - 1;
    int held;
    if (m < judge_from + 2 || (m >= reset_first && m <= reset_last + 1)) return 0;
    if (t == 1 && !model.smt) return 0;
    if (model.mode_pending() || control_in_flight || n - last_mode_change <= 6) return 0;
    if (model.locked_after(t, n + 1)) return 0;
    if (n - last_redirect[t] <= 4) return 0;
    held = model.held_after(t, n) + taken_history[t][n % 4] + taken_history[t][(n + 3) % 4];
    return held + SLOTS <= model.share_size();
  endfunction

  // outputs of cycle m, which began at edge m-1
  function automatic void check_outputs(int m);
    int n = m - 1;
    bit resetting = m > reset_first && m <= reset_last + 1;
    int count = valid_count(bundle_new);
    if (m < judge_from) return;

    if ($isunknown(ready_new)) fail($sformatf("dec_ready unknown in cycle %0d", m));
    if ($isunknown(power_down_new)) fail($sformatf("dec_power_down unknown in cycle %0d", m));
    for (int s = 0; s < SLOTS; s++) begin
      if ($isunknown(bundle_new[s].valid)) fail($sformatf("alloc_slot[%0d] valid unknown in cycle %0d", s, m));
      if ($isunknown(bundle_new[s].thread)) fail($sformatf("alloc_slot[%0d] thread unknown in cycle %0d", s, m));
    end
    for (int s = 0; s < count; s++)
      if ($isunknown(bundle_new[s])) fail($sformatf("alloc_slot[%0d] holds unknown bits in cycle %0d: %s", s, m, op_text(bundle_new[s])));

    // ready
    for (int t = 0; t < 2; t++) begin
      if (m >= reset_first && m <= reset_last) begin
        if (ready_new[t] !== 1'b0)
          fail($sformatf("dec_ready[%0d] high in cycle %0d, whose end edge is a core reset edge", t, m));
        continue;
      end
      if (m == reset_last + 1) begin
        if (ready_new[t] !== (t == 0))
          fail($sformatf("dec_ready[%0d] is %b in cycle %0d, the first cycle out of core reset", t, ready_new[t], m));
        continue;
      end
      if (ready_new[t] === 1'b1) begin
        bit changing = (model.mode_pending() || control_in_flight) && model.empty_after(n);
        if (t == 1 && !model.smt && !changing)
          fail($sformatf("dec_ready[1] high in cycle %0d in single-thread mode", m));
        else if (model.locked_after(t, n))
          fail($sformatf("dec_ready[%0d] high in cycle %0d while the thread is locked", t, m));
        else if (model.mode_pending() && !control_in_flight && !changing)
          fail($sformatf("dec_ready[%0d] high in cycle %0d while a mode change is pending", t, m));
        else if (!changing && model.held_after(t, n) + SLOTS > model.share_size())
          fail($sformatf("dec_ready[%0d] high in cycle %0d with %0d ops of the thread held in a share of %0d",
                         t, m, model.held_after(t, n), model.share_size()));
      end else if (ready_expected_high(t, m)) begin
        fail($sformatf("dec_ready[%0d] low in cycle %0d with %0d ops of the thread held", t, m, model.held_after(t, n)));
      end
    end

    // power-down
    for (int t = 0; t < 2; t++) begin
      bit want;
      if (m == reset_first) continue;
      want = !resetting && model.locked_after(t, n) && !(redirect_applied && int'(redirect_thread_cur) == t);
      if (power_down_new[t] !== want)
        fail($sformatf("dec_power_down[%0d] is %b in cycle %0d, expected %b", t, power_down_new[t], m, want));
    end

    // bundle shape
    for (int s = 1; s < SLOTS; s++)
      if (bundle_new[s].valid === 1'b1 && bundle_new[s - 1].valid !== 1'b1)
        fail($sformatf("bundle in cycle %0d has valid slot %0d after an invalid slot", m, s));
    for (int s = 1; s < count; s++)
      if (bundle_new[s].thread !== bundle_new[0].thread)
        fail($sformatf("bundle in cycle %0d mixes threads", m));
    for (int s = 0; s < count; s++)
      if (bundle_new[s].replayed === 1'b1 && count != SLOTS)
        fail($sformatf("bundle in cycle %0d holds replayed ops but only %0d valid slots", m, count));
    if (resetting && count > 0)
      fail($sformatf("bundle in cycle %0d holds %0d valid ops while the core logic is in reset", m, count));

    // held bundle
    if (stall_cur && n >= judge_from + 1 && !in_reset_edge(n)) begin
      int held_count = valid_count(bundle_cur);
      bit flushed = held_count > 0 && flush_at(int'(bundle_cur[0].thread), n);
      for (int s = 0; s < SLOTS; s++) begin
        if (flushed) begin
          if (bundle_new[s].valid !== 1'b0)
            fail($sformatf("bundle slot %0d still valid in cycle %0d after the flush of its thread at stalled edge %0d", s, m, n));
        end else if (bundle_new[s].valid !== bundle_cur[s].valid ||
                     (bundle_cur[s].valid === 1'b1 && bundle_new[s] !== bundle_cur[s])) begin
          fail($sformatf("bundle slot %0d changed at stalled edge %0d: was %s, now %s", s, n,
                         op_text(bundle_cur[s]), op_text(bundle_new[s])));
        end
      end
    end

    // latency into an empty queue
    if (probe_active) begin
      if (model.delivering(probe_thread, n) != probe_epoch && model.current(probe_thread) != probe_epoch) begin
        probe_active = 0;
      end else if (m <= probe_edge + 3) begin
        for (int s = 0; s < count; s++)
          if (bundle_new[s].thread === probe_thread[0])
            fail($sformatf("op of thread %0d transferred at edge %0d into an empty queue is in the bundle in cycle %0d, early",
                           probe_thread, probe_edge, m));
      end else if (m == probe_edge + 4) begin
        if (last_stall_edge > probe_edge) begin
          probe_active = 0;
        end else begin
          if (!(count > 0 && bundle_new[0].thread === probe_thread[0] &&
                bundle_new[0].payload === probe_epoch.ops[probe_index].payload))
            fail($sformatf("op of thread %0d transferred at edge %0d into an empty queue is not in the bundle in cycle %0d",
                           probe_thread, probe_edge, m));
          else if (model.smt)
            latency_smt[probe_thread] = 4;
          else if (latency_seen < 0)
            latency_seen = 4;
          probe_active = 0;
        end
      end
    end
  endfunction

  // Once a locked thread has handed over the locking branch of its body,
  // every later op of the thread must be replayed and must be the body op
  // at the next entry of the body, wrapping from its end to its start, and
  // every later bundle of the thread must be full. The order is followed
  // from the entries seen at the ports.
  function automatic void check_lock_body(int m);
    int n = m - 1;
    int count = valid_count(bundle_new);
    int t;
    int next;
    int start;
    int stop;
    int first;
    int base;
    int share;
    bit locked;
    uoq_epoch epoch;
    string fault = "";

    // the bundle of cycle n was taken at edge n
    if (!stall_cur && !in_reset_edge(n) && held_thread >= 0) begin
      body_serial[held_thread] = held_serial;
      body_next[held_thread] = held_next;
      body_replays += held_replays;
    end
    held_thread = -1;
    held_replays = 0;
    if (m < judge_from || count == 0 || $isunknown(bundle_new[0].thread)) return;

    t = int'(bundle_new[0].thread);
    epoch = model.delivering(t, m);
    next = body_serial[t] == epoch.serial ? body_next[t] : -1;
    locked = epoch.locked && epoch.lock_edge < m;
    share = epoch.share_size;
    base = epoch.base;
    if (base < 0 && epoch.taken == 0) base = ((int'(bundle_new[0].entry) - epoch.share_start) % share + share) % share;
    if (locked) begin
      first = epoch.lock_pos - epoch.body_length + 1;
      start = epoch.share_start + (base + first) % share;
      stop = epoch.share_start + (base + epoch.lock_pos) % share;
    end

    // after the locking branch a replay window is locked up to the body
    // end, so a replaying bundle is never short
    if (locked && next >= 0 && count != SLOTS)
      fault = $sformatf("bundle of %0d ops while the thread replays", count);

    for (int s = 0; s < count && fault == ""; s++) begin
      alloc_slot_t seen = bundle_new[s];
      int entry = int'(seen.entry);
      int position;
      dec_slot_t op;
      if (!locked) begin
        if (seen.replayed !== 1'b0)
          fault = $sformatf("slot %0d at entry %0d is replayed while the thread holds no lock", s, entry);
        continue;
      end

      // the stream up to the locking branch
      if (next < 0) begin
        if (seen.replayed !== 1'b0)
          fault = $sformatf("slot %0d at entry %0d is replayed before the body end at entry %0d was delivered", s, entry, stop);
        else if (entry == stop && seen.payload === epoch.ops[epoch.lock_pos].payload)
          next = start;
        continue;
      end

      // the body again, entry by entry
      position = ((entry - start) % share + share) % share;
      if (seen.replayed !== 1'b1) begin
        fault = $sformatf("slot %0d at entry %0d follows the body end but is not replayed", s, entry);
        continue;
      end
      if (position >= epoch.body_length) begin
        fault = $sformatf("slot %0d replays entry %0d, outside the body at entries %0d to %0d", s, entry, start, stop);
        continue;
      end
      if (entry != next) begin
        fault = $sformatf("slot %0d replays entry %0d where body order gives entry %0d", s, entry, next);
        continue;
      end
      op = epoch.ops[first + position];
      if (seen.payload !== op.payload || seen.first !== op.first || seen.last !== op.last ||
          seen.backward_taken !== op.backward_taken)
        fault = $sformatf("slot %0d replays entry %0d with an op other than body op %0d", s, entry, position);
      held_replays++;
      next = entry == stop ? start : epoch.share_start + (entry - epoch.share_start + 1) % share;
    end

    held_thread = t;
    held_serial = epoch.serial;
    held_next = next;
    replay_within_body: assert (fault == "")
      else fail($sformatf("lock invariant: thread %0d bundle in cycle %0d: %s", t, m, fault));
  endfunction

  // inputs of cycle m
  function automatic void choose_offer();
    int options [$];
    int ready_options [$];
    int pick = -1;
    offer.delete();
    offer_thread = 1'b0;
    if (fe_hold) return;
    for (int t = 0; t < 2; t++) begin
      if (!fe_enable[t]) continue;
      if (fe_honour_pd[t] && power_down_cur[t] === 1'b1) continue;
      if (fe_bubble[t] > 0 && chance(fe_bubble[t])) continue;
      fe_refill(t);
      if (fe_queue[t].size() == 0) continue;
      options.push_back(t);
      if (ready_cur[t] === 1'b1) ready_options.push_back(t);
    end
    if (ready_options.size() > 0 && !chance(150)) pick = ready_options[below(ready_options.size())];
    else if (options.size() > 0) pick = options[below(options.size())];
    if (pick >= 0) begin
      int size = fe_group[pick] == GROUP_FULL ? SLOTS : fe_group[pick] == GROUP_ONE ? 1 :
                 fe_group[pick] == GROUP_FIXED ? fe_size[pick] : between(1, SLOTS);
      offer_thread = pick[0];
      for (int i = 0; i < size && i < fe_queue[pick].size(); i++) offer.push_back(fe_queue[pick][i]);
    end
  endfunction

  function automatic void choose_stall();
    if (stall_left > 0) begin
      stall_left--;
      stall_cur = 1'b1;
    end else if (stall_long_rate > 0 && chance(stall_long_rate)) begin
      stall_left = between(stall_long_min, stall_long_max) - 1;
      stall_cur = 1'b1;
    end else if (stall_rate > 0 && chance(stall_rate)) begin
      stall_left = between(stall_min, stall_max) - 1;
      stall_cur = 1'b1;
    end else begin
      stall_cur = stall_force;
    end
  endfunction

  function automatic void exit_trigger(int t, int m);
    uoq_epoch epoch = model.current(t);
    if (redirect_due[t] != NEVER) return;
    while (exits[t].size() > 0 && epoch.taken > exits[t][0].index) begin
      if (!exits[t][0].needs_lock || (epoch.locked && epoch.lock_pos <= exits[t][0].index)) begin
        if (verbose) $display("thread %0d loop exit at op %0d reached", t, exits[t][0].index);
        redirect_due[t] = m + below(4);
        redirect_resume[t] = exits[t][0].resume;
        return;
      end
      void'(exits[t].pop_front());
    end
    if (epoch.locked && exits[t].size() == 0 && epoch.taken > epoch.lock_pos + 64) begin
      redirect_due[t] = m;
      redirect_resume[t] = resume_point(t);
    end
  endfunction

  function automatic void choose_redirect(int m);
    int pick = -1;
    redirect_cur = 1'b0;
    redirect_thread_cur = garbage_slots ? 1'(rand64() >> 63) : 1'b0;
    for (int t = 0; t < 2; t++) exit_trigger(t, m);
    for (int t = 0; t < 2; t++)
      if (redirect_rate[t] > 0 && redirect_due[t] == NEVER && chance(redirect_rate[t])) begin
        redirect_due[t] = m;
        redirect_resume[t] = resume_point(t);
      end
    if (offer.size() > 0 && lock_redirect_offset[offer_thread] == 0 && ready_cur[offer_thread] === 1'b1 &&
        model.would_lock(int'(offer_thread), offer) >= 0) begin
      redirect_due[offer_thread] = m - 1;
      redirect_resume[offer_thread] = resume_point(int'(offer_thread));
      lock_redirect_offset[offer_thread] = -1;
    end
    for (int t = 0; t < 2; t++)
      if (redirect_due[t] <= m && (pick < 0 || redirect_due[t] < redirect_due[pick])) pick = t;
    if (pick >= 0) begin
      if (verbose) $display("redirect of thread %0d due %0d presented in cycle %0d", pick, redirect_due[pick], m);
      redirect_cur = 1'b1;
      redirect_thread_cur = pick[0];
      redirect_resume_cur = redirect_resume[pick];
      redirect_due[pick] = NEVER;
    end
  endfunction

  function automatic void drive_inputs();
    logic [1119:0] slots = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dec_slot_t slot = '0;
      if (s < offer.size()) begin
        slot = offer[s];
      end else if (garbage_slots) begin
        longint unsigned roll = rand64();
        slot = make_op(roll);
        slot.backward_taken = roll[5];
        slot.no_replay = roll[6];
        slot.valid = 1'b0;
      end
      slots[140 * s +: 140] = slot;
    end
    dec_slot = slots;
    dec_thread = offer.size() > 0 ? offer_thread : (garbage_slots ? 1'(rand64() >> 63) : 1'b0);
    alloc_stall = stall_cur;
    redirect_valid = redirect_cur;
    redirect_thread = redirect_thread_cur;
  endfunction

  function automatic void trace(int m);
    string text = "";
    int count = valid_count(bundle_cur);
    if (!verbose) return;
    for (int s = 0; s < count; s++)
      text = {text, $sformatf(" %0d%s", bundle_cur[s].entry, bundle_cur[s].replayed ? "r" : "")};
    $display("cycle %0d ready %b pd %b held %0d/%0d offer %0d/t%0d stall %b redirect %b/t%0d bundle t%0d:%s",
             m, ready_cur, power_down_cur, model.held_after(0, m - 1), model.held_after(1, m - 1), offer.size(),
             offer_thread, stall_cur, redirect_cur, redirect_thread_cur, count > 0 ? int'(bundle_cur[0].thread) : -1, text);
  endfunction

  task automatic core_engine();
    forever begin
      @(posedge core_clk);
      now_edge++;
      #(sample_delay);
      edge_events(now_edge);
      if (watch_active) begin
        logic [31:0] word = model.register_word(watch_address, now_edge);
        watch_or |= word;
        watch_and &= word;
      end
      for (int s = 0; s < SLOTS; s++) bundle_new[s] = alloc_slot[150 * s +: 150];
      ready_new = dec_ready;
      power_down_new = dec_power_down;
      check_lock_body(now_edge + 1);
      check_outputs(now_edge + 1);
      bundle_cur = bundle_new;
      ready_cur = ready_new;
      power_down_cur = power_down_new;
      choose_offer();
      choose_stall();
      choose_redirect(now_edge + 1);
      drive_inputs();
      trace(now_edge + 1);
    end
  endtask

  // register port, sampled just after each cfg_clk edge
  logic        ack_before;
  logic        read_open;
  logic [31:0] rdata_before;

  task automatic cfg_monitor();
    forever begin
      @(posedge cfg_clk);
      cfg_edge++;
      #(0.5);
      if (cfg_edge >= cfg_judge_from) begin
        bit resetting = cfg_edge >= cfg_reset_first && cfg_edge <= cfg_reset_last;
        if ($isunknown(reg_ack)) fail($sformatf("reg_ack unknown in cfg cycle %0d", cfg_edge + 1));
        if (resetting && reg_ack !== 1'b0)
          fail($sformatf("reg_ack high in cfg cycle %0d during the register port reset", cfg_edge + 1));
        if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
          if (reg_req !== 1'b1) fail($sformatf("reg_ack rose at cfg edge %0d with no request", cfg_edge));
          acks_seen++;
          read_open = reg_req === 1'b1 && reg_we === 1'b0;
        end
        if (reg_ack === 1'b0 && ack_before === 1'b1 && reg_req === 1'b1 &&
            !(cfg_edge >= cfg_reset_first - 3 && cfg_edge <= cfg_reset_last + 1))
          fail($sformatf("reg_ack fell at cfg edge %0d while the request was still high", cfg_edge));
        if (reg_ack === 1'b1 && read_open && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata unknown at cfg edge %0d after a read", cfg_edge));
        if (reg_ack === 1'b1 && ack_before === 1'b1 && read_open && reg_rdata !== rdata_before)
          fail($sformatf("reg_rdata changed at cfg edge %0d while reg_ack was high", cfg_edge));
      end
      ack_before = reg_ack;
      rdata_before = reg_rdata;
    end
  endtask

  // one handshake, with done low when a register port reset cuts it short
  task automatic reg_handshake(input bit write, input int address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit done, input bit check = 1);
    int waited = 0;
    logic [31:0] expect_ack;
    logic [31:0] free;
    done = 0;
    rdata = '0;
    @(posedge cfg_clk);
    #(1.0);
    if (cfg_rst_n !== 1'b1) return;
    watch_address = address;
    watch_or = model.register_word(address, now_edge);
    watch_and = watch_or;
    watch_active = !write;
    if (write && address == 0) begin
      control_in_flight = 1;
      if (data[3] != model.parity_check) pcheck_uncertain = 1;
    end
    if (write && address == 3) begin
      status_write_in_flight = 1;
      status_late = 0;
    end
    if (write && address == 6) begin
      bound_write_t bound_write;
      bound_write.start = now_edge;
      bound_write.stop = NEVER;
      bound_write.old_bound = model.effective_wait_bound();
      bound_write.new_bound = effective_bound(int'(data[2:0]));
      bound_writes.push_back(bound_write);
    end
    reg_we = write;
    reg_addr = 4'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    forever begin
      @(posedge cfg_clk);
      #(1.0);
      if (cfg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        control_in_flight = 0;
        status_write_in_flight = 0;
        watch_active = 0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > 400) begin
        fail($sformatf("no reg_ack for the access to address %0d", address));
        reg_req = 1'b0;
        control_in_flight = 0;
        watch_active = 0;
        return;
      end
    end
    rdata = reg_rdata;
    watch_active = 0;
    if (write && address == 6) bound_writes[bound_writes.size() - 1].stop = now_edge;
    if (check) begin
      if (!write) begin
        expect_ack = model.register_word(address, now_edge);
        free = (watch_or ^ watch_and) | (watch_or ^ expect_ack) | (watch_and ^ expect_ack);
        if (address == 3) free |= 32'(status_uncertain);
        if (((rdata ^ expect_ack) & ~free) !== 32'h0)
          fail($sformatf("read of address %0d returned %h, expected %h (bits %h free)", address, rdata, expect_ack, free));
        if (address == 3) begin
          model.parity_status = (model.parity_status & ~status_uncertain) | (int'(rdata) & status_uncertain);
          status_uncertain = 0;
        end
      end else begin
        model.write_register(address, data);
        if (address == 3) status_uncertain |= status_late & int'(data[23:0]);
      end
    end
    control_in_flight = 0;
    pcheck_uncertain = 0;
    status_write_in_flight = 0;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #(1.0);
      if (cfg_rst_n !== 1'b1) return;
      if (reg_ack === 1'b0) break;
      if (++waited > 400) begin
        fail($sformatf("reg_ack stayed high after the request to address %0d fell", address));
        return;
      end
    end
    done = 1;
  endtask

  // writes that change what the detector decides are made with the decoders held
  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    bit hold = address == 0 || address == 1 || address == 2 || address == 4;
    bit was = fe_hold;
    if (hold) begin
      fe_hold = 1;
      step(3);
    end
    reg_handshake(1, address, data, unused, done);
    if (!done) fail($sformatf("write of address %0d was not completed", address));
    fe_hold = was;
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    bit done;
    reg_handshake(0, address, '0, data, done);
    if (!done) fail($sformatf("read of address %0d was not completed", address));
  endtask

  task automatic reg_check(input int address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // timing helpers, resuming after the engine has handled the edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(sample_delay + 0.05);
  endtask

  task automatic cfg_step(input int cycles = 1);
    repeat (cycles) @(posedge cfg_clk);
    #(1.5);
  endtask

  // stop new traffic, end replays and wait until allocation has everything
  task automatic drain(input int limit = 4000);
    int waited = 0;
    fe_enable[0] = 0;
    fe_enable[1] = 0;
    fe_auto[0] = 0;
    fe_auto[1] = 0;
    stall_rate = 0;
    stall_long_rate = 0;
    stall_force = 0;
    redirect_rate[0] = 0;
    redirect_rate[1] = 0;
    step(2);
    while (!model.empty_after(now_edge) || offer.size() != 0) begin
      for (int t = 0; t < 2; t++)
        if (model.current(t).locked && redirect_due[t] == NEVER && model.current(t).first_replay_edge != NEVER) begin
          redirect_due[t] = now_edge + 1;
          redirect_resume[t] = resume_point(t);
        end
      step();
      if (++waited > limit) begin
        fail($sformatf("queue not drained after %0d cycles (held: thread 0 %0d, thread 1 %0d)",
                       limit, model.held_after(0, now_edge), model.held_after(1, now_edge)));
        return;
      end
    end
    for (int t = 0; t < 2; t++) fe_clear(t);
    step(4);
  endtask

  task automatic wait_program(input int t, input int limit = 20000);
    int waited = 0;
    while (fe_queue[t].size() != 0 || cursor[t] < script[t].size() || offer.size() != 0) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("thread %0d script not transferred after %0d cycles", t, limit));
        return;
      end
    end
  endtask

  task automatic wait_empty(input int limit = 4000);
    int waited = 0;
    while (!model.empty_after(now_edge) || offer.size() != 0) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("queue not empty after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_locked(input int t, input int limit = 4000);
    int waited = 0;
    int start = locks_seen[t];
    while (!model.current(t).locked && locks_seen[t] == start) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("thread %0d did not lock within %0d cycles", t, limit));
        return;
      end
    end
  endtask

  task automatic wait_replay(input int t, input int limit = 4000);
    int waited = 0;
    while (!(model.current(t).locked && model.current(t).first_replay_edge != NEVER)) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("thread %0d did not start its replay within %0d cycles", t, limit));
        return;
      end
    end
  endtask

  task automatic wait_redirected(input int t, input int limit = 4000);
    int serial = model.current(t).serial;
    int waited = 0;
    while (model.current(t).serial == serial) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("thread %0d was not redirected within %0d cycles", t, limit));
        return;
      end
    end
  endtask

  task automatic redirect_now(input int t);
    redirect_due[t] = now_edge + 1;
    redirect_resume[t] = resume_point(t);
    step(2);
  endtask

  function automatic void quiet_traffic();
    for (int t = 0; t < 2; t++) begin
      fe_enable[t] = 0;
      fe_group[t] = GROUP_FULL;
      fe_size[t] = SLOTS;
      fe_bubble[t] = 0;
      fe_honour_pd[t] = 1;
      fe_auto[t] = 0;
      redirect_rate[t] = 0;
      lock_redirect_offset[t] = -1;
    end
    fe_hold = 0;
    fe_loop_rate = 400;
    fe_body_min = 1;
    fe_body_max = 40;
    fe_iter_min = 2;
    fe_iter_max = 14;
    fe_no_replay_rate = 100;
    fe_noise_rate = 20;
    stall_rate = 0;
    stall_min = 1;
    stall_max = 3;
    stall_long_rate = 0;
    stall_long_min = 20;
    stall_long_max = 200;
    stall_force = 0;
  endfunction

  task automatic set_mode(input bit smt);
    logic [31:0] control = model.register_word(0, now_edge);
    control[2] = smt;
    reg_write(0, control);
    wait_mode(smt);
  endtask

  task automatic wait_mode(input bit smt, input int limit = 4000);
    int waited = 0;
    while (model.smt != smt) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("mode change to %0d did not take effect within %0d cycles", smt, limit));
        return;
      end
    end
    step(8);
  endtask

  // random traffic for a while
  task automatic run_mixed(input int cycles, input bit both);
    fe_enable[0] = 1;
    fe_enable[1] = both;
    fe_auto[0] = 1;
    fe_auto[1] = both;
    step(cycles);
  endtask

  // thread 0 replaying and thread 1 decoded at one op a cycle
  task automatic start_mixed(input int length);
    fe_enable[0] = 1;
    fe_group[0] = GROUP_FULL;
    void'(push_loop(0, length, 100000 / length, EXIT_REDIRECT));
    wait_replay(0);
    fe_enable[1] = 1;
    fe_group[1] = GROUP_ONE;
    fe_bubble[1] = 0;
    push_straight(1, 6000);
    step(20);
  endtask

  // Thread 1 is chosen every M + 1 cycles, once it is due, so a window of
  // whole periods gives (9M + 1) / (M + 1) ops a cycle.
  task automatic measure_mixed(input int cycles, output real rate);
    int bound = model.effective_wait_bound();
    int start_ops;
    int start_edge;
    real expected = real'(9 * bound + 1) / real'(bound + 1);
    cycles -= cycles % (bound + 1);
    clear_runs();
    start_ops = ops_taken[0] + ops_taken[1];
    start_edge = now_edge;
    step(cycles);
    rate = real'(ops_taken[0] + ops_taken[1] - start_ops) / real'(now_edge - start_edge);
    if (shortest_run[1] != bound || longest_run[1] != bound)
      fail($sformatf("thread 1 waited %0d to %0d choices for its bundles in the mixed case at wait bound %0d, not %0d",
                     shortest_run[1], longest_run[1], model.wait_bound, bound));
    if (rate < expected - 0.01 || rate > expected + 0.01)
      fail($sformatf("mixed case at wait bound %0d delivered %0.3f ops a cycle, not %0.3f", model.wait_bound, rate, expected));
  endtask

  // pad a fresh epoch so that its loop locks a copy that crosses the share's wraparound
  task automatic loop_across_wrap(input int t, input int length, input bit across, output int first_entry);
    uoq_epoch epoch;
    int offset;
    int pad;
    int split;
    push_straight(t, 1);
    fe_enable[t] = 1;
    epoch = model.current(t);
    while (epoch.base < 0 || epoch.taken == 0) begin
      step();
      if (model.current(t) != epoch) begin
        fail("bench: epoch changed while probing the write position");
        return;
      end
    end
    offset = epoch.base + epoch.ops.size();
    split = length > 1 ? between(1, length - 1) : 0;
    if (across && length > 1)
      pad = epoch.share_size - split - 5 * length - offset;
    else
      pad = between(0, epoch.share_size - 1) - 5 * length - offset;
    pad = ((pad % epoch.share_size) + epoch.share_size) % epoch.share_size;
    if (pad > 0) push_straight(t, pad);
    void'(push_loop(t, length, 100, EXIT_REDIRECT));
    first_entry = epoch.share_start + (offset + pad + 5 * length) % epoch.share_size;
  endtask

  // tests
  task automatic test_workload();
    int start_ops;
    int start_edge;
    real stream_rate;
    real replay_rate;

    quiet_traffic();
    fe_enable[0] = 1;
    push_straight(0, 3);
    wait_program(0);
    wait_empty();
    if (latency_seen != 4) fail("no decode-to-allocation latency measured through an empty queue");

    push_straight(0, 2400);
    step(30);
    start_ops = ops_taken[0];
    start_edge = now_edge;
    step(200);
    stream_rate = real'(ops_taken[0] - start_ops) / real'(now_edge - start_edge);
    wait_program(0);
    wait_empty();

    void'(push_loop(0, 24, 90, EXIT_REDIRECT));
    wait_replay(0);
    step(4);
    start_ops = replays_taken[0];
    start_edge = now_edge;
    step(150);
    replay_rate = real'(replays_taken[0] - start_ops) / real'(now_edge - start_edge);
    wait_redirected(0);
    wait_empty();

    fe_group[0] = GROUP_RANDOM;
    fe_bubble[0] = 100;
    stall_rate = 30;
    stall_long_rate = 2;
    stall_long_max = 60;
    run_mixed(1200, 0);
    drain();

    set_mode(1);

    // latency into an empty queue in SMT mode, each thread with the other idle
    for (int t = 0; t < 2; t++) begin
      fe_enable[t] = 1;
      fe_enable[1 - t] = 0;
      push_straight(t, 3);
      wait_program(t);
      wait_empty();
    end
    reg_check(6);
    if (latency_smt[0] != 4 || latency_smt[1] != 4)
      fail($sformatf("decode-to-allocation latency through an empty queue in SMT mode not measured as 4 (thread 0 %0d, thread 1 %0d)",
                     latency_smt[0], latency_smt[1]));

    fe_group[0] = GROUP_FULL;
    fe_group[1] = GROUP_RANDOM;
    fe_bubble[1] = 150;
    stall_rate = 30;
    stall_long_rate = 2;
    redirect_rate[0] = 2;
    redirect_rate[1] = 2;
    run_mixed(2200, 1);
    drain();

    $display("FIGURE stream_ops_per_cycle %0.3f", stream_rate);
    $display("FIGURE replay_ops_per_cycle %0.3f", replay_rate);
    $display("FIGURE empty_latency_cycles %0d", latency_seen);
    $display("FIGURE smt_empty_latency_cycles %0d", latency_smt[0] > latency_smt[1] ? latency_smt[0] : latency_smt[1]);
    if (stream_rate < 8.0) fail($sformatf("streaming delivered %0.3f ops a cycle, not 8", stream_rate));
    if (replay_rate < 8.0) fail($sformatf("replay delivered %0.3f ops a cycle, not 8", replay_rate));
  endtask

  task automatic test_stalls();
    real rate;
    quiet_traffic();
    fe_group[0] = GROUP_RANDOM;
    stall_rate = 80;
    stall_max = 6;
    stall_long_rate = 4;
    stall_long_min = 30;
    stall_long_max = 320;
    fe_loop_rate = 350;
    run_mixed(2500, 0);

    // full share with the decoders offering throughout
    drain();
    fe_enable[0] = 1;
    fe_group[0] = GROUP_FULL;
    push_straight(0, 600);
    step(5);
    stall_force = 1;
    step(80);
    if (model.held_after(0, now_edge) + SLOTS <= model.share_size())
      fail("bench: single-thread share did not fill during the long stall");
    step(5);
    stall_force = 0;
    step(50);

    // lock while allocation is stalled
    drain();
    fe_group[0] = GROUP_RANDOM;
    fe_enable[0] = 1;
    void'(push_loop(0, 5, 30, EXIT_REDIRECT));
    stall_force = 1;
    wait_locked(0);
    step(12);
    stall_force = 0;
    wait_redirected(0);
    drain();

    set_mode(1);
    fe_group[0] = GROUP_RANDOM;
    fe_group[1] = GROUP_FULL;
    stall_rate = 80;
    stall_long_rate = 4;
    run_mixed(2500, 1);
    stall_rate = 0;
    stall_long_rate = 0;
    drain();
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    fe_group[0] = GROUP_FULL;
    fe_group[1] = GROUP_FULL;
    push_straight(0, 400);
    push_straight(1, 400);
    step(5);
    stall_force = 1;
    step(80);
    if (model.held_after(0, now_edge) + SLOTS <= 128 || model.held_after(1, now_edge) + SLOTS <= 128)
      fail("bench: SMT shares did not fill during the long stall");
    stall_force = 0;
    drain();

    // the mixed case among stalls, with bound writes in traffic and inside stalls
    start_mixed(between(2, 30));
    stall_rate = 60;
    stall_max = 8;
    stall_long_rate = 3;
    stall_long_min = 10;
    stall_long_max = 40;
    for (int round = 0; round < 16; round++) begin
      step(between(20, 120));
      stall_force = round % 4 == 3;
      reg_write(6, round % 3 == 0 ? 0 : round % 3 == 1 ? 7 : below(8));
      step(below(4));
      stall_force = 0;
    end
    stall_rate = 0;
    stall_long_rate = 0;
    // A long stall of the last rounds may still run. The backlog that it leaves must drain before
    // the measurement, which assumes that thread 1 holds no op from before the window.
    while (stall_left > 0) step(1);
    step(60);
    measure_mixed(150, rate);
    redirect_now(0);
    drain();
    reg_write(6, 2);
  endtask

  task automatic test_redirects();
    quiet_traffic();
    redirect_rate[0] = 25;
    redirect_rate[1] = 25;
    stall_rate = 40;
    fe_group[0] = GROUP_RANDOM;
    run_mixed(1500, 0);
    drain();

    // redirect of thread 1 in single-thread mode has no effect
    fe_enable[0] = 1;
    push_straight(0, 400);
    step(10);
    redirect_due[1] = now_edge + 1;
    step(3);
    redirect_due[1] = now_edge + 1;
    wait_program(0);
    drain();

    // redirect around the lock edge
    for (int offset = 0; offset <= 4; offset++) begin
      fe_enable[0] = 1;
      lock_redirect_offset[0] = offset;
      void'(push_loop(0, between(1, 20), 20, EXIT_REDIRECT));
      step(40);
      drain();
      lock_redirect_offset[0] = -1;
    end

    // redirect while allocation is stalled and the bundle holds the thread
    for (int round = 0; round < 4; round++) begin
      int waited = 0;
      fe_enable[0] = 1;
      push_straight(0, 200);
      step(between(8, 20));
      stall_force = 1;
      while (valid_count(bundle_cur) == 0 && waited < 50) begin
        step();
        waited++;
      end
      step(between(0, 3));
      redirect_now(0);
      step(between(2, 6));
      stall_force = 0;
      drain();
    end

    set_mode(1);
    redirect_rate[0] = 20;
    redirect_rate[1] = 20;
    stall_rate = 40;
    fe_group[0] = GROUP_RANDOM;
    fe_group[1] = GROUP_RANDOM;
    run_mixed(1500, 1);
    drain();

    // stalled bundle of one thread with the other thread's ops behind it
    for (int round = 0; round < 8; round++) begin
      int held_thread;
      int other;
      int waited = 0;
      fe_enable[0] = 1;
      fe_enable[1] = 1;
      push_straight(0, 160);
      push_straight(1, 160);
      step(between(10, 20));
      stall_force = 1;
      while (valid_count(bundle_cur) == 0 && waited < 50) begin
        step();
        waited++;
      end
      held_thread = int'(bundle_cur[0].thread);
      other = 1 - held_thread;
      step(between(0, 2));
      redirect_now(round < 4 ? other : held_thread);
      if (round % 2 == 1) redirect_now(round < 4 ? held_thread : other);
      step(between(2, 5));
      stall_force = 0;
      drain();
    end

    // locks of both threads with redirects near the lock edge
    for (int offset = 0; offset <= 3; offset++) begin
      fe_enable[0] = 1;
      fe_enable[1] = 1;
      lock_redirect_offset[offset % 2] = offset;
      void'(push_loop(0, between(1, 16), 16, EXIT_REDIRECT));
      void'(push_loop(1, between(1, 16), 16, EXIT_REDIRECT));
      step(60);
      drain();
    end

    // redirects of both threads in consecutive cycles
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    push_straight(0, 300);
    push_straight(1, 300);
    step(20);
    redirect_due[0] = now_edge + 1;
    redirect_due[1] = now_edge + 1;
    step(4);
    drain();

    // the mixed case at the smallest and the largest bound, with the waiting thread flushed
    for (int round = 0; round < 2; round++) begin
      real rate;
      reg_write(6, round == 0 ? 0 : 7);
      start_mixed(between(2, 30));
      for (int flush = 0; flush < 6; flush++) begin
        step(between(5, 60));
        redirect_now(1);
        push_straight(1, 6000);
      end
      step(20);
      measure_mixed(150, rate);
      redirect_now(0);
      drain();
    end
    reg_write(6, 2);
  endtask

  task automatic test_bodies();
    quiet_traffic();
    for (int length = 1; length <= 64; length++) begin
      int first_entry;
      int branches;
      uoq_epoch epoch;
      loop_across_wrap(0, length, length % 2 == 1 || length > 48, first_entry);
      wait_locked(0);
      epoch = model.current(0);
      branches = 0;
      for (int k = 0; k <= epoch.lock_pos; k++)
        if (epoch.ops[k].backward_taken && epoch.ops[k].payload[47:0] == epoch.ops[epoch.lock_pos].payload[47:0]) branches++;
      if (branches != 6 || epoch.body_length != length)
        fail($sformatf("bench: body of %0d ops predicted to lock at branch %0d with length %0d", length, branches, epoch.body_length));
      if (epoch.entry(epoch.lock_pos - length + 1) != first_entry)
        fail($sformatf("bench: locked copy of the %0d-op body starts at entry %0d, planned %0d", length,
                       epoch.entry(epoch.lock_pos - length + 1), first_entry));
      wait_replay(0);
      step(between(4, 10));
      redirect_now(0);
      drain();
    end

    // thresholds
    for (int threshold = 0; threshold <= 15; threshold += 5) begin
      reg_write(1, threshold);
      fe_enable[0] = 1;
      void'(push_loop(0, between(1, 64), 20, EXIT_REDIRECT));
      wait_locked(0, 6000);
      drain();
    end
    reg_write(1, 4);
  endtask

  // a loop continued after its candidate was emptied locks at its sixth branch again
  task automatic continued_lock(input int t);
    uoq_epoch epoch;
    int branches = 0;
    wait_locked(t);
    epoch = model.current(t);
    for (int k = 0; k <= epoch.lock_pos; k++) if (epoch.ops[k].backward_taken) branches++;
    if (branches != 6) fail($sformatf("bench: continued loop predicted to lock at branch %0d", branches));
    wait_replay(t);
    redirect_now(t);
    drain();
  endtask

  task automatic test_smt();
    int first_entry;
    longint unsigned body;
    int bounds [8] = '{7, 0, 1, 3, 4, 5, 6, 2};
    real mixed_rate;
    quiet_traffic();

    // a candidate one iteration short of locking when the mode changes
    fe_enable[0] = 1;
    body = push_loop(0, 7, 5, EXIT_HALT);
    wait_program(0);
    wait_empty();
    set_mode(1);
    fe_enable[0] = 1;
    void'(push_loop(0, 7, 40, EXIT_REDIRECT, -1, body));
    continued_lock(0);

    // the same going back to single-thread mode, with thread 1 trained too
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    void'(push_loop(1, 3, 5, EXIT_HALT));
    body = push_loop(0, 11, 5, EXIT_HALT);
    wait_program(0);
    wait_program(1);
    wait_empty();
    set_mode(0);
    fe_enable[0] = 1;
    void'(push_loop(0, 11, 40, EXIT_REDIRECT, -1, body));
    continued_lock(0);
    set_mode(1);

    // traffic across each half's wraparound, and bodies locked across it
    for (int round = 0; round < 6; round++) begin
      int t = round % 2;
      loop_across_wrap(t, between(2, 40), 1, first_entry);
      wait_locked(t);
      if (model.current(t).entry(model.current(t).lock_pos - model.current(t).body_length + 1) != first_entry)
        fail("bench: SMT body did not start where planned");
      wait_replay(t);
      step(6);
      redirect_now(t);
      drain();
    end

    // a replaying thread beside a slow one, at the reset value of the bound
    reg_check(6);
    start_mixed(13);
    measure_mixed(150, mixed_rate);
    $display("FIGURE smt_mixed_ops_per_cycle %0.3f", mixed_rate);
    if (mixed_rate < 7.9) fail($sformatf("mixed case at the reset value of the wait bound delivered %0.3f ops a cycle, under 7.9", mixed_rate));

    // the same at every bound, each written in mid-traffic
    foreach (bounds[i]) begin
      reg_write(6, bounds[i]);
      step(20);
      measure_mixed(150, mixed_rate);
      if (bounds[i] == 7) begin
        $display("FIGURE smt_mixed_bound7_ops_per_cycle %0.3f", mixed_rate);
        if (mixed_rate < 7.9) fail($sformatf("mixed case at wait bound 7 delivered %0.3f ops a cycle, under 7.9", mixed_rate));
      end else begin
        $display("mixed case at wait bound %0d: %0.3f ops a cycle", bounds[i], mixed_rate);
      end
    end
    redirect_now(0);
    drain();

    // the choice of release 1.3, written before the traffic starts
    reg_write(6, 2);
    start_mixed(13);
    measure_mixed(150, mixed_rate);
    $display("FIGURE smt_mixed_bound2_ops_per_cycle %0.3f", mixed_rate);
    if (mixed_rate < 19.0 / 3.0 - 0.01 || mixed_rate > 19.0 / 3.0 + 0.01)
      fail($sformatf("mixed case at wait bound 2 delivered %0.3f ops a cycle, not 6.333", mixed_rate));
    redirect_now(0);
    drain();
    fe_group[1] = GROUP_RANDOM;

    // mode change held off by a lock, then cancelled, then taken after the redirect
    fe_enable[0] = 1;
    void'(push_loop(0, 9, 2000, EXIT_REDIRECT));
    wait_replay(0);
    begin
      logic [31:0] control = model.register_word(0, now_edge);
      control[2] = 0;
      reg_write(0, control);
      step(20);
      reg_check(5);
      control[2] = 1;
      reg_write(0, control);
      step(20);
      reg_check(5);
      control[2] = 0;
      reg_write(0, control);
      step(10);
      reg_check(5);
      redirect_now(0);
      wait_mode(0);
      reg_check(5);
    end
    drain();

    // mode changes during traffic
    for (int round = 0; round < 4; round++) begin
      logic [31:0] control;
      fe_group[0] = GROUP_RANDOM;
      stall_rate = 60;
      run_mixed(300, model.smt);
      fe_auto[0] = 0;
      fe_auto[1] = 0;
      control = model.register_word(0, now_edge);
      control[2] = !model.smt;
      for (int t = 0; t < 2; t++)
        if (model.current(t).locked) redirect_now(t);
      reg_write(0, control);
      fe_auto[0] = 1;
      fe_auto[1] = control[2];
      fe_enable[1] = control[2];
      wait_mode(control[2]);
      step(200);
      drain();
    end
    stall_rate = 0;
  endtask

  task automatic test_long_loops();
    int lengths_smt [5] = '{129, 130, 136, 160, 192};
    int lengths_single [5] = '{257, 258, 264, 300, 320};
    quiet_traffic();
    fe_enable[0] = 1;
    foreach (lengths_single[i]) begin
      void'(push_loop(0, lengths_single[i], 7, EXIT_PREDICTED));
      push_straight(0, between(1, 9));
    end
    wait_program(0);
    if (locks_seen[0] != 0) fail("bench: a long single-thread body was predicted to lock");

    // bodies with a no_replay op
    for (int i = 0; i < 6; i++) begin
      int length = between(2, 40);
      void'(push_loop(0, length, 8, EXIT_PREDICTED, below(length - 1)));
    end
    push_straight(0, 20);
    wait_program(0);

    // bodies over the length limit
    reg_write(2, 16);
    for (int length = 17; length <= 64; length += 9) void'(push_loop(0, length, 7, EXIT_PREDICTED));
    wait_program(0);
    if (locks_seen[0] != 0) fail("bench: a body over the limit was predicted to lock");
    void'(push_loop(0, 16, 8, EXIT_REDIRECT));
    wait_locked(0);
    drain();
    reg_write(2, 0);
    fe_enable[0] = 1;
    void'(push_loop(0, 2, 9, EXIT_PREDICTED));
    void'(push_loop(0, 1, 8, EXIT_REDIRECT));
    wait_locked(0);
    drain();
    reg_write(2, 100);
    fe_enable[0] = 1;
    void'(push_loop(0, 65, 7, EXIT_PREDICTED));
    void'(push_loop(0, 64, 8, EXIT_REDIRECT));
    wait_locked(0);
    drain();
    reg_write(2, 64);

    set_mode(1);
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    fe_group[1] = GROUP_RANDOM;
    foreach (lengths_smt[i]) begin
      void'(push_loop(i % 2, lengths_smt[i], 7, EXIT_PREDICTED));
      push_straight(i % 2, between(1, 9));
    end
    void'(push_loop(1, 200, 7, EXIT_PREDICTED));
    wait_program(0);
    wait_program(1);
    if (locks_seen[0] + locks_seen[1] != 3) fail("bench: a long SMT body was predicted to lock");
    drain();
  endtask

  task automatic test_parity();
    longint unsigned quiet_body;
    quiet_traffic();

    // short bodies locked over a ring that is mostly unwritten
    for (int length = 1; length <= 6; length++) begin
      fe_enable[0] = 1;
      void'(push_loop(0, length, 200, EXIT_REDIRECT));
      wait_replay(0);
      reg_check(3);
      redirect_now(0);
      drain();
    end

    // injection into a locked copy, each macro once
    for (int index = 0; index < 24; index++) begin
      int length = between(8, 30);
      uoq_epoch epoch;
      int chosen;
      longint unsigned body;
      push_straight(0, 1);
      fe_enable[0] = 1;
      body = push_loop(0, length, 5, EXIT_HALT);
      wait_program(0);
      wait_empty();
      epoch = model.current(0);
      reg_write(4, 32'h100 | index);
      void'(push_loop(0, length, 400, EXIT_REDIRECT, -1, body));
      wait_replay(0);
      step(between(6, 20));
      chosen = -1;
      for (int k = 0; k < epoch.ops.size(); k++)
        if (epoch.bad_words[k] != 0) chosen = k;
      if (chosen < 0 || chosen <= epoch.lock_pos - epoch.body_length || chosen > epoch.lock_pos)
        fail($sformatf("bench: injection %0d did not land in the locked copy", index));
      reg_check(4);
      reg_check(3);
      if (index % 5 == 4) reg_write(3, 32'h00ff_ffff);
      else if (index % 5 == 2) reg_write(3, 32'(1) << index);
      reg_check(3);
      redirect_now(0);
      drain();
    end

    // stored mismatches stay quiet with the check disabled
    reg_write(0, 32'h3);
    push_straight(0, 1);
    fe_enable[0] = 1;
    quiet_body = push_loop(0, 16, 5, EXIT_HALT);
    wait_program(0);
    wait_empty();
    reg_write(4, 32'h100 | 13);
    void'(push_loop(0, 16, 400, EXIT_REDIRECT, -1, quiet_body));
    wait_replay(0);
    step(10);
    reg_check(3);
    reg_write(0, 32'hb);
    step(10);
    reg_check(3);
    reg_write(3, 32'h00ff_ffff);
    step(10);
    reg_check(3);
    redirect_now(0);
    drain();

    // an index above 23 never matches
    reg_write(4, 32'h100 | 27);
    fe_enable[0] = 1;
    push_straight(0, 600);
    wait_program(0);
    wait_empty();
    reg_check(4);
    reg_check(3);

    // streamed injection in SMT mode
    set_mode(1);
    for (int round = 0; round < 6; round++) begin
      int t = round % 2;
      push_straight(t, 3);
      fe_enable[t] = 1;
      wait_program(t);
      wait_empty();
      fe_enable[1 - t] = 0;
      reg_write(4, 32'h100 | between(0, 23));
      push_straight(t, 40);
      wait_program(t);
      wait_empty();
      reg_check(4);
      reg_check(3);
    end
    drain();
    reg_check(3);
  endtask

  task automatic test_registers();
    int reset_values [7] = '{32'hb, 32'h4, 32'h40, 0, 0, 0, WAIT_BOUND_RESET};
    logic [31:0] data;
    quiet_traffic();
    for (int address = 0; address < 16; address++) begin
      reg_read(address, data);
      if (data !== (address < 7 ? 32'(reset_values[address]) : 32'h0))
        fail($sformatf("address %0d reads %h after reset", address, data));
    end

    // patterns
    for (int round = 0; round < 4; round++) begin
      logic [31:0] pattern = round == 0 ? 32'hffff_fffb : round == 1 ? 32'h0 : round == 2 ? 32'ha5a5_a5a1 : 32'h5a5a_5a5a;
      for (int address = 1; address < 16; address++) begin
        if (address == 3 || address == 5) continue;
        reg_write(address, pattern);
        for (int other = 0; other < 7; other++) reg_check(other);
      end
      pattern[2] = 0;
      reg_write(0, pattern);
      reg_check(0);
      reg_write(3, pattern);
      reg_check(3);
      reg_write(5, pattern);
      reg_check(5);
    end
    reg_write(4, 32'h0);
    reg_write(0, 32'hb);
    reg_write(1, 32'h4);
    reg_write(2, 32'h40);

    // threshold and length limit take effect
    fe_enable[0] = 1;
    reg_write(1, 2);
    void'(push_loop(0, 10, 2000, EXIT_REDIRECT));
    wait_locked(0);
    reg_check(5);
    wait_replay(0);
    reg_check(5);
    redirect_now(0);
    drain();
    reg_write(1, 4);

    // LSD enable per thread
    reg_write(0, 32'ha);
    fe_enable[0] = 1;
    void'(push_loop(0, 6, 12, EXIT_PREDICTED));
    wait_program(0);
    drain();
    if (locks_seen[0] != 1) fail("bench: thread 0 locked with its detector disabled");
    redirect_now(0);
    reg_write(0, 32'hb);
    fe_enable[0] = 1;
    void'(push_loop(0, 6, 2000, EXIT_REDIRECT));
    wait_locked(0);
    reg_check(5);
    reg_write(0, 32'ha);
    step(20);
    reg_check(5);
    redirect_now(0);
    drain();
    reg_write(0, 32'hb);

    // SMT mode bit and the status word
    set_mode(1);
    reg_check(0);
    reg_check(5);
    reg_write(0, 32'hd);
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    void'(push_loop(1, 5, 12, EXIT_PREDICTED));
    void'(push_loop(0, 5, 2000, EXIT_REDIRECT));
    wait_replay(0);
    reg_check(5);
    redirect_now(0);
    wait_program(1);
    drain();
    if (locks_seen[1] != 0) fail("bench: thread 1 locked with its detector disabled");
    reg_write(0, 32'hb);
    wait_mode(0);
    for (int address = 0; address < 16; address++) reg_check(address);
  endtask

  // core reset while an access is at a chosen phase of its handshake
  task automatic reset_during_access(input int phase, input int address, input logic [31:0] value);
    logic [31:0] seen;
    logic [31:0] unused;
    bit done;
    int acks;
    acks = acks_seen;
    fork
      begin
        reg_handshake(1, address, value, unused, done, 0);
      end
      begin
        case (phase)
          0: begin
            while (reg_req !== 1'b1) #(0.5);
            #(0.2);
          end
          1: begin
            while (reg_ack !== 1'b1) #(0.5);
            #(0.4);
          end
          default: begin
            while (reg_ack !== 1'b1) #(0.5);
            while (reg_req !== 1'b0) #(0.5);
            #(0.7);
          end
        endcase
        core_reset(between(2, 12));
      end
    join
    if (!done) fail($sformatf("write at handshake phase %0d across a core reset did not complete", phase));
    if (acks_seen != acks + 1) fail($sformatf("write at handshake phase %0d gave %0d acknowledges", phase, acks_seen - acks));
    step(4);
    reg_handshake(0, address, '0, seen, done, 0);
    if (phase == 0) begin
      if (seen !== value && seen !== model.register_word(address, now_edge))
        fail($sformatf("address %0d reads %h after a core reset during its write of %h", address, seen, value));
    end else if (seen !== model.register_word(address, now_edge)) begin
      fail($sformatf("address %0d reads %h after a core reset at handshake phase %0d, expected the reset value %h",
                     address, seen, phase, model.register_word(address, now_edge)));
    end
    if (seen === value && address == 1) model.threshold = int'(value);
    if (seen === value && address == 2) model.length_limit = int'(value);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(sample_delay + 0.2);
    core_rst_n = 1'b0;
    reset_first = now_edge + 4;
    reset_last = NEVER;
    repeat (cycles) @(posedge core_clk);
    #(sample_delay + 0.2);
    core_rst_n = 1'b1;
    reset_last = now_edge + 3;
    if (verbose) $display("core reset edges %0d to %0d", reset_first, reset_last);
  endtask

  task automatic cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b0;
    cfg_reset_first = cfg_edge + 4;
    cfg_reset_last = NEVER;
    repeat (cycles) @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b1;
    cfg_reset_last = cfg_edge + 3;
  endtask

  task automatic test_core_reset();
    logic [31:0] seen;
    logic [31:0] unused;
    bit done;
    real rate;
    quiet_traffic();
    garbage_slots = 1;

    // mid-traffic with a group offered every cycle
    for (int round = 0; round < 10; round++) begin
      fe_enable[0] = 1;
      fe_auto[0] = 1;
      fe_group[0] = round % 2 == 0 ? GROUP_FULL : GROUP_RANDOM;
      stall_rate = round % 3 == 0 ? 100 : 0;
      redirect_rate[0] = round % 4 == 1 ? 30 : 0;
      step(between(20, 200));
      core_reset(round < 3 ? round + 1 : between(1, 20));
      step(between(2, 30));
    end
    fe_auto[0] = 0;
    drain();

    // one-edge and two-edge resets while the thread replays
    for (int round = 0; round < 2; round++) begin
      fe_enable[0] = 1;
      void'(push_loop(0, between(3, 20), 2000, EXIT_REDIRECT));
      wait_replay(0);
      step(between(2, 9));
      core_reset(round + 1);
      step(30);
      fe_clear(0);
      drain();
    end

    // reset while allocation is stalled and the bundle is held
    for (int round = 0; round < 3; round++) begin
      int waited = 0;
      fe_enable[0] = 1;
      push_straight(0, 300);
      step(between(6, 20));
      stall_force = 1;
      while (valid_count(bundle_cur) == 0 && waited < 50) begin
        step();
        waited++;
      end
      step(between(0, 4));
      core_reset(between(1, 8));
      step(between(1, 6));
      stall_force = 0;
      step(20);
      fe_clear(0);
      drain();
    end

    // reset with single-thread traffic in SMT mode and a lock
    set_mode(1);
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    void'(push_loop(0, 7, 50, EXIT_REDIRECT));
    push_straight(1, 500);
    wait_replay(0);
    step(5);
    core_reset(5);
    fe_enable[1] = 0;
    step(20);
    reg_check(0);
    reg_check(5);
    fe_clear(0);
    fe_clear(1);
    drain();

    // register access at each handshake phase
    for (int round = 0; round < 6; round++) begin
      reg_write(1, 9);
      reset_during_access(round % 3, 1, 32'(between(5, 15)));
      reg_write(1, 4);
    end

    // access raised while the core logic is in reset
    for (int round = 0; round < 4; round++) begin
      int acks = acks_seen;
      logic [31:0] value = 32'(between(17, 60));
      fork
        core_reset(between(10, 30));
        begin
          step(6);
          reg_handshake(1, 2, value, unused, done, 0);
        end
      join
      if (!done || acks_seen != acks + 1) fail("write raised during a core reset was not acknowledged once");
      reg_handshake(0, 2, '0, seen, done, 0);
      if (seen !== value) fail($sformatf("write of %h raised during a core reset reads back %h", value, seen));
      model.length_limit = int'(value);
      reg_write(2, 64);
    end

    // access in the first cycles after the core reset ends
    for (int delay = 0; delay < 8; delay++) begin
      int acks = acks_seen;
      core_reset(between(3, 6));
      #(real'(delay) * 1.25 + 0.1);
      reg_handshake(1, 1, 32'(delay + 2), unused, done, 0);
      if (!done || acks_seen != acks + 1) fail("write raised just after a core reset was not acknowledged once");
      reg_handshake(0, 1, '0, seen, done, 0);
      if (seen !== 32'(delay + 2)) fail($sformatf("write raised %0d ns after a core reset reads back %h", delay, seen));
      model.threshold = delay + 2;
    end
    reg_write(1, 4);

    // a transfer in the first cycle out of reset
    fe_enable[0] = 1;
    push_straight(0, 200);
    core_reset(4);
    wait_program(0);
    drain();

    // the bound in mid-traffic, returned to its reset value by a core reset
    set_mode(1);
    start_mixed(between(2, 30));
    reg_write(6, 2);
    step(20);
    measure_mixed(150, rate);
    core_reset(between(1, 12));
    fe_enable[1] = 0;
    step(20);
    reg_check(6);
    fe_clear(0);
    fe_clear(1);
    drain();

    // The thread not chosen last goes first when both can fill and neither
    // is due. A core reset records thread 0, and a flush or a mode change
    // leaves the record.
    set_mode(1);
    first_choice_tie(1);
    redirect_now(0);
    first_choice_tie(0);
    set_mode(0);
    set_mode(1);
    first_choice_tie(1);

    // bound written while the core logic is in reset and in its first cycles after it
    for (int round = 0; round < 8; round++) begin
      int value = round % 4 == 0 ? 2 : round % 4 == 1 ? 0 : between(1, 6);
      int acks = acks_seen;
      if (round < 3) begin
        fork
          core_reset(between(10, 30));
          begin
            step(6);
            reg_handshake(1, 6, value, unused, done);
          end
        join
      end else begin
        core_reset(between(3, 6));
        #(real'(round - 3) * 1.25 + 0.1);
        reg_handshake(1, 6, value, unused, done);
      end
      if (!done || acks_seen != acks + 1) fail("write of SMT_WAIT_BOUND at a core reset was not acknowledged once");
      reg_check(6);
      set_mode(1);
      first_choice_tie(1);
      start_mixed(between(2, 30));
      measure_mixed(150, rate);
      redirect_now(0);
      drain();
    end

    // out of a core reset the waits follow the reset value until the field is written
    reg_write(6, 2);
    core_reset(between(1, 12));
    step(8);
    reg_check(6);
    set_mode(1);
    start_mixed(between(2, 30));
    measure_mixed(150, rate);
    redirect_now(0);
    drain();
    reg_write(6, 2);
  endtask

  // Both threads can fill at the first choice after a stall and neither is
  // due. The thread not chosen last goes first, and it gets one bundle more,
  // so that it is the one chosen last afterwards.
  task automatic first_choice_tie(input int first);
    int threads [$];
    int waited = 0;
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    fe_group[0] = GROUP_FULL;
    fe_group[1] = GROUP_FULL;
    stall_force = 1;
    step(2);
    push_straight(first, 3 * SLOTS);
    push_straight(1 - first, 2 * SLOTS);
    wait_program(0);
    wait_program(1);
    step(4);
    stall_force = 0;
    while (threads.size() < 2 && waited < 40) begin
      step();
      waited++;
      if (valid_count(bundle_cur) > 0) threads.push_back(int'(bundle_cur[0].thread));
    end
    if (threads.size() < 2)
      fail("no two bundles after a stall with both threads able to fill");
    else if (threads[0] != first || threads[1] != 1 - first)
      fail($sformatf("first two bundles after a stall with both threads able to fill are of threads %0d then %0d, expected %0d then %0d",
                     threads[0], threads[1], first, 1 - first));
    drain();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] seen;
    logic [31:0] unused;
    bit done;
    quiet_traffic();
    fe_group[0] = GROUP_RANDOM;
    stall_rate = 40;
    redirect_rate[0] = 8;
    fe_enable[0] = 1;
    fe_auto[0] = 1;
    step(50);

    // mid-traffic, at each handshake phase of a write
    for (int round = 0; round < 8; round++) begin
      int phase = round % 4;
      int address = 4;
      logic [31:0] value = {23'h0, 1'(below(2)), 3'b0, 5'(between(24, 31))};
      logic [31:0] previous = model.register_word(address, now_edge);
      int acks = acks_seen;
      fork
        reg_handshake(1, address, value, unused, done, 0);
        begin
          case (phase)
            0: while (reg_req !== 1'b1) #(0.5);
            1: begin
              while (reg_req !== 1'b1) #(0.5);
              cfg_step(1);
            end
            2: while (reg_ack !== 1'b1) #(0.5);
            default: begin
              while (reg_ack !== 1'b1) #(0.5);
              while (reg_req !== 1'b0) #(0.5);
            end
          endcase
          #(0.3);
          cfg_reset(between(1, 6));
        end
      join
      if (acks_seen > acks + 1) fail("a write across a register port reset was acknowledged twice");
      // the first access after the reset, raised in its first cycle
      reg_handshake(0, address, '0, seen, done, 0);
      if (!done) fail("read after a register port reset did not complete");
      if (phase >= 2 && seen !== value)
        fail($sformatf("acknowledged write of %h lost by a register port reset, reads %h", value, seen));
      if (phase < 2 && seen !== value && seen !== previous)
        fail($sformatf("write of %h cut by a register port reset reads %h, neither old nor new", value, seen));
      model.inject_armed = seen[8];
      model.inject_index = int'(seen[4:0]);
      for (int other = 0; other < 6; other++) if (other != 5) reg_check(other);
      step(between(10, 40));
    end

    // reset while idle, then a write in the first cfg cycle after it
    for (int round = 0; round < 4; round++) begin
      int acks = acks_seen;
      cfg_reset(between(1, 5));
      reg_write(4, 32'(round + 24));
      if (acks_seen != acks + 1) fail("write in the first cycle after a register port reset not acknowledged once");
      reg_check(4);
      step(between(5, 30));
    end
    reg_write(4, 0);
    for (int address = 0; address < 16; address++) reg_check(address);
    fe_auto[0] = 0;
    drain();

    // bound written in the first cfg cycle after a port reset, in the mixed case
    quiet_traffic();
    set_mode(1);
    start_mixed(between(2, 30));
    for (int round = 0; round < 6; round++) begin
      int value = round % 3 == 0 ? 7 : round % 3 == 1 ? 0 : between(1, 6);
      int acks = acks_seen;
      real rate;
      cfg_reset(between(1, 5));
      reg_write(6, value);
      if (acks_seen != acks + 1) fail("write of SMT_WAIT_BOUND in the first cycle after a register port reset not acknowledged once");
      reg_check(6);
      step(20);
      measure_mixed(150, rate);
    end

    // a port reset alone leaves the bound and the waits
    for (int round = 0; round < 2; round++) begin
      real rate;
      reg_write(6, round == 0 ? 7 : 0);
      step(20);
      fork
        begin
          step(between(10, 100));
          cfg_reset(between(1, 6));
        end
        measure_mixed(150, rate);
      join
      reg_check(6);
    end
    redirect_now(0);
    drain();
    reg_write(6, 2);

    // a write raised as a port reset that one edge samples ends
    test_cfg_pulse();
  endtask

  // A port reset that only edge E0 samples, with cfg_rst_n falling just
  // after the edge before it, and a write raised in the same instant as the
  // release. The requester keeps reg_req high for hold edges after the one
  // at which it sees reg_ack. With release_stall set, allocation is
  // released as soon as reg_ack is seen.
  task automatic pulse_write(input int address, input logic [31:0] data, input real release_ns, input int hold,
                             input bit release_stall = 0);
    int acks = acks_seen;
    int waited = 0;
    int first_edge;
    real after_first;
    string label;

    @(posedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b0;
    cfg_reset_first = cfg_edge + 4;
    cfg_reset_last = NEVER;
    @(posedge cfg_clk);
    #(release_ns);
    first_edge = cfg_edge;
    reg_we = 1'b1;
    reg_addr = 4'(address);
    reg_wdata = data;
    cfg_rst_n = 1'b1;
    reg_req = 1'b1;
    cfg_reset_last = cfg_edge + 3;

    // Late means that the core side would still be in reset when a request
    // taken at E1 arrived, at the second core edge after E1.
    after_first = period_ns / 2.0 + period_ns * real'($floor(($realtime - release_ns + 10.0 - period_ns / 2.0) / period_ns) + 1.0);
    if ($realtime > after_first - 2.0 * period_ns) pulses_late++;
    else pulses_early++;
    label = $sformatf("write of %h to address %0d raised as a one-edge port reset ends %0.1f ns after E0",
                      data, address, release_ns);
    if (address == 4) inject_from = now_edge;
    if (address == 6) begin
      bound_write_t bound_write;
      bound_write.start = now_edge;
      bound_write.stop = NEVER;
      bound_write.old_bound = model.effective_wait_bound();
      bound_write.new_bound = effective_bound(int'(data[2:0]));
      bound_writes.push_back(bound_write);
    end

    forever begin
      @(posedge cfg_clk);
      #(1.0);
      if (reg_ack === 1'b1) break;
      if (++waited > 40) begin
        fail($sformatf("no reg_ack for the %s", label));
        reg_req = 1'b0;
        return;
      end
    end
    if (address == 4) inject_ack = now_edge;
    if (address == 6) bound_writes[bound_writes.size() - 1].stop = now_edge;
    if (address == 3 || address == 6) model.write_register(address, data);
    if (release_stall) stall_force = 0;
    if (verbose) $display("reg_ack at E%0d for the %s", cfg_edge - first_edge, label);

    // the requester is slow to drop reg_req
    for (int h = 1; h <= hold; h++) begin
      @(posedge cfg_clk);
      #(1.0);
      if (reg_ack !== 1'b1)
        fail($sformatf("reg_ack fell at E%0d while reg_req was still high for the %s", cfg_edge - first_edge, label));
    end
    reg_req = 1'b0;
    @(posedge cfg_clk);
    #(1.0);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack did not fall at E%0d where reg_req is first sampled low for the %s",
                     cfg_edge - first_edge, label));
    if (acks_seen != acks + 1)
      fail($sformatf("%0d acknowledges for the %s", acks_seen - acks, label));
  endtask

  // the bound must read back as written
  task automatic pulse_bound(input real release_ns, input int hold, input int old_bound, input int new_bound);
    logic [31:0] seen;
    bit done;
    reg_write(6, old_bound);
    pulse_write(6, new_bound, release_ns, hold);
    reg_handshake(0, 6, '0, seen, done, 0);
    if (!done || seen !== 32'(new_bound))
      fail($sformatf("SMT_WAIT_BOUND reads %0d after its write of %0d was acknowledged across a one-edge port reset released %0.1f ns after E0",
                     seen, new_bound, release_ns));
    model.wait_bound = int'(seen[2:0]);
  endtask

  // exactly one op into the macro must show the inverted bit
  task automatic pulse_inject(input real release_ns, input int hold, input int index);
    inject_bank = index / 3;
    inject_word = index % 3;
    inject_from = NEVER;
    inject_ack = NEVER;
    inject_hits = 0;
    inject_first = NEVER;
    inject_late = 0;
    inject_watch = 1;
    pulse_write(4, 32'h100 | index, release_ns, hold);
    model.inject_index = index;
    model.inject_armed = 0;
    reg_check(4);
    step(12);
    inject_watch = 0;
    if (inject_hits == 0)
      fail($sformatf("PARITY_INJECT write to macro %0d, acknowledged across a one-edge port reset released %0.1f ns after E0, inverted no op",
                     index, release_ns));
  endtask

  // A mismatch on the bit is stored first, and a second inverted op waits
  // in the queue behind a stall. With release_stall, that op is delivered
  // once reg_ack is seen, and its mismatch must survive the write. Without
  // it, the bit must read 0 after the write.
  task automatic pulse_status_clear(input real release_ns, input int hold, input int index, input bit release_stall);
    logic [31:0] seen;
    bit done;
    int transferred;

    reg_write(4, 32'h100 | index);
    step(12);
    if (!model.parity_status[index]) fail($sformatf("bench: no stored mismatch on PARITY_STATUS bit %0d", index));

    fe_enable[0] = 0;
    wait_empty();
    stall_force = 1;
    step(2);
    reg_write(4, 32'h100 | index);
    transferred = ops_transferred[0];

    // one group, offered at the edge after the engine has run
    step();
    fe_enable[0] = 1;
    step();
    fe_enable[0] = 0;
    step(2);
    if (ops_transferred[0] != transferred + SLOTS || model.inject_armed)
      fail($sformatf("bench: no inverted op for macro %0d held behind the stall", index));

    pulse_write(3, 32'(1) << index, release_ns, hold, release_stall);
    if (release_stall) step(12);
    reg_handshake(0, 3, '0, seen, done, 0);
    if (release_stall && seen[index] !== 1'b1)
      fail($sformatf("PARITY_STATUS bit %0d reads 0 although its mismatch was delivered after reg_ack of the write-1-to-clear, released %0.1f ns after E0",
                     index, release_ns));
    if (!release_stall && seen[index] !== 1'b0)
      fail($sformatf("PARITY_STATUS bit %0d reads 1 after its write-1-to-clear was acknowledged across a one-edge port reset released %0.1f ns after E0",
                     index, release_ns));
    if (seen !== model.register_word(3, now_edge))
      fail($sformatf("PARITY_STATUS reads %h after the write-1-to-clear across a one-edge port reset, expected %h",
                     seen, model.register_word(3, now_edge)));
    model.parity_status = int'(seen[23:0]);
    stall_force = 0;
    step(12);
    fe_enable[0] = 1;
  endtask

  // Thread 0 streams full groups of straight ops through every bank while
  // each write crosses the port reset. The release sweeps the cycle after
  // E0 up to 2.2 ns before E1, early and late against core_clk.
  task automatic test_cfg_pulse();
    real releases [8] = '{0.4, 1.9, 3.3, 4.0, 5.1, 6.2, 7.7, 7.8};
    quiet_traffic();
    fe_loop_rate = 0;
    fe_noise_rate = 0;
    fe_group[0] = GROUP_FULL;
    fe_enable[0] = 1;
    fe_auto[0] = 1;
    step(20);

    pulses_late = 0;
    pulses_early = 0;
    foreach (releases[j]) begin
      int old_bound = j % 3 == 0 ? 5 : between(0, 7);
      int new_bound = j % 3 == 0 ? 7 : (old_bound + between(1, 7)) % 8;
      pulse_bound(releases[j], 2 + j % 2, old_bound, new_bound);
      pulse_inject(releases[j], 3 - j % 2, between(0, 23));
      pulse_status_clear(releases[j], 3 - j % 2, between(0, 23), j % 2 == 0);
    end
    fe_auto[0] = 0;
    reg_write(6, WAIT_BOUND_RESET);
    $display("%0d writes raised at a release late against core_clk, %0d early", pulses_late, pulses_early);
    if (pulses_late == 0 || pulses_early == 0) fail("bench: the port reset releases are not both early and late against core_clk");
  endtask

  // Random SMT traffic at the bound's reset value, with thread 0 offering
  // full groups and loops and thread 1 short groups now and then, so that
  // thread 1 is often chosen only once it is due. The run that calls it
  // must never write the bound. The phase draws from a stream of its own
  // and gives the run's stream back at its end, so that the phases after
  // it draw as they did without it.
  task automatic random_bound_waits(input int rounds);
    longint unsigned outer = rng_state;
    int start = bound_waits;
    int seen;
    rng_state = mix(outer ^ 64'h7f4a_7c15_9e37_79b9) | 64'h1;
    quiet_traffic();
    set_mode(1);
    fe_group[0] = GROUP_FULL;
    fe_group[1] = GROUP_FIXED;
    fe_loop_rate = 500;
    fe_body_max = 48;
    stall_max = 6;
    stall_long_min = 8;
    stall_long_max = 40;
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    fe_auto[0] = 1;
    fe_auto[1] = 1;
    for (int round = 0; round < rounds; round++) begin
      fe_size[1] = between(1, 3);
      fe_bubble[1] = between(700, 950);
      fe_bubble[0] = chance(300) ? between(0, 100) : 0;
      stall_rate = between(0, 60);
      stall_long_rate = below(4);
      redirect_rate[1] = below(3);
      step(between(150, 400));
    end
    drain();
    set_mode(0);
    quiet_traffic();
    rng_state = outer;
    seen = bound_waits - start;
    $display("FIGURE smt_random_bound_waits %0d", seen);
    if (seen == 0) fail("no thread waited up to the wait bound's reset value in the random SMT phase");
  endtask

  task automatic test_bubbles();
    random_bound_waits(12);
    quiet_traffic();
    garbage_slots = 1;
    fe_group[0] = GROUP_RANDOM;
    fe_bubble[0] = 350;
    fe_loop_rate = 600;
    fe_body_max = 24;
    fe_iter_min = 4;
    fe_iter_max = 16;
    run_mixed(2500, 0);
    drain();

    // locks with the decoders streaming regardless of power-down
    fe_honour_pd[0] = 0;
    fe_bubble[0] = 200;
    for (int round = 0; round < 8; round++) begin
      fe_enable[0] = 1;
      void'(push_loop(0, between(1, 30), 20, EXIT_REDIRECT));
      push_straight(0, 40);
      wait_replay(0);
      step(between(5, 20));
      redirect_now(0);
      drain();
    end

    set_mode(1);
    fe_honour_pd[0] = 1;
    fe_group[1] = GROUP_RANDOM;
    fe_bubble[1] = 350;
    stall_rate = 20;
    run_mixed(2500, 1);
    drain();
  endtask

  // A reset empties the candidates and orders them by index, so that they
  // are allocated in index order.
  task automatic fresh_thread(input int t);
    drain();
    core_reset(3);
    step(8);
    if (t == 1) set_mode(1);
    fe_enable[t] = 1;
  endtask

  // the next loop target of the thread takes candidate c
  task automatic place_candidate(input int t, input int c);
    fresh_thread(t);
    fe_group[t] = GROUP_ONE;
    for (int i = 0; i < c; i++) push_branch(t);
    wait_program(t);
  endtask

  // Candidate c holds a loop one branch short of locking when a group hits
  // it and all others but one, and then misses in slot k. Only the candidate
  // left unused may be replaced, or the loop does not lock in the next group.
  task automatic replace_beside_loop(input int t, input int c, input int k);
    int spare = c == 0 ? 1 : 0;
    longint unsigned key [CANDIDATES];
    fresh_thread(t);
    fe_group[t] = GROUP_FULL;
    for (int i = 0; i < CANDIDATES; i++) key[i] = rand64() | 64'h1;
    for (int group = 0; group <= c + 5; group++) begin
      int used = 0;
      if (group >= c) begin
        push_branch(t, key[c]);
        used++;
      end
      if (group < CANDIDATES && group != c) begin
        push_branch(t, key[group]);
        used++;
      end
      if (group == c + 4) begin
        for (int i = 0; i < CANDIDATES; i++)
          if (i != c && i != spare) begin
            push_branch(t, key[i]);
            used++;
          end
        push_filler(t, k - used);
        push_branch(t);
        used = k + 1;
      end
      push_filler(t, SLOTS - used);
    end
    wait_locked(t);
    if (model.current(t).lock_pos != SLOTS * (c + 5))
      fail($sformatf("bench: loop of candidate %0d predicted to lock at op %0d", c, model.current(t).lock_pos));
    wait_replay(t);
    step(4);
    redirect_now(t);
  endtask

  // loops whose bodies also branch to targets of their own, some new in every iteration
  task automatic crowded_loops(input int t, input int count, input int longest);
    for (int i = 0; i < count; i++) begin
      int length = between(3, longest);
      bit [63:0] inner = '0;
      bit [63:0] fresh = '0;
      repeat (below(3)) inner[below(length - 1)] = 1'b1;
      repeat (between(1, 4)) fresh[below(length - 1)] = 1'b1;
      fresh &= ~inner;
      void'(push_loop(t, length, between(7, 14), chance(500) ? EXIT_PREDICTED : EXIT_REDIRECT, -1, 0, inner, fresh));
    end
  endtask

  task automatic test_detector();
    quiet_traffic();

    // per candidate and thread
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        int locks;

        // a body one op over the limit, its branch in every slot in turn
        place_candidate(t, c);
        reg_write(2, 8);
        locks = locks_seen[t];
        fe_group[t] = GROUP_FULL;
        void'(push_loop(t, 9, 16, EXIT_PREDICTED));
        push_filler(t, SLOTS);
        wait_program(t);
        if (locks_seen[t] != locks) fail("bench: a body over the length limit was predicted to lock");

        // counts carried through seven branches of a group
        place_candidate(t, c);
        reg_write(1, 15);
        fe_group[t] = GROUP_FIXED;
        fe_size[t] = 7;
        void'(push_loop(t, 1, 40, EXIT_REDIRECT));
        wait_locked(t);
        if (model.current(t).lock_pos != c + 16)
          fail($sformatf("bench: one-op body predicted to lock at op %0d, not %0d", model.current(t).lock_pos, c + 16));
        wait_replay(t);
        step(4);
        redirect_now(t);
      end
    end
    drain();
    core_reset(3);
    step(8);

    // the first branch of a group in each slot, at every step of its candidate
    for (int length = 8; length <= 16; length += 8) begin
      int locks = locks_seen[0];
      fe_enable[0] = 1;
      fe_group[0] = GROUP_FULL;
      for (int s = 0; s < SLOTS; s++) begin
        push_filler(0, SLOTS + (s + 1) % SLOTS);
        void'(push_loop(0, length, 8, EXIT_PREDICTED));
      end
      wait_program(0);
      if (locks_seen[0] != locks + SLOTS) fail($sformatf("bench: %0d of 8 loops predicted to lock", locks_seen[0] - locks));
    end
    drain();

    // runs of branches to one target, some of them broken by no_replay ops
    for (int round = 0; round < 8; round++) begin
      reg_write(1, between(2, 9));
      fe_enable[0] = 1;
      fe_group[0] = round % 2 == 0 ? GROUP_RANDOM : GROUP_FULL;
      repeat (20) push_dense(0, between(20, 60), between(400, 950), between(1, 3), between(0, 150));
      wait_program(0);
      drain();
    end

    // A one-op loop with a run of its branches in a group, broken by a
    // no_replay branch at each position, and none, one or two branches at the
    // end of the group before. The count after the run decides where the loop
    // locks.
    reg_write(1, 15);
    fe_group[0] = GROUP_FIXED;
    for (int size = 2; size <= SLOTS; size++)
      for (int lead = 0; lead < size - 1; lead++)
        for (int ahead = 0; ahead <= (lead == 0 ? 2 : 0); ahead++)
          for (int broken = lead; broken <= size; broken++) begin
            longint unsigned key = rand64() | 64'h1;
            fe_enable[0] = 1;
            fe_size[0] = size;
            if (ahead > 0) begin
              push_filler(0, size - ahead);
              push_branches(0, ahead, key);
            end
            push_filler(0, lead);
            for (int s = lead; s < size; s++) push_branches(0, 1, key, s == broken);
            push_branches(0, 16 * size, key);
            wait_locked(0);
            wait_replay(0);
            redirect_now(0);
            drain();
          end
    reg_write(1, 4);

    // the choice of the candidate to replace
    for (int t = 0; t < 2; t++)
      for (int c = 0; c < CANDIDATES; c++)
        for (int k = CANDIDATES - 1; k < SLOTS; k++) replace_beside_loop(t, c, k);
    drain();
    core_reset(3);
    step(8);

    // more targets than candidates, so that the replaced candidate decides the locks
    fe_enable[0] = 1;
    fe_group[0] = GROUP_RANDOM;
    crowded_loops(0, 40, 24);
    wait_program(0);
    fe_group[0] = GROUP_FULL;
    crowded_loops(0, 60, 12);
    crowded_loops(0, 60, 8);
    wait_program(0);
    drain();

    set_mode(1);
    fe_enable[0] = 1;
    fe_enable[1] = 1;
    fe_group[0] = GROUP_RANDOM;
    fe_group[1] = GROUP_RANDOM;
    crowded_loops(0, 40, 16);
    crowded_loops(1, 40, 16);
    wait_program(0);
    wait_program(1);
    drain();

    // both threads replaying take turns
    for (int round = 0; round < 4; round++) begin
      fe_enable[0] = 1;
      fe_enable[1] = 1;
      void'(push_loop(0, between(1, 64), 2000, EXIT_REDIRECT));
      void'(push_loop(1, between(1, 64), 2000, EXIT_REDIRECT));
      wait_replay(0);
      wait_replay(1);
      step(between(40, 80));
      redirect_now(round % 2);
      redirect_now(1 - round % 2);
      drain();
    end

    // A one-op loop on candidate 0 after a reset, threshold 10. It is
    // captured at the end of a full group, counts 1 to 7 in a group of seven
    // and locks at the third branch of the full group after it (op 17).
    core_reset(3);
    step(8);
    reg_write(1, 10);
    begin
      longint unsigned key = rand64() | 64'h1;
      int sizes [3] = '{8, 7, 8};
      uoq_epoch epoch;
      push_filler(0, 6);
      push_branches(0, 2 + 7 + 8, key);

      // Resume just after the engine has chosen this cycle's offer, so that
      // each size below is offered at the next edge whatever the phase of
      // cfg_clk at which the register write returned.
      step();
      fe_enable[0] = 1;
      fe_group[0] = GROUP_FIXED;
      foreach (sizes[i]) begin
        fe_size[0] = sizes[i];
        step();
      end
      wait_locked(0);
      epoch = model.current(0);
      if (epoch.ops.size() < 16 || epoch.edge_of[7] != epoch.edge_of[0] || epoch.edge_of[8] == epoch.edge_of[7] ||
          epoch.edge_of[14] != epoch.edge_of[8] || epoch.edge_of[15] == epoch.edge_of[14])
        fail("bench: the loop's ops did not transfer in groups of 8, 7 and 8");
      else if (epoch.lock_pos != 17)
        fail($sformatf("bench: one-op body predicted to lock at op %0d, not 17", epoch.lock_pos));
      wait_replay(0);
      step(4);
      redirect_now(0);
    end
    drain();
  endtask

  // setup
  initial begin
    int watchdog_us;
    errors = 0;
    first_error = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    rng_state = mix(64'h243f_6a88_85a3_08d3 ^ longint'(seed)) | 64'h1;
    for (int i = 0; i < 4; i++) void'(rand64());
    sample_delay = 0.3;
    cfg_phase_ns = 0.1 + 0.2 * real'(seed % 3) + (seed % 2 == 1 ? 0.7 : 0.0);

    // cfg_clk edges lead core_clk edges by 0.125 ns, so that a port reset
    // released from 2.375 ns before E1 on still holds the core side in
    // reset when a request taken at E1 reaches it
    if (test_name == "cfg_pulse" || test_name == "cfg_reset") cfg_phase_ns = period_ns / 2.0 - 0.125;

    model = new();
    now_edge = 0;
    cfg_edge = 0;
    judge_from = 5;
    reset_first = 4;
    reset_last = NEVER;
    cfg_judge_from = 5;
    cfg_reset_first = 4;
    cfg_reset_last = NEVER;
    last_stall_edge = -100;
    last_redirect_any = -100;
    last_lock_any = -100;
    last_mode_change = -100;
    empty_run = 0;
    full_pair_edge = -100;
    full_pair_thread = 0;
    choices_judged = 0;
    for (int m = 0; m < 8; m++) runs_at_bound[m] = 0;
    bound_waits = 0;
    held_thread = -1;
    held_serial = -1;
    held_next = -1;
    held_replays = 0;
    body_replays = 0;
    clear_runs();
    lost_active = 0;
    lost_count = 0;
    lost_lock_edge = 0;
    probe_active = 0;
    latency_seen = -1;
    latency_smt[0] = -1;
    latency_smt[1] = -1;
    control_in_flight = 0;
    pcheck_uncertain = 0;
    status_write_in_flight = 0;
    status_late = 0;
    status_uncertain = 0;
    acks_seen = 0;
    watch_active = 0;
    watch_address = 0;
    watch_or = '0;
    watch_and = '0;
    inject_watch = 0;
    inject_bank = 0;
    inject_word = 0;
    inject_from = NEVER;
    inject_ack = NEVER;
    inject_hits = 0;
    inject_first = NEVER;
    inject_late = 0;
    ack_before = 1'b0;
    read_open = 1'b0;
    rdata_before = '0;
    stall_left = 0;
    stall_cur = 1'b0;
    redirect_cur = 1'b0;
    redirect_thread_cur = 1'b0;
    redirect_resume_cur = 0;
    redirect_applied = 0;
    offer_thread = 1'b0;
    garbage_slots = 0;
    for (int t = 0; t < 2; t++) begin
      last_redirect[t] = -100;
      redirect_history[t][0] = -10;
      redirect_history[t][1] = -10;
      starve[t] = 0;
      starve_limit[t] = 0;
      restart_edge[t] = -100;
      waits[t] = 0;
      wait_cap[t] = 0;
      waits_exact[t] = 0;
      replay_serial[t] = -1;
      replay_choice[t] = NEVER;
      body_serial[t] = -1;
      body_next[t] = -1;
      ops_taken[t] = 0;
      replays_taken[t] = 0;
      ops_transferred[t] = 0;
      locks_seen[t] = 0;
      redirect_due[t] = NEVER;
      redirect_resume[t] = 0;
      cursor[t] = 0;
      position[t] = 0;
      emitted[t] = 0;
      for (int i = 0; i < 4; i++) taken_history[t][i] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      bundle_cur[s] = '0;
      bundle_new[s] = '0;
    end
    ready_cur = '0;
    power_down_cur = '0;
    quiet_traffic();

    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    dec_slot = '0;
    dec_thread = 1'b0;
    alloc_stall = 1'b0;
    redirect_valid = 1'b0;
    redirect_thread = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload", "stalls", "redirects", "smt", "bubbles", "detector": watchdog_us = 60;
      default: watchdog_us = 40;
    endcase

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase_ns);
        forever #(5.0) cfg_clk = ~cfg_clk;
      end
      core_engine();
      cfg_monitor();
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    join_none

    // both resets from time zero
    repeat (12) @(posedge core_clk);
    #(sample_delay + 0.2);
    core_rst_n = 1'b1;
    reset_last = now_edge + 3;
    @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b1;
    cfg_reset_last = cfg_edge + 3;
    cfg_step(4);
    step(4);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "redirects": test_redirects();
      "bodies": test_bodies();
      "smt": test_smt();
      "long_loops": test_long_loops();
      "parity": test_parity();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "cfg_pulse": test_cfg_pulse();
      "bubbles": test_bubbles();
      "detector": test_detector();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    reg_check(3);
    reg_check(5);
    $display("transferred %0d/%0d ops, taken %0d/%0d (replayed %0d/%0d), locks %0d/%0d, %0d core cycles",
             ops_transferred[0], ops_transferred[1], ops_taken[0], ops_taken[1], replays_taken[0],
             replays_taken[1], locks_seen[0], locks_seen[1], now_edge);
    $display("%0d choices judged, waits that reached the bound (M:count) 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d",
             choices_judged, runs_at_bound[1], runs_at_bound[2], runs_at_bound[3], runs_at_bound[4],
             runs_at_bound[5], runs_at_bound[6], runs_at_bound[7]);
    $display("%0d replayed ops held to their locked bodies", body_replays);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
