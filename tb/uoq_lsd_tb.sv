`timescale 1ns / 1ps

module uoq_lsd_tb;

  parameter int LOOP_CANDIDATES = 8;

  localparam int CANDIDATES = LOOP_CANDIDATES;
  localparam int POOL = 24;

  logic             clock;
  logic             reset;
  logic [7:0]       slot_valid;
  logic             group_thread;
  logic [7:0]       slot_backward_taken;
  logic [7:0]       slot_no_replay;
  logic [7:0][47:0] slot_target;
  logic [1:0]       lsd_enable;
  logic [3:0]       lsd_threshold;
  logic [6:0]       lsd_length_limit;
  logic [1:0]       lock_blocked;
  logic [1:0]       flush;
  logic             clear_all;
  logic             lock_valid;
  logic [2:0]       lock_slot;
  logic [6:0]       lock_length;

  uoq_lsd #(
    .LOOP_CANDIDATES(LOOP_CANDIDATES)
  ) dut (
    .clock(clock),
    .reset(reset),
    .slot_valid(slot_valid),
    .group_thread(group_thread),
    .slot_backward_taken(slot_backward_taken),
    .slot_no_replay(slot_no_replay),
    .slot_target(slot_target),
    .lsd_enable(lsd_enable),
    .lsd_threshold(lsd_threshold),
    .lsd_length_limit(lsd_length_limit),
    .lock_blocked(lock_blocked),
    .flush(flush),
    .clear_all(clear_all),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .lock_length(lock_length)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // reference model, one branch at a time
  bit          model_valid     [2][CANDIDATES];
  bit          model_captured  [2][CANDIDATES];
  logic [47:0] model_target    [2][CANDIDATES];
  int          model_ops_since [2][CANDIDATES];
  int          model_length    [2][CANDIDATES];
  int          model_count     [2][CANDIDATES];
  bit          model_no_replay [2][CANDIDATES];
  longint      model_used      [2][CANDIDATES];
  longint      use_counter;

  // coverage
  int errors;
  int cycles;
  int locks;
  int lock_at_length [65];
  int lock_in_group_chain;
  int lock_at_later_slot;
  int captures_in_group;
  int victim_used_in_group;
  int ignored_misses;
  int blocked_locks;

  function automatic void model_empty(input int thread);
    for (int c = 0; c < CANDIDATES; c++) begin
      model_valid[thread][c] = 1'b0;
    end
  endfunction

  function automatic void model_reset();
    use_counter = 0;
    for (int t = 0; t < 2; t++) begin
      model_empty(t);
      for (int c = 0; c < CANDIDATES; c++) begin
        model_used[t][c] = 0;
      end
    end
  endfunction

  function automatic void model_step(output bit expect_lock, output int expect_slot, output int expect_length);
    int  thread;
    bit  allocated;
    bit  seen_in_group [CANDIDATES];
    int  last_slot_of [CANDIDATES];
    thread = int'(group_thread);
    allocated = 1'b0;
    expect_lock = 1'b0;
    expect_slot = 0;
    expect_length = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      seen_in_group[c] = 1'b0;
      last_slot_of[c] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      int hit;
      if (expect_lock || !slot_valid[s]) begin
        continue;
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        if (model_ops_since[thread][c] < 127) begin
          model_ops_since[thread][c]++;
        end
        if (slot_no_replay[s]) begin
          model_no_replay[thread][c] = 1'b1;
        end
      end
      if (!slot_backward_taken[s]) begin
        continue;
      end
      hit = -1;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (model_valid[thread][c] && model_target[thread][c] == slot_target[s]) begin
          hit = c;
        end
      end
      if (hit < 0) begin
        int victim;
        if (allocated) begin
          ignored_misses++;
          continue;
        end
        allocated = 1'b1;
        victim = 0;
        for (int c = 1; c < CANDIDATES; c++) begin
          if (model_used[thread][c] < model_used[thread][victim]) begin
            victim = c;
          end
        end
        if (seen_in_group[victim]) begin
          victim_used_in_group++;
        end
        model_valid[thread][victim] = 1'b1;
        model_captured[thread][victim] = 1'b0;
        model_target[thread][victim] = slot_target[s];
        model_ops_since[thread][victim] = 0;
        model_no_replay[thread][victim] = 1'b0;
        model_used[thread][victim] = ++use_counter;
        seen_in_group[victim] = 1'b1;
        last_slot_of[victim] = s;
        continue;
      end
      if (!model_captured[thread][hit]) begin
        if (model_ops_since[thread][hit] <= int'(lsd_length_limit) && !model_no_replay[thread][hit]) begin
          model_captured[thread][hit] = 1'b1;
          model_length[thread][hit] = model_ops_since[thread][hit];
          model_count[thread][hit] = 0;
          if (last_slot_of[hit] >= 0) begin
            captures_in_group++;
          end
        end
      end else if (model_ops_since[thread][hit] == model_length[thread][hit] && !model_no_replay[thread][hit]) begin
        if (model_count[thread][hit] < 15) begin
          model_count[thread][hit]++;
        end
        if (model_count[thread][hit] >= int'(lsd_threshold)) begin
          if (lsd_enable[thread] && !lock_blocked[thread]) begin
            expect_lock = 1'b1;
            expect_slot = s;
            expect_length = model_length[thread][hit];
            if (last_slot_of[hit] >= 0) begin
              lock_in_group_chain++;
            end
          end else begin
            blocked_locks++;
          end
        end
      end else begin
        model_captured[thread][hit] = 1'b0;
      end
      model_ops_since[thread][hit] = 0;
      model_no_replay[thread][hit] = 1'b0;
      model_used[thread][hit] = ++use_counter;
      seen_in_group[hit] = 1'b1;
      last_slot_of[hit] = s;
    end
    for (int t = 0; t < 2; t++) begin
      if (flush[t] || clear_all) begin
        model_empty(t);
      end
    end
  endfunction

  // op streams, one loop program per thread
  logic [47:0] pool [POOL];
  int          body_length    [2];
  logic [47:0] body_target    [2];
  int          body_position  [2];
  int          loops_left     [2];
  int          loop_branches  [2];
  bit          locked         [2];
  int          locked_cycles  [2];
  int          slot_branch_number [8];

  int extra_branch_percent;
  int extra_branch_pool;
  int no_replay_percent;
  int short_body_percent;
  bit long_iterations;

  function automatic int pick_length();
    int roll;
    roll = $urandom_range(99);
    if (roll < short_body_percent) begin
      return $urandom_range(1, 8);
    end
    if (roll < 90) begin
      return $urandom_range(9, 64);
    end
    if (roll < 96) begin
      return $urandom_range(65, 80);
    end
    return $urandom_range(120, 200);
  endfunction

  function automatic void new_loop(input int thread);
    body_length[thread] = pick_length();
    body_target[thread] = pool[$urandom_range(POOL - 1)];
    body_position[thread] = 0;
    loops_left[thread] = long_iterations ? 1000 : $urandom_range(1, 12);
    loop_branches[thread] = 0;
  endfunction

  function automatic void next_op(input int thread, input int s);
    slot_backward_taken[s] = 1'b0;
    slot_no_replay[s] = ($urandom_range(99) < no_replay_percent);
    slot_target[s] = 48'({$urandom, $urandom});
    slot_branch_number[s] = 0;
    body_position[thread]++;
    if (body_position[thread] == body_length[thread]) begin
      slot_backward_taken[s] = 1'b1;
      slot_target[s] = body_target[thread];
      body_position[thread] = 0;
      loop_branches[thread]++;
      slot_branch_number[s] = loop_branches[thread];
      loops_left[thread]--;
      if (loops_left[thread] == 0) begin
        new_loop(thread);
      end
    end else if ($urandom_range(99) < extra_branch_percent) begin
      slot_backward_taken[s] = 1'b1;
      slot_target[s] = pool[$urandom_range(extra_branch_pool - 1)];
    end
  endfunction

  function automatic void idle_inputs();
    slot_valid = '0;
    slot_backward_taken = 8'($urandom);
    slot_no_replay = 8'($urandom);
    for (int s = 0; s < 8; s++) begin
      slot_target[s] = pool[$urandom_range(POOL - 1)];
    end
    flush = '0;
    clear_all = 1'b0;
  endfunction

  function automatic void make_group(input int thread, input int size);
    idle_inputs();
    group_thread = 1'(thread);
    for (int s = 0; s < size; s++) begin
      slot_valid[s] = 1'b1;
      next_op(thread, s);
    end
  endfunction

  // compare at the end of the cycle, then step the model
  int last_lock_branch;

  task automatic finish_cycle();
    bit expect_lock;
    int expect_slot;
    int expect_length;
    #1;
    model_step(expect_lock, expect_slot, expect_length);
    cycles++;
    if ($isunknown({lock_valid, lock_slot, lock_length})) begin
      errors++;
      $display("unknown output at %0t", $time);
    end
    if (lock_valid !== expect_lock || (expect_lock && (int'(lock_slot) !== expect_slot || int'(lock_length) !== expect_length))) begin
      errors++;
      if (errors <= 20) begin
        $display("mismatch at %0t: thread %0d valid %b branch %b no_replay %b: lock %b slot %0d length %0d, expected %b %0d %0d",
                 $time, group_thread, slot_valid, slot_backward_taken & slot_valid, slot_no_replay & slot_valid,
                 lock_valid, lock_slot, lock_length, expect_lock, expect_slot, expect_length);
      end
    end
    if (expect_lock) begin
      locks++;
      lock_at_length[expect_length]++;
      if (expect_slot > 0) begin
        lock_at_later_slot++;
      end
      last_lock_branch = slot_branch_number[expect_slot];
      locked[group_thread] = 1'b1;
      locked_cycles[group_thread] = 0;
    end
    @(negedge clock);
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    idle_inputs();
    group_thread = 1'b0;
    lock_blocked = '0;
    repeat (3) @(negedge clock);
    reset = 1'b0;
    model_reset();
    locked[0] = 1'b0;
    locked[1] = 1'b0;
  endtask

  task automatic clear_everything();
    idle_inputs();
    clear_all = 1'b1;
    lock_blocked = '0;
    finish_cycle();
    locked[0] = 1'b0;
    locked[1] = 1'b0;
  endtask

  // every body length locks at the sixth branch with the default threshold
  task automatic loop_length_sweep(input bit random_sizes);
    lsd_enable = 2'b11;
    lsd_threshold = 4'd4;
    lsd_length_limit = 7'd64;
    extra_branch_percent = 0;
    no_replay_percent = 0;
    long_iterations = 1;
    for (int length = 1; length <= 64; length++) begin
      int guard;
      clear_everything();
      body_length[0] = length;
      body_target[0] = pool[length % POOL];
      body_position[0] = 0;
      loops_left[0] = 1000;
      loop_branches[0] = 0;
      last_lock_branch = 0;
      guard = 0;
      while (!locked[0] && guard < 200) begin
        make_group(0, random_sizes ? $urandom_range(1, 8) : 8);
        finish_cycle();
        guard++;
      end
      if (!locked[0] || last_lock_branch != 6 || lock_at_length[length] == 0) begin
        errors++;
        $display("length %0d: locked %b at branch %0d, expected a lock at branch 6", length, locked[0], last_lock_branch);
      end
    end
  endtask

  // bodies that must never lock
  task automatic no_lock_case(input int length, input int limit, input int percent);
    lsd_enable = 2'b11;
    lsd_threshold = 4'd1;
    lsd_length_limit = 7'(limit);
    extra_branch_percent = 0;
    no_replay_percent = percent;
    long_iterations = 1;
    clear_everything();
    body_length[0] = length;
    body_target[0] = pool[0];
    body_position[0] = 0;
    loops_left[0] = 1000;
    loop_branches[0] = 0;
    while (loop_branches[0] < 12) begin
      make_group(0, 8);
      finish_cycle();
    end
    if (locked[0]) begin
      errors++;
      $display("length %0d with limit %0d locked", length, limit);
    end
  endtask

  // a saturated count locks at the next branch once the thread is enabled
  task automatic enable_late_case(input int threshold, input int branches);
    lsd_enable = 2'b10;
    lsd_threshold = 4'(threshold);
    lsd_length_limit = 7'd64;
    extra_branch_percent = 0;
    no_replay_percent = 0;
    long_iterations = 1;
    clear_everything();
    body_length[0] = 5;
    body_target[0] = pool[3];
    body_position[0] = 0;
    loops_left[0] = 1000;
    loop_branches[0] = 0;
    while (loop_branches[0] < branches) begin
      make_group(0, 5);
      finish_cycle();
    end
    lsd_enable = 2'b11;
    make_group(0, 5);
    finish_cycle();
    if (!locked[0] || last_lock_branch != branches + 1) begin
      errors++;
      $display("late enable: locked %b at branch %0d after %0d", locked[0], last_lock_branch, branches);
    end
  endtask

  // random traffic on both threads
  task automatic random_traffic(input int count);
    long_iterations = 0;
    for (int i = 0; i < count; i++) begin
      int thread;
      if (i % 2000 == 0) begin
        extra_branch_percent = $urandom_range(0, 3) * $urandom_range(0, 12);
        extra_branch_pool = POOL;
        no_replay_percent = $urandom_range(0, 2) * $urandom_range(0, 2);
        short_body_percent = $urandom_range(20, 90);
        // branch storm over a few targets more than the candidates
        if ($urandom_range(3) == 0) begin
          extra_branch_percent = $urandom_range(50, 90);
          extra_branch_pool = CANDIDATES + $urandom_range(1, 3);
        end
      end
      if (i % 500 == 0) begin
        lsd_threshold = ($urandom_range(3) == 0) ? 4'($urandom_range(1, 15)) : 4'($urandom_range(1, 4));
        lsd_length_limit = ($urandom_range(2) == 0) ? 7'($urandom_range(1, 64)) : 7'd64;
      end
      if ($urandom_range(199) == 0) begin
        lsd_enable = 2'($urandom);
      end
      thread = $urandom_range(1);
      if (locked[thread]) begin
        thread = 1 - thread;
      end
      if (locked[thread] || $urandom_range(9) == 0) begin
        idle_inputs();
        group_thread = 1'($urandom);
      end else begin
        make_group(thread, ($urandom_range(2) == 0) ? $urandom_range(1, 8) : 8);
      end
      for (int t = 0; t < 2; t++) begin
        lock_blocked[t] = locked[t] | ($urandom_range(29) == 0);
        if (locked[t]) begin
          locked_cycles[t]++;
          if (locked_cycles[t] > $urandom_range(1, 20)) begin
            flush[t] = 1'b1;
            locked[t] = 1'b0;
            new_loop(t);
          end
        end else if ($urandom_range(299) == 0) begin
          flush[t] = 1'b1;
          new_loop(t);
        end
      end
      clear_all = ($urandom_range(999) == 0);
      finish_cycle();
    end
  endtask

  initial begin
    int seed;
    int random_cycles;
    int lengths_seen;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 200000;
    end
    for (int i = 0; i < POOL; i++) begin
      pool[i] = 48'({$urandom, $urandom});
    end
    // near misses: targets one bit apart
    for (int i = POOL / 2; i < POOL; i++) begin
      pool[i] = pool[i - POOL / 2] ^ (48'd1 << $urandom_range(47));
    end
    errors = 0;
    cycles = 0;
    locks = 0;
    short_body_percent = 50;
    extra_branch_pool = POOL;
    lsd_enable = 2'b11;
    lsd_threshold = 4'd4;
    lsd_length_limit = 7'd64;
    apply_reset();
    new_loop(0);
    new_loop(1);

    loop_length_sweep(1'b0);
    loop_length_sweep(1'b1);
    no_lock_case(65, 64, 0);
    no_lock_case(130, 64, 0);
    no_lock_case(192, 64, 0);
    no_lock_case(30, 29, 0);
    no_lock_case(3, 64, 100);
    enable_late_case(4, 30);
    enable_late_case(15, 20);
    clear_everything();
    random_traffic(random_cycles);

    lengths_seen = 0;
    for (int length = 1; length <= 64; length++) begin
      lengths_seen += (lock_at_length[length] > 0);
    end
    $display("candidates %0d: %0d cycles, %0d locks, %0d of 64 body lengths locked", CANDIDATES, cycles, locks, lengths_seen);
    $display("locks at a later slot %0d, locks chained inside a group %0d, captures inside a group %0d",
             lock_at_later_slot, lock_in_group_chain, captures_in_group);
    $display("victims used earlier in the group %0d, ignored misses %0d, locks held back %0d",
             victim_used_in_group, ignored_misses, blocked_locks);
    if (lengths_seen != 64 || lock_in_group_chain == 0 || captures_in_group == 0 || ignored_misses == 0 || blocked_locks == 0
        || (CANDIDATES < 8 && victim_used_in_group == 0)) begin
      errors++;
      $display("coverage goal missed");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
