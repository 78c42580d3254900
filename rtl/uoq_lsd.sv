module uoq_lsd #(
  parameter int LOOP_CANDIDATES = 8
) (
  input  logic              clock,
  input  logic              reset,
  input  logic [7:0]        slot_valid,
  input  logic              group_thread,
  input  logic [7:0]        slot_backward_taken,
  input  logic [7:0]        slot_no_replay,
  input  logic [7:0][47:0]  slot_target,
  input  logic [1:0]        lsd_enable,
  input  logic [3:0]        lsd_threshold,
  input  logic [6:0]        lsd_length_limit,
  input  logic [1:0]        lock_blocked,
  input  logic [1:0]        flush,
  input  logic              clear_all,
  output logic              lock_valid,
  output logic [2:0]        lock_slot,
  output logic [6:0]        lock_length
);

  localparam int SLOTS = 8;
  localparam int CANDIDATES = LOOP_CANDIDATES;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  // bit of the pair (low, high) in the lru order, set while low is the older
  function automatic int pair(input int low, input int high);
    return low * CANDIDATES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // slots 0 to last
  function automatic logic [SLOTS-1:0] through(input int last);
    return SLOTS'((16'd1 << (last + 1)) - 16'd1);
  endfunction

  function automatic logic is_older(input logic [PAIRS-1:0] order, input int first, input int second);
    if (first < second) begin
      return order[pair(first, second)];
    end
    return !order[pair(second, first)];
  endfunction

  // Each member of a chain maps the state before it (armed or captured) to the
  // state after it. The maps are composed over a balanced tree so that the
  // depth grows with log2 of the slots instead of with the chain length.
  function automatic logic chain_captured(input logic [SLOTS-1:0] member,
                                          input logic [SLOTS-1:0] if_armed,
                                          input logic [SLOTS-1:0] if_captured);
    logic [SLOTS-1:0] from_armed;
    logic [SLOTS-1:0] from_captured;
    from_armed = if_armed & member;
    from_captured = if_captured | ~member;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      for (int base = 0; base + span < SLOTS; base = base + 2 * span) begin
        from_armed[base] = from_armed[base] ? from_captured[base + span] : from_armed[base + span];
        from_captured[base] = from_captured[base] ? from_captured[base + span] : from_armed[base + span];
      end
    end
    return from_armed[0];
  endfunction

  // candidates of both threads
  logic [1:0][CANDIDATES-1:0]       valid_q;
  logic [1:0][CANDIDATES-1:0]       captured_q;
  logic [1:0][CANDIDATES-1:0][47:0] target_q;
  logic [1:0][CANDIDATES-1:0][6:0]  ops_since_q;
  logic [1:0][CANDIDATES-1:0][6:0]  length_q;
  logic [1:0][CANDIDATES-1:0][3:0]  count_q;
  logic [1:0][CANDIDATES-1:0]       no_replay_q;
  logic [1:0][PAIRS-1:0]            older_q;

  // candidates of the group's thread
  logic [CANDIDATES-1:0]       cand_valid;
  logic [CANDIDATES-1:0]       cand_captured;
  logic [CANDIDATES-1:0][47:0] cand_target;
  logic [CANDIDATES-1:0][6:0]  cand_ops_since;
  logic [CANDIDATES-1:0][6:0]  cand_length;
  logic [CANDIDATES-1:0][3:0]  cand_count;
  logic [CANDIDATES-1:0]       cand_no_replay;
  logic [PAIRS-1:0]            cand_older;

  assign cand_valid = valid_q[group_thread];
  assign cand_captured = captured_q[group_thread];
  assign cand_target = target_q[group_thread];
  assign cand_ops_since = ops_since_q[group_thread];
  assign cand_length = length_q[group_thread];
  assign cand_count = count_q[group_thread];
  assign cand_no_replay = no_replay_q[group_thread];
  assign cand_older = older_q[group_thread];

  // target compares
  logic [SLOTS-1:0]                 branch;
  logic [SLOTS-1:0]                 no_replay;
  logic [SLOTS-1:0][SLOTS-1:0]      same_target;
  logic [SLOTS-1:0][CANDIDATES-1:0] hit;
  logic [SLOTS-1:0]                 hit_any;

  assign branch = slot_valid & slot_backward_taken;
  assign no_replay = slot_valid & slot_no_replay;

  always_comb begin
    same_target = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int p = 0; p < s; p++) begin
        same_target[s][p] = branch[s] & branch[p] & (slot_target[s] == slot_target[p]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        hit[s][c] = branch[s] & cand_valid[c] & (slot_target[s] == cand_target[c]);
      end
      hit_any[s] = |hit[s];
    end
  end

  // A first branch in slot s has the distance ops_since + s + 1, so its tests
  // are one subtraction per candidate and a decode by slot.
  logic [CANDIDATES-1:0][SLOTS-1:0]      first_pass;
  logic [CANDIDATES-1:0][SLOTS-1:0]      since_is;
  logic [CANDIDATES-1:0][SLOTS-1:0]      needed;
  logic [CANDIDATES-1:0][SLOTS-1:0][3:0] count_plus;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [7:0] to_length;
      logic [7:0] to_limit;
      logic [4:0] shortfall;
      to_length = {1'b0, cand_length[c]} - {1'b0, cand_ops_since[c]} - 8'd1;
      to_limit = {1'b0, lsd_length_limit} - {1'b0, cand_ops_since[c]} - 8'd1;
      for (int s = 0; s < SLOTS; s++) begin
        if (cand_captured[c]) begin
          first_pass[c][s] = !cand_no_replay[c] & (to_length == 8'(s));
        end else begin
          first_pass[c][s] = !cand_no_replay[c] & !to_limit[7] & (to_limit >= 8'(s));
        end
        since_is[c][s] = (cand_ops_since[c] == 7'(s));
      end
      // continuations still needed, one-hot from 1
      shortfall = {1'b0, lsd_threshold} - {1'b0, cand_count[c]};
      for (int i = 0; i < SLOTS; i++) begin
        logic [4:0] sum;
        needed[c][i] = (shortfall == 5'(i + 1)) | ((i == 0) & (shortfall[4] | (shortfall == 5'd0)));
        sum = {1'b0, cand_count[c]} + 5'(i + 1);
        count_plus[c][i] = sum[4] ? 4'd15 : sum[3:0];
      end
    end
  end

  // branches of the group to one target
  logic [SLOTS-1:0]                       first_in_group;
  logic [SLOTS-1:0][SLOTS-1:0]            previous;
  logic [SLOTS-1:0][SLOTS-1:0]            member;
  logic [SLOTS-1:0][SLOTS-1:0][SLOTS-1:0] member_rank;
  logic [SLOTS-1:0][CANDIDATES-1:0]       hit_first;
  logic [SLOTS-1:0][SLOTS-1:0]            has_rank;
  logic [SLOTS-1:0][SLOTS-1:0]            threshold_span;
  logic [SLOTS-1:0]                       threshold_reached;

  always_comb begin
    previous = '0;
    member = '0;
    member_rank = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic       later;
      logic [3:0] count;
      later = 1'b0;
      for (int p = s - 1; p >= 0; p--) begin
        previous[s][p] = same_target[s][p] & !later;
        later = later | same_target[s][p];
      end
      first_in_group[s] = !later;
      hit_first[s] = {CANDIDATES{!later}} & hit[s];
      member[s] = same_target[s];
      member[s][s] = 1'b1;
      count = '0;
      for (int q = s; q >= 0; q--) begin
        count = count + 4'(member[s][q]);
        for (int i = 0; i < SLOTS; i++) begin
          member_rank[s][q][i] = member[s][q] & (count == 4'(i + 1));
        end
      end
    end
  end

  // members spanned by a run of threshold + 1
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      threshold_reached[s] = 1'b0;
      has_rank[s] = '0;
      for (int q = 0; q < SLOTS; q++) begin
        has_rank[s] = has_rank[s] | member_rank[s][q];
      end
      for (int q = 0; q < SLOTS; q++) begin
        threshold_span[s][q] = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
          threshold_span[s][q] = threshold_span[s][q] | (member_rank[s][q][i] & (4'(i) <= lsd_threshold));
        end
      end
      for (int i = 1; i < SLOTS; i++) begin
        threshold_reached[s] = threshold_reached[s] | (has_rank[s][i] & (lsd_threshold == 4'(i)));
      end
    end
  end

  // distance and the step of each branch
  logic [SLOTS-1:0][6:0]            distance;
  logic [SLOTS-1:0]                 step_if_armed;
  logic [SLOTS-1:0]                 step_if_captured;
  logic [SLOTS-1:0]                 carried_from;
  logic [SLOTS-1:0]                 carried_enough;
  logic [SLOTS-1:0][SLOTS-1:0][3:0] carried_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic       no_replay_before;
      logic       first_outcome;
      logic       within_limit;
      logic       same_spacing;
      logic       no_replay_between;
      logic [6:0] since_select;
      no_replay_before = |(no_replay & through(s));
      first_outcome = 1'b0;
      since_select = '0;
      carried_from[s] = 1'b0;
      carried_enough[s] = 1'b0;
      carried_count[s] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        first_outcome = first_outcome | (hit[s][c] & first_pass[c][s]);
        since_select = since_select | ({7{hit[s][c]}} & cand_ops_since[c]);
        carried_from[s] = carried_from[s] | (hit[s][c] & cand_captured[c]);
        carried_enough[s] = carried_enough[s] | (hit[s][c] & |(needed[c] & has_rank[s]));
        carried_count[s] = carried_count[s] | ({SLOTS{{4{hit[s][c]}}}} & count_plus[c]);
      end
      // Left to wrap, because a first distance is only ever kept or output
      // after it passed the limit or matched the length, both 64 at most.
      distance[s] = '0;
      if (first_in_group[s]) begin
        distance[s] = since_select + 7'(s + 1);
      end
      within_limit = 1'b0;
      same_spacing = 1'b0;
      no_replay_between = 1'b0;
      for (int p = 0; p < s; p++) begin
        logic continues;
        continues = 1'b0;
        // the previous branch p had the same distance s - p
        if (s - 2 * p - 1 >= 0) begin
          for (int c = 0; c < CANDIDATES; c++) begin
            continues = continues | (hit_first[p][c] & since_is[c][s - 2 * p - 1]);
          end
        end
        if (2 * p >= s) begin
          continues = continues | previous[p][2 * p - s];
        end
        distance[s] = distance[s] | ({7{previous[s][p]}} & 7'(s - p));
        within_limit = within_limit | (previous[s][p] & (7'(s - p) <= lsd_length_limit));
        same_spacing = same_spacing | (previous[s][p] & continues);
        no_replay_between = no_replay_between | (previous[s][p] & (|((no_replay & through(s)) >> (p + 1))));
      end
      if (first_in_group[s]) begin
        step_if_armed[s] = first_outcome & !no_replay_before;
        step_if_captured[s] = first_outcome & !no_replay_before;
      end else begin
        step_if_armed[s] = within_limit & !no_replay_between;
        step_if_captured[s] = same_spacing & !no_replay_between;
      end
    end
  end

  // chain state and run after each branch
  logic [SLOTS-1:0]            captured_after;
  logic [SLOTS-1:0]            all_captured;
  logic [SLOTS-1:0]            threshold_captured;
  logic [SLOTS-1:0][SLOTS-1:0] run_reaches;
  logic [SLOTS-1:0][3:0]       count_after;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      captured_after[s] = chain_captured(member[s], step_if_armed, step_if_captured);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      all_captured[s] = &(~member[s] | captured_after);
      threshold_captured[s] = &(~threshold_span[s] | captured_after);
    end
  end

  // count for the candidate update
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < SLOTS; i++) begin
        logic [SLOTS-1:0] span;
        for (int q = 0; q < SLOTS; q++) begin
          span[q] = |(member_rank[s][q] & through(i));
        end
        run_reaches[s][i] = has_rank[s][i] & (&(~span | captured_after));
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      count_after[s] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        logic run_ends;
        run_ends = run_reaches[s][i];
        if (i + 1 < SLOTS) begin
          run_ends = run_ends & !run_reaches[s][i + 1];
        end
        if (all_captured[s] & carried_from[s]) begin
          count_after[s] = count_after[s] | ({4{run_ends}} & carried_count[s][i]);
        end else begin
          count_after[s] = count_after[s] | ({4{run_ends}} & 4'(i));
        end
      end
    end
  end

  // allocation
  logic [SLOTS-1:0]                  miss;
  logic [SLOTS-1:0]                  allocate_at;
  logic [SLOTS-1:0]                  allocated_chain;
  logic [47:0]                       allocated_target;
  logic [SLOTS-1:0][CANDIDATES-1:0]  victim_at;
  logic [CANDIDATES-1:0]             victim;

  assign miss = branch & ~hit_any;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocate_at[s] = miss[s] & !(|(miss & through(s - 1)));
    end
    for (int s = 0; s < SLOTS; s++) begin
      allocated_chain[s] = allocate_at[s];
      for (int p = 0; p < s; p++) begin
        allocated_chain[s] = allocated_chain[s] | (allocate_at[p] & same_target[s][p]);
      end
    end
    allocated_target = '0;
    for (int s = 0; s < SLOTS; s++) begin
      allocated_target = allocated_target | ({48{allocate_at[s]}} & slot_target[s]);
    end
  end

  // The victim is the least recently used candidate as it stands at the
  // allocating branch, so earlier branches of the group count as uses. It is
  // found for every slot in parallel and picked by the allocating slot.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [CANDIDATES-1:0] used;
      logic [CANDIDATES-1:0] oldest_unused;
      used = '0;
      for (int s = 0; s < k; s++) begin
        used = used | hit[s];
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        oldest_unused[c] = !used[c];
        for (int j = 0; j < CANDIDATES; j++) begin
          if (j != c) begin
            oldest_unused[c] = oldest_unused[c] & (used[j] | is_older(cand_older, c, j));
          end
        end
      end
      victim_at[k] = oldest_unused;
      // victim once every candidate is used
      if (k >= CANDIDATES) begin
        logic [CANDIDATES-1:0] oldest_used;
        logic                  found;
        oldest_used = '0;
        found = 1'b0;
        for (int s = 0; s < k; s++) begin
          logic last_use;
          last_use = hit_any[s];
          for (int q = s + 1; q < k; q++) begin
            last_use = last_use & !same_target[q][s];
          end
          oldest_used = oldest_used | ({CANDIDATES{last_use & !found}} & hit[s]);
          found = found | last_use;
        end
        if (&used) begin
          victim_at[k] = oldest_used;
        end
      end
    end
    victim = '0;
    for (int k = 0; k < SLOTS; k++) begin
      victim = victim | ({CANDIDATES{allocate_at[k]}} & victim_at[k]);
    end
  end

  // Branches to the replaced target after the allocating miss are misses as
  // well, and later misses are ignored, so neither may lock.
  logic [SLOTS-1:0] live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic replaced_before;
      replaced_before = 1'b0;
      for (int k = 0; k < s; k++) begin
        replaced_before = replaced_before | (allocate_at[k] & |(hit[s] & victim_at[k]));
      end
      live[s] = (hit_any[s] & !replaced_before) | allocated_chain[s];
    end
  end

  // lock decision
  logic [SLOTS-1:0] run_lock;
  logic [SLOTS-1:0] carried_lock;
  logic [SLOTS-1:0] lock_event;
  logic [SLOTS-1:0] lock_first;

  assign run_lock = threshold_reached & threshold_captured;
  assign carried_lock = carried_from & carried_enough & all_captured;
  assign lock_event = live & (run_lock | carried_lock);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lock_first[s] = lock_event[s] & !found;
      found = found | lock_event[s];
    end
    lock_valid = found & lsd_enable[group_thread] & !lock_blocked[group_thread];
    lock_slot = '0;
    lock_length = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lock_slot = lock_slot | ({3{lock_first[s]}} & 3'(s));
      lock_length = lock_length | ({7{lock_first[s]}} & distance[s]);
    end
  end

  // ops after each slot
  logic [3:0]            group_ops;
  logic [SLOTS-1:0][2:0] ops_after;
  logic [SLOTS-1:0]      no_replay_after;

  always_comb begin
    group_ops = '0;
    for (int s = 0; s < SLOTS; s++) begin
      group_ops = group_ops + 4'(slot_valid[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      ops_after[s] = 3'(group_ops - 4'(s + 1));
      no_replay_after[s] = |(no_replay >> (s + 1));
    end
  end

  // Slots after a locking branch still train the thread's candidates. This
  // is never seen, because the lock holds the thread until a redirect, and
  // the redirect empties its candidates.
  logic                             allocate;
  logic [CANDIDATES-1:0]            replaced;
  logic [CANDIDATES-1:0][SLOTS-1:0] last_hit;
  logic [CANDIDATES-1:0]            hit_in_group;
  logic [SLOTS-1:0]                 allocated_last;
  logic [CANDIDATES-1:0]            allocated_earlier;

  assign allocate = |allocate_at;
  assign replaced = {CANDIDATES{allocate}} & victim;

  always_comb begin
    logic later;
    for (int c = 0; c < CANDIDATES; c++) begin
      later = 1'b0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        last_hit[c][s] = hit[s][c] & !later;
        later = later | hit[s][c];
      end
      hit_in_group[c] = later;
    end
    later = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      allocated_last[s] = allocated_chain[s] & !later;
      later = later | allocated_chain[s];
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      allocated_earlier[c] = 1'b0;
      for (int s = 0; s < SLOTS - 1; s++) begin
        allocated_earlier[c] = allocated_earlier[c] | (allocated_last[s] & |(last_hit[c] >> (s + 1)));
      end
    end
  end

  // The replaced candidate is overwritten last, to keep the victim off the
  // long paths.
  logic [CANDIDATES-1:0]       update_captured;
  logic [CANDIDATES-1:0][6:0]  update_ops_since;
  logic [CANDIDATES-1:0][6:0]  update_length;
  logic [CANDIDATES-1:0][3:0]  update_count;
  logic [CANDIDATES-1:0]       update_no_replay;
  logic [PAIRS-1:0]            update_older;

  always_comb begin
    logic       allocated_captured;
    logic [6:0] allocated_ops_since;
    logic [6:0] allocated_length;
    logic [3:0] allocated_count;
    logic       allocated_no_replay;
    allocated_captured = |(allocated_last & captured_after);
    allocated_no_replay = |(allocated_last & no_replay_after);
    allocated_ops_since = '0;
    allocated_length = '0;
    allocated_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      allocated_ops_since = allocated_ops_since | ({7{allocated_last[s]}} & {4'd0, ops_after[s]});
      allocated_length = allocated_length | ({7{allocated_last[s]}} & distance[s]);
      allocated_count = allocated_count | ({4{allocated_last[s]}} & count_after[s]);
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [7:0] sum;
      sum = {1'b0, cand_ops_since[c]} + {4'd0, group_ops};
      update_captured[c] = cand_captured[c];
      update_ops_since[c] = sum[7] ? 7'd127 : sum[6:0];
      update_length[c] = cand_length[c];
      update_count[c] = cand_count[c];
      update_no_replay[c] = cand_no_replay[c] | (|no_replay);
      if (hit_in_group[c]) begin
        update_captured[c] = |(last_hit[c] & captured_after);
        update_ops_since[c] = '0;
        update_length[c] = '0;
        update_count[c] = '0;
        update_no_replay[c] = |(last_hit[c] & no_replay_after);
        for (int s = 0; s < SLOTS; s++) begin
          update_ops_since[c] = update_ops_since[c] | ({7{last_hit[c][s]}} & {4'd0, ops_after[s]});
          update_length[c] = update_length[c] | ({7{last_hit[c][s]}} & distance[s]);
          update_count[c] = update_count[c] | ({4{last_hit[c][s]}} & count_after[s]);
        end
      end
      if (replaced[c]) begin
        update_captured[c] = allocated_captured;
        update_ops_since[c] = allocated_ops_since;
        update_length[c] = allocated_length;
        update_count[c] = allocated_count;
        update_no_replay[c] = allocated_no_replay;
      end
    end
  end

  // lru order after the group
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        logic hit_earlier;
        hit_earlier = 1'b0;
        for (int s = 0; s < SLOTS - 1; s++) begin
          hit_earlier = hit_earlier | (last_hit[i][s] & |(last_hit[j] >> (s + 1)));
        end
        case ({hit_in_group[i], hit_in_group[j]})
          2'b00: update_older[pair(i, j)] = cand_older[pair(i, j)];
          2'b01: update_older[pair(i, j)] = 1'b1;
          2'b10: update_older[pair(i, j)] = 1'b0;
          default: update_older[pair(i, j)] = hit_earlier;
        endcase
        if (replaced[i]) begin
          update_older[pair(i, j)] = hit_in_group[j] & allocated_earlier[j];
        end
        if (replaced[j]) begin
          update_older[pair(i, j)] = !hit_in_group[i] | !allocated_earlier[i];
        end
      end
    end
  end

  // state registers
  logic group_present;

  assign group_present = |slot_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= '0;
      older_q <= '1;
    end else begin
      if (group_present) begin
        valid_q[group_thread] <= cand_valid | replaced;
        older_q[group_thread] <= update_older;
      end
      for (int t = 0; t < 2; t++) begin
        if (flush[t] | clear_all) begin
          valid_q[t] <= '0;
        end
      end
    end
  end

  // Fields below have no reset because none is read while its candidate is
  // empty, and an allocation writes all of them.
  always_ff @(posedge clock) begin
    if (group_present) begin
      captured_q[group_thread] <= update_captured;
      ops_since_q[group_thread] <= update_ops_since;
      length_q[group_thread] <= update_length;
      count_q[group_thread] <= update_count;
      no_replay_q[group_thread] <= update_no_replay;
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < CANDIDATES; c++) begin
      if (replaced[c]) begin
        target_q[group_thread][c] <= allocated_target;
      end
    end
  end

  // assertions
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_checks
    assert property (@(posedge clock) disable iff (reset !== 1'b0) $onehot0(hit[s]));
  end

  assert property (@(posedge clock) disable iff (reset !== 1'b0) lock_valid |-> (lock_length >= 7'd1) && (lock_length <= 7'd64));
  assert property (@(posedge clock) disable iff (reset !== 1'b0) (slot_valid & (slot_valid + 8'd1)) == 8'd0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) (lsd_threshold != 4'd0) && (lsd_length_limit >= 7'd1) && (lsd_length_limit <= 7'd64));

endmodule
