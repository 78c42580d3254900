module uoq_read_ctrl (
  input  logic            clock,
  input  logic            reset,
  input  logic            stall,
  input  logic            smt,
  input  logic [2:0]      wait_bound,
  input  logic            mode_change,
  input  logic [1:0]      flush,
  input  logic [1:0]      locked,
  input  logic [1:0][7:0] body_start,
  input  logic [1:0][6:0] body_length,
  output logic [7:0][4:0] window_row_0,
  output logic [7:0][3:0] window_row_1,
  input  logic [1:0][7:0] window_valid,
  input  logic [1:0][7:0] window_lock,
  input  logic [1:0][7:0] window_boundary,
  output logic [7:0][4:0] read_row,
  output logic [7:0]      read_used,
  output logic [3:0]      x_valid_lanes,
  output logic [3:0]      x_bank_lanes,
  output logic [2:0]      x_rotation,
  output logic            x_thread,
  output logic            x_replayed,
  output logic            x_fill
);

  function automatic logic [7:0] advance(input logic [7:0] entry, input logic [3:0] count, input logic in_half);
    logic [7:0] sum;
    sum = entry + 8'(count);
    return in_half ? {entry[7], sum[6:0]} : sum;
  endfunction

  function automatic logic [4:0] following_row(input logic [4:0] row, input logic in_half);
    return in_half ? {row[4], row[3:0] + 4'd1} : row + 5'd1;
  endfunction

  // position in a body shorter than 8 ops
  function automatic logic [2:0] body_position(input logic [3:0] position, input logic [6:0] length);
    logic [2:0] wrapped;
    case (length)
      7'd1: wrapped = 3'd0;
      7'd2: wrapped = 3'(position % 4'd2);
      7'd3: wrapped = 3'(position % 4'd3);
      7'd4: wrapped = 3'(position % 4'd4);
      7'd5: wrapped = 3'(position % 4'd5);
      7'd6: wrapped = 3'(position % 4'd6);
      7'd7: wrapped = 3'(position % 4'd7);
      default: wrapped = position[2:0];
    endcase
    return wrapped;
  endfunction

  localparam logic [1:0][7:0] BASE = {8'd128, 8'd0};

  typedef struct packed {
    logic [7:0] entry;
    logic       filled;
    logic       replaying;
    logic [1:0] waited;
  } thread_state_t;

  typedef struct packed {
    logic [3:0] valid_lanes;
    logic [3:0] bank_lanes;
    logic [2:0] rotation;
    logic       thread;
    logic       replayed;
    logic       fill;
  } stage_x_t;

  thread_state_t [1:0] state;
  logic [1:0][2:0]     wait_count;
  logic [1:0][7:0]     read_entry;
  logic [1:0]          filled;
  logic [1:0]          replaying;
  logic [1:0][1:0]     waited;
  logic                last_thread;
  logic [1:0]          owned;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      read_entry[t] = state[t].entry;
      filled[t] = state[t].filled;
      replaying[t] = state[t].replaying;
      waited[t] = state[t].waited;
    end
  end

  // thread 1 has no share in single-thread mode
  assign owned = {smt, 1'b1};

  // rows of the read pointer and of the body start
  logic [1:0][7:0][4:0] entry_rows;
  logic [1:0][7:0][4:0] fill_rows;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 8; b++) begin
        if (3'(b) >= read_entry[t][2:0]) begin
          entry_rows[t][b] = read_entry[t][7:3];
        end else begin
          entry_rows[t][b] = following_row(read_entry[t][7:3], smt);
        end
        if (3'(b) >= body_start[t][2:0]) begin
          fill_rows[t][b] = body_start[t][7:3];
        end else begin
          fill_rows[t][b] = following_row(body_start[t][7:3], smt);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      window_row_0[b] = entry_rows[0][b];
      window_row_1[b] = entry_rows[1][b][3:0];
    end
  end

  // window of each thread in lane order
  logic [1:0][7:0] lane_ready;
  logic [1:0][7:0] lane_prefix;
  logic [1:0][7:0] lane_boundary;
  logic [1:0]      found;
  logic [1:0][2:0] boundary_lane;
  logic [1:0][3:0] leading_lanes;
  logic [1:0][3:0] bank_lanes;
  logic [1:0][3:0] lane_count;

  // A streaming thread reads entries that are valid. Once replay has begun
  // the window walks the locked body, whose entries were freed on the way.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic seen;
      for (int i = 0; i < 8; i++) begin
        logic [2:0] bank;
        bank = read_entry[t][2:0] + 3'(i);
        lane_ready[t][i] = replaying[t] ? window_lock[t][bank] : window_valid[t][bank];
        lane_boundary[t][i] = window_boundary[t][bank];
      end
      lane_prefix[t][0] = lane_ready[t][0];
      for (int i = 1; i < 8; i++) begin
        lane_prefix[t][i] = lane_prefix[t][i - 1] & lane_ready[t][i];
      end
      leading_lanes[t] = '0;
      for (int i = 0; i < 8; i++) begin
        leading_lanes[t] = leading_lanes[t] + 4'(lane_prefix[t][i]);
      end
      seen = 1'b0;
      boundary_lane[t] = '0;
      for (int i = 0; i < 8; i++) begin
        if (lane_prefix[t][i] & lane_boundary[t][i] & !seen) begin
          boundary_lane[t] = 3'(i);
        end
        seen = seen | (lane_prefix[t][i] & lane_boundary[t][i]);
      end
      found[t] = seen;

      // lanes after the body end come from the head buffer
      bank_lanes[t] = found[t] ? 4'(boundary_lane[t]) + 4'd1 : leading_lanes[t];
      lane_count[t] = found[t] ? 4'd8 : leading_lanes[t];
    end
  end

  // next read entry: the window's end, or the body position after the head-buffer lanes
  logic [1:0][7:0] next_entry;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [2:0] head_lanes;
      head_lanes = 3'd7 - boundary_lane[t];
      if (found[t]) begin
        next_entry[t] = advance(body_start[t], 4'(body_position(4'(head_lanes), body_length[t])), smt);
      end else begin
        next_entry[t] = advance(read_entry[t], leading_lanes[t], smt);
      end
    end
  end

  // Thread choice from bank summaries, without the rotation into lanes.
  // The ready entries of a window are contiguous from the read entry and
  // nothing beyond a body end is ready, so these match the lane results.
  logic [1:0][7:0] bank_ready;
  logic [1:0]      first_ready;
  logic [1:0]      all_ready;
  logic [1:0]      end_seen;
  logic [1:0]      fill_needed;
  logic [1:0]      has_ops;
  logic [1:0]      can_fill;
  logic [1:0]      forced;
  logic            any;
  logic            chosen;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic active;
      bank_ready[t] = replaying[t] ? window_lock[t] : window_valid[t];
      first_ready[t] = bank_ready[t][read_entry[t][2:0]];
      all_ready[t] = &bank_ready[t];
      end_seen[t] = |(bank_ready[t] & window_boundary[t]);
      active = owned[t] & !flush[t];
      fill_needed[t] = locked[t] & !filled[t];
      has_ops[t] = active & (fill_needed[t] | first_ready[t]);
      can_fill[t] = active & !fill_needed[t] & (all_ready[t] | end_seen[t]);
      forced[t] = has_ops[t] & (waited[t] == 2'd2);
    end
  end

  // A thread that can fill eight slots goes first, two such threads
  // alternate, and a thread with fewer ops is served once it is due.
  always_comb begin
    any = |has_ops;
    if (has_ops != 2'b11) begin
      chosen = has_ops[1];
    end else if (forced[0] != forced[1]) begin
      chosen = forced[1];
    end else if (can_fill[0] != can_fill[1]) begin
      chosen = can_fill[1];
    end else begin
      chosen = !last_thread;
    end
  end

  // read rows and stage X of the choice
  logic       fill;
  logic [3:0] fill_lanes;

  assign fill = fill_needed[chosen];
  assign fill_lanes = (body_length[chosen] > 7'd8) ? 4'd8 : body_length[chosen][3:0];

  logic [1:0][7:0][4:0] thread_rows;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      thread_rows[t] = fill_needed[t] ? fill_rows[t] : entry_rows[t];
    end
  end

  assign read_row = thread_rows[chosen];

  // Banks that stage X takes lanes from, which are the only banks read. The
  // lanes of a thread start at its rotation, so the banks are a run from it.
  logic [1:0][7:0] thread_used;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [3:0] lanes;
      logic [2:0] rotation;
      if (fill_needed[t]) begin
        lanes = (body_length[t] > 7'd8) ? 4'd8 : body_length[t][3:0];
        rotation = body_start[t][2:0];
      end else begin
        lanes = bank_lanes[t];
        rotation = read_entry[t][2:0];
      end
      for (int b = 0; b < 8; b++) begin
        logic [2:0] lane;
        lane = 3'(b) - rotation;
        thread_used[t][b] = {1'b0, lane} < lanes;
      end
    end
  end

  assign read_used = (!reset & any) ? thread_used[chosen] : 8'd0;

  // Each flop below loads either its held value or its next value, and the
  // stall chooses between the two as the last step. The next values are kept
  // as nets so that synthesis cannot fold the late stall into the choice.
  stage_x_t            x_state;
  stage_x_t            x_held;
  (* keep *) stage_x_t x_next;

  always_comb begin
    x_next = '0;
    if (!reset) begin
      x_next.valid_lanes = (any & !fill) ? lane_count[chosen] : 4'd0;
      x_next.bank_lanes = !any ? 4'd0 : fill ? fill_lanes : bank_lanes[chosen];
      x_next.rotation = fill ? body_start[chosen][2:0] : read_entry[chosen][2:0];
      x_next.thread = chosen;
      x_next.replayed = replaying[chosen];
      x_next.fill = any & fill;
    end
  end

  // a flush of its thread clears stage X also during a stall
  always_comb begin
    x_held = x_state;
    if (reset) begin
      x_held = '0;
    end else if (flush[x_state.thread]) begin
      x_held.valid_lanes = '0;
      x_held.fill = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    x_state <= stall ? x_held : x_next;
  end

  assign x_valid_lanes = x_state.valid_lanes;
  assign x_bank_lanes = x_state.bank_lanes;
  assign x_rotation = x_state.rotation;
  assign x_thread = x_state.thread;
  assign x_replayed = x_state.replayed;
  assign x_fill = x_state.fill;

  // read pointers, replay state and waiting counts
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic                     served;
    logic                     restart;
    logic                     waiting;
    logic [2:0]               count_held;
    logic [2:0]               count_up;
    logic                     due_up;
    (* keep *) logic [2:0]    count_next;
    thread_state_t            held;
    (* keep *) thread_state_t next;

    assign served = any & (chosen == 1'(t));
    assign restart = reset | mode_change | flush[t];
    assign waiting = has_ops[t] & !served;

    // The wait state is 0 idle, 1 waiting and 2 due. It is loaded from the
    // count after this edge, so that the choice reads the due state from a
    // flop. The count and due state after a waiting cycle come from flops
    // alone, and the late choice only selects them.
    assign count_up = (wait_count[t] == 3'd7) ? 3'd7 : wait_count[t] + 3'd1;
    assign due_up = count_up >= wait_bound;
    assign count_held = restart ? 3'd0 : wait_count[t];
    assign count_next = (!restart & waiting) ? count_up : 3'd0;

    always_ff @(posedge clock) begin
      wait_count[t] <= stall ? count_held : count_next;
    end

    always_comb begin
      held = state[t];
      if (restart) begin
        held = '{entry: BASE[t], filled: 1'b0, replaying: 1'b0, waited: 2'd0};
      end
    end

    always_comb begin
      next = held;
      if (!restart) begin
        if (served & fill) begin
          next.filled = 1'b1;
        end
        if (served & !fill) begin
          next.entry = next_entry[t];
          next.replaying = replaying[t] | found[t];
        end
        if (waiting) begin
          next.waited = due_up ? 2'd2 : 2'd1;
        end else begin
          next.waited = 2'd0;
        end
      end
    end

    always_ff @(posedge clock) begin
      state[t] <= stall ? held : next;
    end
  end

  logic            last_held;
  (* keep *) logic last_next;

  assign last_held = !reset & last_thread;
  assign last_next = !reset & (any ? chosen : last_thread);

  always_ff @(posedge clock) begin
    last_thread <= stall ? last_held : last_next;
  end

  // Body ends exist only in a locked share, and the summaries match the lanes.
  // In single-thread mode the window of thread 1 looks at the upper half of
  // thread 0's share, so only a thread's own share is checked.
  // the banks read are those whose lanes stage X takes
  for (genvar b = 0; b < 8; b++) begin : g_read_checks
    assert property (@(posedge clock) disable iff (reset !== 1'b0) read_used[b] == ({1'b0, 3'(3'(b) - x_next.rotation)} < x_next.bank_lanes));
  end

  for (genvar t = 0; t < 2; t++) begin : g_checks
    assert property (@(posedge clock) disable iff (reset !== 1'b0) (owned[t] & found[t]) |-> locked[t]);
    assert property (@(posedge clock) disable iff (reset !== 1'b0) (has_ops[t] & !fill_needed[t]) |-> (found[t] == end_seen[t]) && (can_fill[t] == (lane_count[t] == 4'd8)));
  end

endmodule
