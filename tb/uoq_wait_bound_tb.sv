`timescale 1ns/1ps

module uoq_wait_bound_tb;

  localparam int SLOTS = 8;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int WINDOW = 840;
  localparam int LOCK_BRANCH = 6;
  localparam int FIRST_CHECKED = 6;
  localparam int WATCHDOG_US = 60;
  localparam int WAIT_BOUND_RESET = 7;

  typedef struct packed {
    logic         no_replay;
    logic         backward_taken;
    logic         last;
    logic         first;
    logic         valid;
    logic [134:0] payload;
  } dec_slot_t;

  typedef struct packed {
    logic [7:0]   entry;
    logic         thread;
    logic         parity_error;
    logic         replayed;
    logic         backward_taken;
    logic         last;
    logic         first;
    logic         valid;
    logic [134:0] payload;
  } alloc_slot_t;

  // write of the bound, landing after edge start and by edge stop
  typedef struct {
    int start;
    int stop;
    int previous;
    int written;
    bit judged;
  } bound_change_t;

  // waits after each non-stall choice
  typedef struct {
    int choice_edge;
    int waits [2];
    int limits [2];
  } choice_record_t;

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
  real   cfg_phase_ns;
  real   sample_delay;

  // verdict
  int    max_errors;
  int    errors;
  string first_error;
  int    now_edge;
  int    cfg_edge;
  string phase;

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

  // failures of the cycle checks
  function automatic void complain(string what);
    fail($sformatf("%s, %s: %s", test_name, phase, what));
  endfunction

  // bench state
  int          reset_first;
  int          reset_last;
  int          cfg_reset_first;
  int          cfg_reset_last;
  bit          smt;

  alloc_slot_t bundle_now [SLOTS];
  alloc_slot_t bundle_next [SLOTS];
  logic [1:0]  ready_now;
  logic [1:0]  ready_next;
  logic [1:0]  power_down_now;
  logic [1:0]  power_down_next;

  // decoders
  dec_slot_t   decoded [2][$];
  bit          endless [2];
  bit          decoding [2];
  int          group_size [2];
  int          bubble_rate [2];
  int          op_serial [2];
  dec_slot_t   offer [$];
  bit          offer_thread;

  // allocation and branch unit
  bit          stall_now;
  bit          stall_force;
  int          stall_left;
  int          stall_rate;
  int          stall_min;
  int          stall_max;
  bit          redirect_now;
  bit          redirect_thread_now;
  bit          redirect_request [2];

  // each thread as seen at the ports
  dec_slot_t   held [2][$];
  int          held_edge [2][$];
  dec_slot_t   body [2][$];
  int          branches [2];
  int          lock_edge [2];
  bit          fill_seen [2];
  bit          replaying [2];
  int          replay_position [2];
  int          replay_choice [2];
  bit          redirected [2];
  int          flush_edge [2];
  int          flushed_at [2];
  int          unknown_until [2];
  int          taken_ops [2];
  int          locks_seen [2];

  // thread choice
  int             recent_edges [$];
  int             waits [2];
  int             run_limit [2];
  int             shortest_run [2];
  int             longest_run [2];
  choice_record_t history [$];
  bound_change_t  changes [$];
  int             bound_value;
  int             lowered_below_exact;
  int             lowered_below_seen;
  int             split_exact;

  // register port
  int          acks_seen;
  logic        ack_before;
  logic        read_open;
  logic [31:0] image [16];

  function automatic int effective(int value);
    return value == 0 ? 1 : value;
  endfunction

  function automatic int larger(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int valid_count(alloc_slot_t bundle [SLOTS]);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (bundle[s].valid === 1'b1) count = s + 1;
    return count;
  endfunction

  function automatic bit in_reset_edge(int n);
    return n >= reset_first && n <= reset_last;
  endfunction

  // ops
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

  function automatic dec_slot_t stream_op(int t);
    op_serial[t]++;
    return make_op(longint'(seed) << 40 ^ longint'(t) << 36 ^ longint'(op_serial[t]));
  endfunction

  function automatic void push_stream(int t, int count);
    repeat (count) decoded[t].push_back(stream_op(t));
  endfunction

  // loop locking at its sixth branch
  function automatic void push_loop(int t, int length);
    longint unsigned key = rand64();
    longint unsigned target = mix(key ^ 64'h5851_f42d_4c95_7f2d);
    body[t].delete();
    for (int k = 0; k < length; k++) begin
      dec_slot_t op = make_op(key + longint'(k));
      if (k == length - 1) begin
        op.backward_taken = 1'b1;
        op.payload[47:0] = target[47:0];
      end
      body[t].push_back(op);
    end
    repeat (LOCK_BRANCH) foreach (body[t][k]) decoded[t].push_back(body[t][k]);
  endfunction

  function automatic void clear_thread(int t);
    held[t].delete();
    held_edge[t].delete();
    branches[t] = 0;
    lock_edge[t] = NEVER;
    fill_seen[t] = 0;
    replaying[t] = 0;
    replay_position[t] = 0;
    replay_choice[t] = NEVER;
    redirected[t] = 0;
    flush_edge[t] = NEVER;
    waits[t] = 0;
  endfunction

  // bound of the wait states loaded at edge n, the larger or smaller one while a write may be landing
  function automatic int bound_at(int n, bit highest = 1);
    int bound = WAIT_BOUND_RESET;
    int settled = -NEVER;
    foreach (changes[i])
      if (n > changes[i].stop && changes[i].stop >= settled) begin
        settled = changes[i].stop;
        bound = changes[i].written;
      end
    foreach (changes[i])
      if (n > changes[i].start && n <= changes[i].stop) begin
        if (highest) bound = larger(bound, larger(changes[i].previous, changes[i].written));
        else bound = smaller(bound, smaller(changes[i].previous, changes[i].written));
      end
    return bound;
  endfunction

  // ops seen by the choice at edge n, -1 when unknown, which ends with a restart
  function automatic int ready_ops(int t, int n);
    int count = 0;
    if (n <= unknown_until[t]) return -1;
    if (t == 1 && !smt) return 0;
    if (lock_edge[t] != NEVER && n > lock_edge[t]) return SLOTS;
    foreach (held_edge[t][i]) begin
      if (held_edge[t][i] > n - 2 || count == SLOTS) break;
      count++;
    end
    return count;
  endfunction

  // waits up to the landing edge obey the old bound and later ones the new
  // bound, except the wait that spans the landing, which may go one choice further
  function automatic bit split_fits(int first, int split, int last, bound_change_t change);
    for (int u = 0; u < 2; u++) begin
      int at_split = history[split].waits[u];
      int spanning = at_split >= change.previous ? at_split : larger(at_split + 1, change.written);
      bit open = at_split > 0;
      bit carried = history[first].waits[u] > 0;
      for (int i = first + 1; i <= split; i++) begin
        carried = carried && history[i].waits[u] == history[i - 1].waits[u] + 1;
        if (history[i].waits[u] > (carried ? larger(change.previous, history[first].limits[u]) : change.previous)) return 0;
      end
      for (int i = split + 1; i <= last; i++) begin
        int wait_now = history[i].waits[u];
        int cap;
        open = open && wait_now == history[i - 1].waits[u] + 1;
        cap = open ? spanning : change.written;
        if (wait_now > cap) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void judge(int index);
    bound_change_t change = changes[index];
    int first = -1;
    int last = history.size() - 1;
    int possible = 0;
    int fitting = 0;
    bit reached = 1;
    string text = "";
    changes[index].judged = 1;
    if (!smt || change.stop == NEVER) return;
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].choice_edge <= change.start) begin
        first = i;
        break;
      end
    if (first < 0) return;
    if (index + 1 < changes.size())
      while (last > first && history[last].choice_edge > changes[index + 1].start) last--;
    for (int split = first; split <= last; split++) begin
      if (history[split].choice_edge > change.stop) break;
      if (split < last && history[split + 1].choice_edge <= change.start + 1) continue;
      possible++;
      if (split_fits(first, split, last, change)) begin
        fitting++;
        if (history[split].waits[1] < change.written && history[split].waits[0] < change.written) reached = 0;
      end
    end
    if (fitting == 0) begin
      for (int i = first; i <= last && i < first + 40; i++)
        text = {text, $sformatf(" %0d:%0d/%0d", history[i].choice_edge, history[i].waits[0], history[i].waits[1])};
      complain($sformatf("bound write from %0d to %0d landing between edges %0d and %0d: no landing edge explains the waits (edge:thread0/thread1)%s",
                     change.previous, change.written, change.start, change.stop, text));
      return;
    end
    if (possible == 1) split_exact++;
    if (change.written < change.previous && reached) begin
      lowered_below_seen++;
      if (possible == 1) lowered_below_exact++;
    end
    if (verbose)
      $display("bound %0d to %0d: %0d landing points possible, %0d fit", change.previous, change.written, possible, fitting);
  endfunction

  function automatic void judge_due(bit force_all);
    foreach (changes[i]) begin
      int after_stop = 0;
      if (changes[i].judged || changes[i].stop == NEVER) continue;
      for (int k = history.size() - 1; k >= 0 && history[k].choice_edge > changes[i].stop; k--) after_stop++;
      if (force_all || after_stop >= 12) judge(i);
    end
  endfunction

  // bundle taken at edge n, chosen two non-stall edges before
  function automatic void take(int n);
    int count = valid_count(bundle_now);
    int t = count > 0 ? int'(bundle_now[0].thread) : -1;
    int choice;
    choice_record_t record;

    if (recent_edges.size() >= 2) begin
      int previous_choice;
      choice = recent_edges[recent_edges.size() - 2];
      previous_choice = history.size() > 0 ? history[history.size() - 1].choice_edge : choice;
      for (int u = 0; u < 2; u++) begin
        int ready = ready_ops(u, choice);
        bit served = t == u;
        if (ready > 0 && count == 0 && lock_edge[u] != NEVER && choice > lock_edge[u] && !fill_seen[u]) begin
          served = 1;
          fill_seen[u] = 1;
        end
        if (ready > 0 && t == u) begin
          int want = lock_edge[u] != NEVER && choice > lock_edge[u] ? SLOTS : ready;
          if (count != want)
            complain($sformatf("bundle of thread %0d taken at edge %0d holds %0d ops, expected %0d", u, n, count, want));
        end
        if (ready < 0) begin
          waits[u] = 0;
        end else if (ready > 0 && !served) begin
          int bound = smt ? bound_at(choice) : 0;
          waits[u]++;
          if (waits[u] == 1 || run_limit[u] < bound) run_limit[u] = bound;
          if (waits[u] > run_limit[u])
            complain($sformatf("thread %0d with ops waited %0d choices up to edge %0d, wait bound %0d",
                           u, waits[u], choice, run_limit[u]));
        end else begin
          if (served && waits[u] > 0) begin
            if (waits[u] < shortest_run[u]) shortest_run[u] = waits[u];
            if (waits[u] > longest_run[u]) longest_run[u] = waits[u];
          end

          // chosen only when due beside a replaying thread
          if (t == u && ready < SLOTS && lock_edge[u] == NEVER && replay_choice[1 - u] < choice &&
              ready_ops(1 - u, choice) > 0 && waits[u] < bound_at(previous_choice, 0))
            complain($sformatf("thread %0d with %0d ops was chosen at edge %0d after waiting %0d choices, before it was due at bound %0d",
                           u, ready, choice, waits[u], bound_at(previous_choice, 0)));
          waits[u] = 0;
        end
      end
      record.choice_edge = choice;
      for (int u = 0; u < 2; u++) begin
        record.waits[u] = waits[u];
        record.limits[u] = run_limit[u];
      end
      history.push_back(record);
      if (history.size() > 4000) void'(history.pop_front());
      judge_due(0);
    end

    // scoreboard
    for (int s = 0; s < count; s++) begin
      alloc_slot_t seen = bundle_now[s];
      dec_slot_t want;
      if (seen.replayed === 1'b1) begin
        if (lock_edge[t] == NEVER || held[t].size() != 0 || body[t].size() == 0) begin
          complain($sformatf("replayed op of thread %0d taken at edge %0d slot %0d before its stream ended", t, n, s));
          return;
        end
        want = body[t][replay_position[t] % body[t].size()];
        replay_position[t]++;
        if (!replaying[t]) replay_choice[t] = recent_edges.size() >= 2 ? recent_edges[recent_edges.size() - 2] : NEVER;
        replaying[t] = 1;
      end else begin
        if (held[t].size() == 0) begin
          complain($sformatf("op of thread %0d taken at edge %0d slot %0d was never transferred or is repeated", t, n, s));
          return;
        end
        want = held[t].pop_front();
        void'(held_edge[t].pop_front());
      end
      if (seen.payload !== want.payload || seen.backward_taken !== want.backward_taken || seen.thread !== 1'(t))
        complain($sformatf("thread %0d op taken at edge %0d slot %0d: payload %h, expected %h", t, n, s, seen.payload, want.payload));
      taken_ops[t]++;
    end
  endfunction

  function automatic void transfer(int n);
    int t = int'(offer_thread);
    int used = offer.size();
    for (int i = 0; i < used && decoded[t].size() > 0; i++) void'(decoded[t].pop_front());
    if (lock_edge[t] != NEVER && n >= lock_edge[t]) return;
    if (redirect_now && redirect_thread_now == offer_thread) return;
    for (int i = 0; i < used; i++) begin
      held[t].push_back(offer[i]);
      held_edge[t].push_back(n);
      if (offer[i].backward_taken) begin
        branches[t]++;
        if (branches[t] == LOCK_BRANCH) begin
          lock_edge[t] = n + 1;
          locks_seen[t]++;
          break;
        end
      end
    end
  endfunction

  function automatic void reset_image();
    for (int address = 0; address < 16; address++) image[address] = '0;
    image[0] = 32'hb;
    image[1] = 32'h4;
    image[2] = 32'h40;
    image[6] = WAIT_BOUND_RESET;
  endfunction

  function automatic void apply_core_reset(int n);
    bound_change_t change;
    for (int t = 0; t < 2; t++) begin
      clear_thread(t);
      unknown_until[t] = reset_last == NEVER ? NEVER : reset_last + 1;
      decoded[t].delete();
      redirect_request[t] = 0;
    end
    recent_edges.delete();
    smt = 0;
    bound_value = WAIT_BOUND_RESET;
    change.start = n;
    change.stop = n;
    change.previous = WAIT_BOUND_RESET;
    change.written = WAIT_BOUND_RESET;
    change.judged = 1;
    changes.push_back(change);
    reset_image();
  endfunction

  // everything that happens at core edge n
  function automatic void edge_events(int n);
    bit resetting = n >= reset_first && n <= (reset_last == NEVER ? NEVER : reset_last + 1);
    if (!stall_now && !resetting) take(n);

    for (int t = 0; t < 2; t++)
      if (n == flush_edge[t]) begin
        clear_thread(t);
        flushed_at[t] = n;
      end

    if (offer.size() > 0 && ready_now[offer_thread] === 1'b1 && !in_reset_edge(n)) transfer(n);

    if (redirect_now && !in_reset_edge(n) && (smt || !redirect_thread_now)) begin
      int t = int'(redirect_thread_now);
      flush_edge[t] = n + 1;
      redirected[t] = 1;
      unknown_until[t] = n + 1;
    end

    if (n == reset_first) apply_core_reset(n);
    if (n == reset_last) begin
      unknown_until[0] = n + 1;
      unknown_until[1] = n + 1;
    end
    if (!stall_now && !in_reset_edge(n)) begin
      recent_edges.push_back(n);
      if (recent_edges.size() > 2) void'(recent_edges.pop_front());
    end
  endfunction

  // outputs of cycle m
  function automatic void check_outputs(int m);
    bit resetting = m > reset_first && m <= (reset_last == NEVER ? NEVER : reset_last + 1);
    int count = valid_count(bundle_next);
    if (m < FIRST_CHECKED) return;
    if ($isunknown(ready_next)) complain($sformatf("dec_ready unknown in cycle %0d", m));
    if ($isunknown(power_down_next)) complain($sformatf("dec_power_down unknown in cycle %0d", m));
    for (int s = 0; s < SLOTS; s++)
      if ($isunknown(bundle_next[s].valid) || (s < count && $isunknown(bundle_next[s].thread)))
        complain($sformatf("alloc_slot[%0d] valid or thread unknown in cycle %0d", s, m));
    for (int s = 1; s < SLOTS; s++)
      if (bundle_next[s].valid === 1'b1 && bundle_next[s - 1].valid !== 1'b1)
        complain($sformatf("bundle in cycle %0d has valid slot %0d after an invalid slot", m, s));
    for (int s = 1; s < count; s++)
      if (bundle_next[s].thread !== bundle_next[0].thread) complain($sformatf("bundle in cycle %0d mixes threads", m));
    if (resetting && count > 0) complain($sformatf("bundle in cycle %0d holds ops while the core logic is in reset", m));
    if (ready_next[1] === 1'b1 && !resetting) smt = 1;

    // held bundle
    if (stall_now && !resetting && m - 1 != reset_first) begin
      int held_count = valid_count(bundle_now);
      bit flushed = held_count > 0 && flushed_at[int'(bundle_now[0].thread)] == m - 1;
      if (!flushed)
        for (int s = 0; s < SLOTS; s++)
          if (bundle_next[s].valid !== bundle_now[s].valid || (bundle_now[s].valid === 1'b1 && bundle_next[s] !== bundle_now[s]))
            complain($sformatf("bundle slot %0d changed at stalled edge %0d", s, m - 1));
    end

    // power-down
    for (int t = 0; t < 2; t++) begin
      bit want = !resetting && lock_edge[t] != NEVER && lock_edge[t] <= m - 1 && !redirected[t];
      if (m == reset_first) continue;
      if (power_down_next[t] !== want)
        complain($sformatf("dec_power_down[%0d] is %b in cycle %0d, expected %b (lock edge %0d)", t, power_down_next[t], m, want,
                       lock_edge[t] == NEVER ? -1 : lock_edge[t]));
    end
  endfunction

  // inputs of the next cycle
  function automatic void choose_offer();
    int options [$];
    int ready_options [$];
    int pick = -1;
    offer.delete();
    offer_thread = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (!decoding[t] || power_down_now[t] === 1'b1 || redirected[t] || flush_edge[t] != NEVER) continue;
      if (bubble_rate[t] > 0 && chance(bubble_rate[t])) continue;
      if (endless[t] && decoded[t].size() < SLOTS) push_stream(t, SLOTS);
      if (decoded[t].size() == 0) continue;
      options.push_back(t);
      if (ready_now[t] === 1'b1) ready_options.push_back(t);
    end
    if (ready_options.size() > 0) pick = ready_options[below(ready_options.size())];
    else if (options.size() > 0) pick = options[below(options.size())];
    if (pick >= 0) begin
      int size = group_size[pick] == 0 ? between(1, SLOTS) : group_size[pick];
      offer_thread = pick[0];
      for (int i = 0; i < size && i < decoded[pick].size(); i++) offer.push_back(decoded[pick][i]);
    end
  endfunction

  function automatic void choose_stall();
    if (stall_left > 0) begin
      stall_left--;
      stall_now = 1'b1;
    end else if (stall_rate > 0 && chance(stall_rate)) begin
      stall_left = between(stall_min, stall_max) - 1;
      stall_now = 1'b1;
    end else begin
      stall_now = stall_force;
    end
  endfunction

  function automatic void choose_redirect();
    redirect_now = 1'b0;
    redirect_thread_now = 1'b0;
    for (int t = 0; t < 2; t++)
      if (redirect_request[t] && !redirect_now) begin
        redirect_now = 1'b1;
        redirect_thread_now = t[0];
        redirect_request[t] = 0;
      end
  endfunction

  function automatic void drive_inputs();
    logic [1119:0] slots = '0;
    for (int s = 0; s < SLOTS; s++)
      if (s < offer.size()) slots[140 * s +: 140] = offer[s];
    dec_slot = slots;
    dec_thread = offer_thread;
    alloc_stall = stall_now;
    redirect_valid = redirect_now;
    redirect_thread = redirect_thread_now;
  endfunction

  task automatic core_engine();
    forever begin
      @(posedge core_clk);
      now_edge++;
      #(sample_delay);
      edge_events(now_edge);
      for (int s = 0; s < SLOTS; s++) bundle_next[s] = alloc_slot[150 * s +: 150];
      ready_next = dec_ready;
      power_down_next = dec_power_down;
      check_outputs(now_edge + 1);
      bundle_now = bundle_next;
      ready_now = ready_next;
      power_down_now = power_down_next;
      choose_offer();
      choose_stall();
      choose_redirect();
      drive_inputs();
    end
  endtask

  // register port monitor
  task automatic cfg_monitor();
    forever begin
      @(posedge cfg_clk);
      cfg_edge++;
      #(0.5);
      if (cfg_edge >= 5) begin
        bit resetting = cfg_edge >= cfg_reset_first && cfg_edge <= cfg_reset_last;
        if ($isunknown(reg_ack)) complain($sformatf("reg_ack unknown in cfg cycle %0d", cfg_edge + 1));
        if (resetting && reg_ack !== 1'b0)
          complain($sformatf("reg_ack high in cfg cycle %0d during the register port reset", cfg_edge + 1));
        if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
          if (reg_req !== 1'b1) complain($sformatf("reg_ack rose at cfg edge %0d with no request", cfg_edge));
          acks_seen++;
          read_open = reg_req === 1'b1 && reg_we === 1'b0;
        end
        if (reg_ack === 1'b1 && read_open && $isunknown(reg_rdata))
          complain($sformatf("reg_rdata unknown at cfg edge %0d after a read", cfg_edge));
      end
      ack_before = reg_ack;
    end
  endtask

  // one handshake, with done low when a register port reset cuts it short
  task automatic reg_handshake(input bit write, input int address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit done, input bit raise_now = 0);
    int waited = 0;
    bit bound_write = write && address == 6;
    done = 0;
    rdata = '0;
    if (!raise_now) begin
      @(posedge cfg_clk);
      #(1.0);
    end
    if (cfg_rst_n !== 1'b1) return;
    if (bound_write) begin
      bound_change_t change;
      judge_due(1);
      change.start = now_edge;
      change.stop = NEVER;
      change.previous = effective(bound_value);
      change.written = effective(int'(data[2:0]));
      change.judged = 0;
      changes.push_back(change);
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
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > 400) begin
        complain($sformatf("no reg_ack for the access to address %0d", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (bound_write) begin
      changes[changes.size() - 1].stop = now_edge;
      bound_value = int'(data[2:0]);
    end
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #(1.0);
      if (cfg_rst_n !== 1'b1) return;
      if (reg_ack === 1'b0) break;
      if (++waited > 400) begin
        complain($sformatf("reg_ack stayed high after the request to address %0d fell", address));
        return;
      end
    end
    done = 1;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit done;
    int acks = acks_seen;
    reg_handshake(1, address, data, unused, done);
    if (!done) fail($sformatf("%s: write of address %0d was not completed", what, address));
    else if (acks_seen != acks + 1) fail($sformatf("%s: write of address %0d gave %0d acknowledges", what, address, acks_seen - acks));
    if (address == 0 || address == 1 || address == 2 || address == 6) image[address] = data;
    if (address == 4) image[4] = data & 32'h11f;
  endtask

  task automatic reg_read(input int address, output logic [31:0] data, input string what);
    bit done;
    reg_handshake(0, address, '0, data, done);
    if (!done) fail($sformatf("%s: read of address %0d was not completed", what, address));
  endtask

  function automatic logic [31:0] expected_word(int address);
    case (address)
      0: return image[0] & 32'hf;
      1: return image[1] & 32'hf;
      2: return image[2] & 32'h7f;
      4: return image[4] & 32'h11f;
      6: return image[6] & 32'h7;
      default: return '0;
    endcase
  endfunction

  // read-back of the bound
  task automatic check_bound(input string what);
    logic [31:0] data;
    reg_read(6, data, what);
    if (data !== 32'(bound_value))
      fail($sformatf("%s: SMT_WAIT_BOUND reads %h, expected %h", what, data, 32'(bound_value)));
  endtask

  task automatic check_register(input int address, input string what);
    logic [31:0] data;
    reg_read(address, data, what);
    if (data !== expected_word(address))
      fail($sformatf("%s: address %0d reads %h, expected %h", what, address, data, expected_word(address)));
  endtask

  task automatic set_bound(input int value, input string what);
    phase = what;
    reg_write(6, 32'(value), what);
  endtask

  // timing helpers
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(sample_delay + 0.05);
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
    unknown_until[0] = reset_last + 1;
    unknown_until[1] = reset_last + 1;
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

  task automatic wait_smt(input string what);
    int waited = 0;
    while (!smt) begin
      step();
      if (++waited > 2000) begin
        fail($sformatf("%s: SMT mode not in effect after %0d cycles", what, waited));
        return;
      end
    end
    step(4);
  endtask

  task automatic set_smt(input string what);
    reg_write(0, 32'hf, what);
    wait_smt(what);
  endtask

  task automatic wait_replay(input int t, input string what);
    int waited = 0;
    while (!replaying[t]) begin
      step();
      if (++waited > 3000) begin
        fail($sformatf("%s: thread %0d did not replay within %0d cycles", what, t, waited));
        return;
      end
    end
  endtask

  function automatic bit queue_empty();
    for (int t = 0; t < 2; t++)
      if (held[t].size() != 0 || lock_edge[t] != NEVER || flush_edge[t] != NEVER || redirect_request[t] ||
          (decoded[t].size() != 0 && decoding[t]))
        return 0;
    return offer.size() == 0;
  endfunction

  task automatic wait_empty(input string what);
    int waited = 0;
    while (!queue_empty()) begin
      step();
      if (++waited > 3000) begin
        fail($sformatf("%s: queue not empty after %0d cycles", what, waited));
        return;
      end
    end
    step(4);
  endtask

  task automatic redirect(input int t);
    redirect_request[t] = 1;
    step(3);
  endtask

  function automatic void quiet();
    for (int t = 0; t < 2; t++) begin
      decoding[t] = 0;
      endless[t] = 0;
      group_size[t] = SLOTS;
      bubble_rate[t] = 0;
    end
    stall_rate = 0;
    stall_min = 1;
    stall_max = 4;
    stall_force = 0;
  endfunction

  // thread 0 replaying, thread 1 at one op a cycle
  task automatic start_mixed(input int length, input string what);
    phase = what;
    decoding[0] = 1;
    group_size[0] = SLOTS;
    push_loop(0, length);
    wait_replay(0, what);
    decoding[1] = 1;
    endless[1] = 1;
    group_size[1] = 1;
    bubble_rate[1] = 0;
    step(40);
  endtask

  task automatic stop_mixed(input string what);
    phase = what;
    decoding[1] = 0;
    endless[1] = 0;
    decoded[1].delete();
    stall_rate = 0;
    stall_force = 0;
    step(2);
    if (lock_edge[0] != NEVER) redirect(0);
    wait_empty(what);
  endtask

  function automatic void clear_runs();
    for (int t = 0; t < 2; t++) begin
      shortest_run[t] = NEVER;
      longest_run[t] = 0;
    end
  endfunction

  // stall-free window of the mixed case
  task automatic measure_mixed(input int value, input string what, output real rate, input int cycles = WINDOW);
    int bound = effective(value);
    int start_ops = taken_ops[0] + taken_ops[1];
    int start_edge = now_edge;
    real expected = real'(9 * bound + 1) / real'(bound + 1);
    phase = what;
    clear_runs();
    step(cycles);
    rate = real'(taken_ops[0] + taken_ops[1] - start_ops) / real'(now_edge - start_edge);
    if (shortest_run[1] != bound || longest_run[1] != bound)
      fail($sformatf("%s: thread 1 waited %0d to %0d choices per bundle at bound %0d, expected exactly %0d",
                     what, shortest_run[1] == NEVER ? -1 : shortest_run[1], longest_run[1], value, bound));
    if (cycles == WINDOW && (rate < expected - 0.01 || rate > expected + 0.01))
      fail($sformatf("%s: %0.3f ops a cycle at bound %0d, expected %0.3f", what, rate, value, expected));
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    quiet();
    for (int address = 0; address < 16; address++) begin
      reg_read(address, data, "reset values");
      if (data !== expected_word(address)) fail($sformatf("reset values: address %0d reads %h, expected %h", address, data, expected_word(address)));
    end

    // every value, upper bits set
    for (int value = 0; value < 8; value++) begin
      logic [31:0] word = 32'(rand64() << 3) | 32'(value);
      if (value == 7) word = 32'hffff_ffff;
      set_bound(int'(word), "read-back");
      check_bound($sformatf("read-back of %h", word));
      for (int other = 0; other < 6; other++) if (other != 3 && other != 5) check_register(other, "write of address 6");
    end

    // writes of other addresses
    set_bound(5, "other addresses");
    for (int address = 0; address < 16; address++) begin
      logic [31:0] word = 32'(rand64());
      if (address == 0 || address == 3 || address == 5 || address == 6) continue;
      if (address == 4) word[8] = 1'b0;
      reg_write(address, word, "other addresses");
      check_bound($sformatf("after a write of address %0d", address));
      check_register(address, "other addresses");
    end
    reg_write(1, 32'h4, "restore");
    reg_write(2, 32'h40, "restore");
    reg_write(4, 32'h0, "restore");
    set_bound(0, "read-back of 0");
    check_bound("read-back of 0");
  endtask

  task automatic test_bound2();
    real rate;
    quiet();
    check_bound("reset value");
    set_smt("reset value");
    start_mixed(between(1, 40), "reset value");
    measure_mixed(WAIT_BOUND_RESET, "reset value", rate);
    $display("reset value: %0.3f ops a cycle", rate);
    stop_mixed("reset value");

    // the choice of release 1.3, written before the traffic starts
    set_bound(2, "bound 2");
    check_bound("bound 2");
    start_mixed(between(1, 40), "bound 2");
    measure_mixed(2, "bound 2", rate);
    $display("FIGURE smt_mixed_bound2_ops_per_cycle %0.3f", rate);

    // stalls
    stall_rate = 60;
    step(1500);
    stall_rate = 0;
    step(40);
    measure_mixed(2, "bound 2 after stalls", rate);
    stop_mixed("bound 2");
  endtask

  task automatic test_bound7();
    real rate;
    quiet();
    set_bound(7, "bound 7");
    check_bound("bound 7");
    set_smt("bound 7");
    start_mixed(between(1, 40), "bound 7");
    measure_mixed(7, "bound 7", rate);
    $display("FIGURE smt_mixed_bound7_ops_per_cycle %0.3f", rate);
    if (rate < 7.9) fail($sformatf("bound 7: %0.3f ops a cycle, expected at least 7.9", rate));

    stall_rate = 60;
    stall_max = 12;
    step(1500);
    stall_rate = 0;
    step(40);
    measure_mixed(7, "bound 7 after stalls", rate);
    stop_mixed("bound 7");

    // two full threads alternate
    decoding[0] = 1;
    push_loop(0, between(1, 40));
    wait_replay(0, "bound 7 streams");
    decoding[1] = 1;
    endless[1] = 1;
    group_size[1] = SLOTS;
    step(40);
    clear_runs();
    step(400);
    if (longest_run[0] > 1 || longest_run[1] > 1)
      fail($sformatf("bound 7 streams: threads that fill bundles waited %0d and %0d choices", longest_run[0], longest_run[1]));
    stop_mixed("bound 7 streams");
  endtask

  task automatic test_bound0();
    real rate;
    quiet();
    set_bound(0, "bound 0");
    check_bound("bound 0");
    set_smt("bound 0");
    start_mixed(between(1, 40), "bound 0");
    measure_mixed(0, "bound 0", rate);
    $display("bound 0: %0.3f ops a cycle", rate);
    set_bound(1, "bound 1");
    step(40);
    measure_mixed(1, "bound 1", rate);
    set_bound(0, "bound 0 again");
    stall_rate = 80;
    step(1200);
    stall_rate = 0;
    step(40);
    measure_mixed(0, "bound 0 after stalls", rate);
    stop_mixed("bound 0");
  endtask

  // mid-traffic writes, shifted by short stalls
  task automatic bound_steps(input int values [$], input string what);
    real rate;
    foreach (values[i]) begin
      stall_left = below(8);
      step(between(10, 30));
      set_bound(values[i], $sformatf("%s to %0d", what, values[i]));
      check_bound($sformatf("%s to %0d", what, values[i]));
      step(20);
      measure_mixed(values[i], $sformatf("%s to %0d", what, values[i]), rate, 120);
    end
  endtask

  task automatic test_raise();
    int values [$] = '{7, 1, 3, 0, 5, 2, 4, 7};
    int going [$];
    quiet();
    set_smt("raise");
    start_mixed(between(1, 40), "raise");
    for (int round = 0; round < 8; round++) begin
      going.delete();
      going.push_back(0);
      going.push_back(between(1, 6) + (round % 2));
      going.push_back(7);
      bound_steps(going, "raise");
    end
    bound_steps(values, "raise");
    stop_mixed("raise");
  endtask

  task automatic test_lower();
    int values [$];
    quiet();
    set_bound(7, "lower");
    set_smt("lower");
    start_mixed(between(1, 40), "lower");
    for (int round = 0; round < 12; round++) begin
      values.delete();
      values.push_back(round % 3);
      values.push_back(7);
      bound_steps(values, "lower");
    end
    values = '{6, 4, 2, 1, 0};
    bound_steps(values, "lower");
    stop_mixed("lower");
    $display("lowered below a current wait: %0d writes, %0d of them at a known edge", lowered_below_seen, lowered_below_exact);
  endtask

  // the handshake lies inside a stall, so the write lands between two known
  // choices, and thread 1 pauses, or it could fill a bundle and be chosen early
  task automatic test_stall_write();
    real rate;
    int exact = split_exact;
    quiet();
    set_bound(7, "stall write");
    set_smt("stall write");
    start_mixed(between(1, 40), "stall write");
    for (int round = 0; round < 16; round++) begin
      int value = round % 2 == 0 ? round % 3 : 7;
      step(between(1, 9));
      stall_force = 1;
      decoding[1] = 0;
      step(between(2, 6));
      set_bound(value, $sformatf("stall write to %0d", value));
      step(between(1, 6));
      stall_force = 0;
      decoding[1] = 1;
      step(40);
      measure_mixed(value, $sformatf("after a stall write to %0d", value), rate, 120);
    end
    if (split_exact - exact < 16) fail($sformatf("stall write: %0d of 16 writes landed at a known edge", split_exact - exact));
    if (lowered_below_exact < 4)
      fail($sformatf("stall write: only %0d writes lowered the bound below a current wait", lowered_below_exact));

    // restart of thread 1 during a stall clears its wait
    for (int round = 0; round < 8; round++) begin
      phase = "restart during a stall";
      step(between(1, 9));
      stall_force = 1;
      decoding[1] = 0;
      step(2);
      redirect(1);
      step(2);
      decoding[1] = 1;
      step(1);
      decoding[1] = 0;
      step(2);
      stall_force = 0;
      decoding[1] = 1;
      step(40);
      measure_mixed(7, "after a restart during a stall", rate, 120);
    end

    // short stalls with writes
    stall_rate = 120;
    stall_max = 5;
    for (int round = 0; round < 12; round++) begin
      step(between(10, 60));
      set_bound(below(8), "write among stalls");
    end
    stall_rate = 0;
    stop_mixed("stall write");
    $display("lowered below a current wait: %0d writes, %0d of them at a known edge", lowered_below_seen, lowered_below_exact);
  endtask

  task automatic test_core_reset();
    real rate;
    logic [31:0] unused;
    bit done;
    quiet();

    // mid-traffic
    set_bound(2, "core reset");
    set_smt("core reset");
    start_mixed(between(1, 40), "core reset");
    step(between(10, 100));
    core_reset(between(1, 12));
    quiet();
    step(8);
    check_bound("after a core reset");
    set_smt("after a core reset");
    start_mixed(between(1, 40), "after a core reset");
    measure_mixed(WAIT_BOUND_RESET, "after a core reset", rate);
    stop_mixed("after a core reset");

    // write raised during the reset
    for (int round = 0; round < 3; round++) begin
      int value = between(2, 6);
      int acks = acks_seen;
      fork
        core_reset(between(16, 30));
        begin
          step(6);
          reg_handshake(1, 6, 32'(value), unused, done);
        end
      join
      if (!done || acks_seen != acks + 1) fail("write of the bound raised during a core reset was not acknowledged once");
      check_bound("write raised during a core reset");
      quiet();
      set_smt("write raised during a core reset");
      start_mixed(between(1, 40), "write raised during a core reset");
      measure_mixed(value, "write raised during a core reset", rate);
      stop_mixed("write raised during a core reset");
    end

    // write in the first cycles after it
    for (int delay = 0; delay < 8; delay++) begin
      int values [8] = '{6, 5, 0, 4, 3, 2, 1, 0};
      int value = values[delay];
      int acks = acks_seen;
      set_bound(between(2, 6), "before the reset");
      core_reset(between(2, 6));
      #(real'(delay) * 1.25 + 0.1);
      reg_handshake(1, 6, 32'(value), unused, done, 1);
      if (!done || acks_seen != acks + 2)
        fail($sformatf("write of the bound %0d cycles after a core reset was not acknowledged once", delay));
      check_bound($sformatf("write %0d cycles after a core reset", delay));
      quiet();
      set_smt("write after a core reset");
      start_mixed(between(1, 40), "write after a core reset");
      measure_mixed(value, $sformatf("write %0d cycles after a core reset", delay), rate);
      stop_mixed("write after a core reset");
    end
  endtask

  task automatic test_cfg_reset();
    real rate;
    logic [31:0] data;
    logic [31:0] unused;
    bit done;
    quiet();
    set_bound(7, "cfg reset");
    set_smt("cfg reset");
    start_mixed(between(1, 40), "cfg reset");

    // mid-traffic
    for (int round = 0; round < 4; round++) begin
      int start_ops = taken_ops[0] + taken_ops[1];
      int start_edge = now_edge;
      clear_runs();
      fork
        begin
          #(real'(between(10, 300)) * 1.25);
          cfg_reset(between(1, 6));
        end
        step(WINDOW);
      join
      rate = real'(taken_ops[0] + taken_ops[1] - start_ops) / real'(now_edge - start_edge);
      if (shortest_run[1] != 7 || longest_run[1] != 7)
        fail($sformatf("cfg reset: thread 1 waited %0d to %0d choices across the reset, expected exactly 7",
                       shortest_run[1], longest_run[1]));
      if (rate < 7.99) fail($sformatf("cfg reset: %0.3f ops a cycle across the reset at bound 7", rate));
      check_bound("after a cfg reset");
    end

    // write in the first cfg cycle after it
    for (int round = 0; round < 6; round++) begin
      int value = round % 3 == 0 ? 3 : round % 3 == 1 ? 0 : 6;
      int acks = acks_seen;
      cfg_reset(between(1, 5));
      if (round % 2 == 0) #(0.5);
      reg_handshake(1, 6, 32'(value), unused, done, round % 2 == 0);
      if (!done || acks_seen != acks + 1)
        fail("write of the bound in the first cycle after a cfg reset was not acknowledged once");
      check_bound("write in the first cycle after a cfg reset");
      step(20);
      measure_mixed(value, "write in the first cycle after a cfg reset", rate);
      set_bound(7, "cfg reset");
      step(20);
    end

    // write cut by the reset
    for (int round = 0; round < 6; round++) begin
      int value = round % 2 == 0 ? 1 : 4;
      int earlier = bound_value;
      fork
        reg_handshake(1, 6, 32'(value), unused, done);
        begin
          while (reg_req !== 1'b1) #(0.5);
          repeat (round % 3) @(posedge cfg_clk);
          #(0.3);
          cfg_reset(between(1, 4));
        end
      join
      reg_read(6, data, "write cut by a cfg reset");
      if (data !== 32'(value) && data !== 32'(earlier))
        fail($sformatf("write of %0d cut by a cfg reset: bound reads %h, neither old nor new", value, data));
      changes[changes.size() - 1].stop = now_edge;
      changes[changes.size() - 1].written = effective(int'(data[2:0]));
      bound_value = int'(data[2:0]);
      image[6] = data;
      step(20);
      measure_mixed(bound_value, "after a write cut by a cfg reset", rate);
      set_bound(7, "cfg reset");
      step(20);
    end
    stop_mixed("cfg reset");
  endtask

  // bound without effect in single-thread mode
  task automatic test_single();
    int values [3] = '{7, 0, 2};
    quiet();
    foreach (values[i]) begin
      int start_ops;
      int start_edge;
      real rate;
      set_bound(values[i], "single-thread");
      decoding[0] = 1;
      group_size[0] = SLOTS;
      push_stream(0, 1600);
      step(30);
      start_ops = taken_ops[0];
      start_edge = now_edge;
      step(150);
      rate = real'(taken_ops[0] - start_ops) / real'(now_edge - start_edge);
      if (rate < 8.0) fail($sformatf("single-thread stream: %0.3f ops a cycle at bound %0d", rate, values[i]));
      wait_empty("single-thread stream");
      push_loop(0, between(1, 40));
      wait_replay(0, "single-thread replay");
      start_ops = taken_ops[0];
      start_edge = now_edge;
      step(160);
      rate = real'(taken_ops[0] - start_ops) / real'(now_edge - start_edge);
      if (rate < 8.0) fail($sformatf("single-thread replay: %0.3f ops a cycle at bound %0d", rate, values[i]));
      redirect(0);
      group_size[0] = 0;
      bubble_rate[0] = 300;
      stall_rate = 50;
      push_stream(0, 600);
      wait_empty("single-thread random groups");
      stall_rate = 0;
      bubble_rate[0] = 0;
    end
  endtask

  // random traffic and writes
  task automatic test_random();
    bit running = 1;
    quiet();
    set_bound(below(8), "random");
    set_smt("random");
    decoding[1] = 1;
    endless[1] = 1;
    group_size[1] = 0;
    bubble_rate[1] = 200;
    stall_rate = 40;
    stall_max = 8;
    fork
      begin
        for (int round = 0; round < 24; round++) begin
          decoding[0] = 1;
          group_size[0] = chance(500) ? SLOTS : 0;
          if (chance(600)) begin
            push_loop(0, between(1, 48));
            wait_replay(0, "random");
            step(between(20, 300));
            redirect(0);
            wait_empty_thread(0);
          end else begin
            bubble_rate[0] = below(500);
            push_stream(0, between(20, 400));
            wait_empty_thread(0);
            bubble_rate[0] = 0;
          end
          group_size[1] = chance(300) ? 1 : 0;
          bubble_rate[1] = below(600);
          if (chance(200)) begin
            stall_force = 1;
            step(between(5, 60));
            stall_force = 0;
          end
        end
        running = 0;
      end
      while (running) begin
        step(between(5, 120));
        if (running) begin
          if (chance(300)) stall_force = 1;
          set_bound(below(8), "random");
          stall_force = 0;
          if (chance(200)) check_bound("random");
        end
      end
    join
    stop_mixed("random");
  endtask

  task automatic wait_empty_thread(input int t);
    int waited = 0;
    while (held[t].size() != 0 || decoded[t].size() != 0 || lock_edge[t] != NEVER || flush_edge[t] != NEVER ||
           redirect_request[t]) begin
      step();
      if (++waited > 5000) begin
        fail($sformatf("random: thread %0d not empty after %0d cycles", t, waited));
        return;
      end
    end
  endtask

  initial begin
    errors = 0;
    first_error = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "bound7";
    phase = "start";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    rng_state = mix(64'h243f_6a88_85a3_08d3 ^ longint'(seed)) | 64'h1;
    for (int i = 0; i < 4; i++) void'(rand64());
    sample_delay = 0.3;
    cfg_phase_ns = 0.1 + 0.2 * real'(seed % 3) + (seed % 2 == 1 ? 0.7 : 0.0);

    now_edge = 0;
    cfg_edge = 0;
    reset_first = 4;
    reset_last = NEVER;
    cfg_reset_first = 4;
    cfg_reset_last = NEVER;
    smt = 0;
    bound_value = WAIT_BOUND_RESET;
    lowered_below_exact = 0;
    lowered_below_seen = 0;
    split_exact = 0;
    acks_seen = 0;
    ack_before = 1'b0;
    read_open = 1'b0;
    stall_now = 1'b0;
    stall_left = 0;
    redirect_now = 1'b0;
    redirect_thread_now = 1'b0;
    offer_thread = 1'b0;
    reset_image();
    for (int t = 0; t < 2; t++) begin
      clear_thread(t);
      unknown_until[t] = NEVER;
      redirect_request[t] = 0;
      flushed_at[t] = -100;
      op_serial[t] = 0;
      taken_ops[t] = 0;
      locks_seen[t] = 0;
      run_limit[t] = 0;
    end
    clear_runs();
    for (int s = 0; s < SLOTS; s++) begin
      bundle_now[s] = '0;
      bundle_next[s] = '0;
    end
    ready_now = '0;
    power_down_now = '0;
    quiet();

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

    fork
      forever #(0.625) core_clk = ~core_clk;
      begin
        #(cfg_phase_ns);
        forever #(5.0) cfg_clk = ~cfg_clk;
      end
      core_engine();
      cfg_monitor();
      begin
        #(real'(WATCHDOG_US) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, WATCHDOG_US));
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    join_none

    // both resets from time zero
    repeat (12) @(posedge core_clk);
    #(sample_delay + 0.2);
    core_rst_n = 1'b1;
    reset_last = now_edge + 3;
    unknown_until[0] = reset_last + 1;
    unknown_until[1] = reset_last + 1;
    @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b1;
    cfg_reset_last = cfg_edge + 3;
    repeat (4) @(posedge cfg_clk);
    step(4);

    case (test_name)
      "registers": test_registers();
      "bound2": test_bound2();
      "bound7": test_bound7();
      "bound0": test_bound0();
      "raise": test_raise();
      "lower": test_lower();
      "stall_write": test_stall_write();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "single": test_single();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    quiet();
    wait_empty("end of test");
    judge_due(1);
    check_bound("end of test");
    $display("taken %0d/%0d ops, locks %0d/%0d, %0d bound writes, %0d core cycles",
             taken_ops[0], taken_ops[1], locks_seen[0], locks_seen[1], changes.size(), now_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
