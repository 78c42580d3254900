`timescale 1ns/1ps

package uoq_model_pkg;

  localparam int SLOTS = 8;
  // LOOP_CANDIDATES of the design, which the bench may not read
  localparam int CANDIDATES = 4;
  localparam int NEVER = 32'h3fff_ffff;
  // SMT_WAIT_BOUND after a core reset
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

  typedef enum int {
    CAND_EMPTY,
    CAND_ARMED,
    CAND_CAPTURED
  } cand_state_t;

  typedef struct {
    cand_state_t state;
    logic [47:0] target;
    int          distance;
    int          length;
    int          count;
    bit          saw_no_replay;
    int          used;
  } candidate_t;

  // one thread's ops between two redirects
  class uoq_epoch;
    int        thread;
    int        serial;
    int        share_start;
    int        share_size;
    int        base;
    dec_slot_t ops[$];
    int        edge_of[$];
    int        bad_words[$];
    int        taken;
    bit        locked;
    int        lock_pos;
    int        body_length;
    int        lock_edge;
    int        deadline;
    int        first_replay_edge;

    function new(int owner, int number, int start, int size, int offset);
      thread = owner;
      serial = number;
      share_start = start;
      share_size = size;
      base = offset;
      taken = 0;
      locked = 0;
      lock_pos = -1;
      body_length = 0;
      lock_edge = NEVER;
      deadline = NEVER;
      first_replay_edge = NEVER;
    endfunction

    function bit available(int k);
      return locked ? 1'b1 : k < ops.size();
    endfunction

    // the streamed op that op k repeats
    function int source(int k);
      if (!locked || k <= lock_pos) return k;
      return lock_pos - body_length + 1 + ((k - lock_pos - 1) % body_length);
    endfunction

    function int entry(int k);
      return share_start + ((base + source(k)) % share_size);
    endfunction

    function bit replayed(int k);
      return locked && k > lock_pos;
    endfunction

    function alloc_slot_t predicted(int k, bit parity_check);
      alloc_slot_t slot;
      int s = source(k);
      slot.payload = ops[s].payload;
      slot.valid = 1'b1;
      slot.first = ops[s].first;
      slot.last = ops[s].last;
      slot.backward_taken = ops[s].backward_taken;
      slot.replayed = replayed(k);
      slot.parity_error = parity_check && bad_words[s] != 0;
      slot.thread = thread[0];
      slot.entry = base < 0 ? 8'h00 : 8'(entry(k));
      return slot;
    endfunction

    // entries in use, counting a locked body until the redirect
    function int held();
      int oldest = lock_pos - body_length + 1;
      if (!locked) return ops.size() - taken;
      return lock_pos + 1 - (taken < oldest ? taken : oldest);
    endfunction

    // streamed ops that allocation could take at edge n
    function int ready_ops(int n);
      int count = 0;
      int last = locked ? lock_pos : ops.size() - 1;
      for (int k = taken; k <= last && count < SLOTS; k++) begin
        if (edge_of[k] > n - 4) break;
        count++;
      end
      return count;
    endfunction
  endclass

  // the queue as seen from its ports
  class uoq_model;
    bit         smt;
    bit         smt_requested;
    bit         lsd_enable [2];
    int         threshold;
    int         length_limit;
    bit         parity_check;
    int         parity_status;
    bit         inject_armed;
    int         inject_index;
    int         wait_bound;
    candidate_t candidates [2][CANDIDATES];
    candidate_t scratch [CANDIDATES];
    int         use_clock;
    int         scratch_clock;
    uoq_epoch   epochs [2][$];
    int         serial;
    string      complaint;

    function new();
      serial = 0;
      reset();
    endfunction

    function void reset();
      smt = 0;
      smt_requested = 0;
      lsd_enable[0] = 1;
      lsd_enable[1] = 1;
      threshold = 4;
      length_limit = 64;
      parity_check = 1;
      parity_status = 0;
      inject_armed = 0;
      inject_index = 0;
      wait_bound = WAIT_BOUND_RESET;
      use_clock = 0;
      complaint = "";
      for (int t = 0; t < 2; t++) begin
        epochs[t].delete();
        empty_candidates(t);
        restart(t);
      end
    endfunction

    function int share_start(int t);
      return smt ? 128 * t : 0;
    endfunction

    function int share_size();
      return smt ? 128 : 256;
    endfunction

    function int effective_threshold();
      return threshold == 0 ? 1 : threshold;
    endfunction

    function int effective_wait_bound();
      return wait_bound == 0 ? 1 : wait_bound;
    endfunction

    function int effective_limit();
      if (length_limit == 0) return 1;
      return length_limit > 64 ? 64 : length_limit;
    endfunction

    function void empty_candidates(int t);
      for (int c = 0; c < CANDIDATES; c++) begin
        candidates[t][c].state = CAND_EMPTY;
        candidates[t][c].target = '0;
        candidates[t][c].distance = 0;
        candidates[t][c].length = 0;
        candidates[t][c].count = 0;
        candidates[t][c].saw_no_replay = 0;
        candidates[t][c].used = 0;
      end
    endfunction

    // new epoch at the first entry of the share
    function void restart(int t);
      uoq_epoch epoch = new(t, serial, share_start(t), share_size(), 0);
      serial++;
      epochs[t].push_back(epoch);
    endfunction

    function uoq_epoch current(int t);
      return epochs[t][epochs[t].size() - 1];
    endfunction

    // the epoch whose ops allocation may take at edge n
    function uoq_epoch delivering(int t, int n);
      foreach (epochs[t][i])
        if (epochs[t][i].deadline >= n) return epochs[t][i];
      return current(t);
    endfunction

    function void retire(int n);
      for (int t = 0; t < 2; t++)
        while (epochs[t].size() > 1 && epochs[t][0].deadline < n) void'(epochs[t].pop_front());
    endfunction

    // redirect presented in cycle c, flushing at edge c+1
    function void redirect(int t, int c);
      uoq_epoch epoch = new(t, serial, share_start(t), share_size(), -1);
      current(t).deadline = c + 1;
      serial++;
      empty_candidates(t);
      epochs[t].push_back(epoch);
    endfunction

    function bit locked_after(int t, int n);
      foreach (epochs[t][i])
        if (epochs[t][i].locked && epochs[t][i].lock_edge <= n && epochs[t][i].deadline > n) return 1;
      return 0;
    endfunction

    function int held_after(int t, int n);
      int count = 0;
      foreach (epochs[t][i])
        if (epochs[t][i].deadline > n) count += epochs[t][i].held();
      return count;
    endfunction

    function bit empty_after(int n);
      for (int t = 0; t < 2; t++)
        foreach (epochs[t][i])
          if (epochs[t][i].deadline > n && (epochs[t][i].locked || epochs[t][i].taken < epochs[t][i].ops.size())) return 0;
      return 1;
    endfunction

    function bit mode_pending();
      return smt_requested != smt;
    endfunction

    // pending mode change taking effect, with both threads restarting at their shares
    function void change_mode();
      smt = smt_requested;
      for (int t = 0; t < 2; t++) begin
        epochs[t].delete();
        empty_candidates(t);
        restart(t);
      end
    endfunction

    function int least_recent();
      int pick = 0;
      for (int c = 0; c < CANDIDATES; c++)
        if (scratch[c].state == CAND_EMPTY) return c;
      for (int c = 1; c < CANDIDATES; c++)
        if (scratch[c].used < scratch[pick].used) pick = c;
      return pick;
    endfunction

    // detector update of one group on the scratch candidates, giving the locking slot or -1
    function int judge(dec_slot_t group[$], bit may_lock, output int length);
      bit allocated = 0;
      length = 0;
      for (int i = 0; i < group.size(); i++) begin
        for (int c = 0; c < CANDIDATES; c++)
          if (scratch[c].state != CAND_EMPTY) begin
            scratch[c].distance++;
            if (group[i].no_replay) scratch[c].saw_no_replay = 1;
          end
        if (group[i].backward_taken) begin
          int hit = -1;
          for (int c = 0; c < CANDIDATES; c++)
            if (scratch[c].state != CAND_EMPTY && scratch[c].target == group[i].payload[47:0]) hit = c;
          if (hit < 0) begin
            if (!allocated) begin
              hit = least_recent();
              scratch_clock++;
              scratch[hit].state = CAND_ARMED;
              scratch[hit].target = group[i].payload[47:0];
              scratch[hit].distance = 0;
              scratch[hit].length = 0;
              scratch[hit].count = 0;
              scratch[hit].saw_no_replay = 0;
              scratch[hit].used = scratch_clock;
              allocated = 1;
            end
          end else begin
            bit clean = !scratch[hit].saw_no_replay;
            scratch_clock++;
            scratch[hit].used = scratch_clock;
            if (scratch[hit].state == CAND_ARMED) begin
              if (clean && scratch[hit].distance <= effective_limit()) begin
                scratch[hit].state = CAND_CAPTURED;
                scratch[hit].length = scratch[hit].distance;
                scratch[hit].count = 0;
              end
            end else if (clean && scratch[hit].distance == scratch[hit].length) begin
              scratch[hit].count++;
              if (may_lock && scratch[hit].count >= effective_threshold()) begin
                length = scratch[hit].length;
                scratch[hit].distance = 0;
                scratch[hit].saw_no_replay = 0;
                return i;
              end
            end else begin
              scratch[hit].state = CAND_ARMED;
            end
            scratch[hit].distance = 0;
            scratch[hit].saw_no_replay = 0;
          end
        end
      end
      return -1;
    endfunction

    // group transferred at edge n, giving the locking slot, -1 for none or -2 when dropped
    function int accept(int t, dec_slot_t group[$], int n, bit redirect_registered);
      uoq_epoch epoch = current(t);
      int length;
      int at;
      int keep;
      if (epoch.locked) return -2;
      scratch = candidates[t];
      scratch_clock = use_clock;
      at = judge(group, lsd_enable[t] && !redirect_registered, length);
      candidates[t] = scratch;
      use_clock = scratch_clock;
      keep = at < 0 ? group.size() : at + 1;
      for (int i = 0; i < keep; i++) begin
        epoch.ops.push_back(group[i]);
        epoch.edge_of.push_back(n);
        epoch.bad_words.push_back(0);
        if (inject_armed && inject_index < 24) begin
          if (epoch.base < 0) begin
            complaint = "parity injection armed while the thread's next entry is unknown";
          end else if (epoch.entry(epoch.ops.size() - 1) % 8 == inject_index / 3) begin
            epoch.bad_words[epoch.ops.size() - 1] = 1 << (inject_index % 3);
            inject_armed = 0;
          end
        end
      end
      if (at >= 0) begin
        epoch.locked = 1;
        epoch.lock_pos = epoch.ops.size() - 1;
        epoch.body_length = length;
        epoch.lock_edge = n + 1;
      end
      return at;
    endfunction

    // whether the group would lock if it transferred now
    function int would_lock(int t, dec_slot_t group[$]);
      int length;
      if (current(t).locked) return -2;
      scratch = candidates[t];
      scratch_clock = use_clock;
      return judge(group, lsd_enable[t], length);
    endfunction

    // status bits of a delivered op
    function int parity_bits(uoq_epoch epoch, int k);
      int s = epoch.source(k);
      return epoch.bad_words[s] << (3 * (epoch.entry(k) % 8));
    endfunction

    function logic [31:0] status_word(int n);
      logic [31:0] word = '0;
      for (int t = 0; t < 2; t++)
        foreach (epochs[t][i])
          if (epochs[t][i].locked && epochs[t][i].lock_edge <= n && epochs[t][i].deadline > n) begin
            word[t] = 1'b1;
            word[8 + 8 * t +: 7] = 7'(epochs[t][i].body_length);
          end
      word[2] = smt;
      word[3] = mode_pending();
      return word;
    endfunction

    function logic [31:0] register_word(int address, int n);
      case (address)
        0: return {28'b0, parity_check, smt_requested, lsd_enable[1], lsd_enable[0]};
        1: return 32'(threshold);
        2: return 32'(length_limit);
        3: return 32'(parity_status);
        4: return {23'b0, inject_armed, 3'b0, 5'(inject_index)};
        5: return status_word(n);
        6: return 32'(wait_bound);
        default: return '0;
      endcase
    endfunction

    function void write_register(int address, logic [31:0] data);
      case (address)
        0: begin
          lsd_enable[0] = data[0];
          lsd_enable[1] = data[1];
          smt_requested = data[2];
          parity_check = data[3];
        end
        1: threshold = int'(data[3:0]);
        2: length_limit = int'(data[6:0]);
        3: parity_status = parity_status & ~int'(data[23:0]);
        4: begin
          inject_index = int'(data[4:0]);
          inject_armed = data[8];
        end
        6: wait_bound = int'(data[2:0]);
        default: ;
      endcase
    endfunction
  endclass

endpackage
