module uoq_ring_ctrl (
  input  logic            clock,
  input  logic            reset,
  input  logic            early_reset,
  input  logic            smt_mode_request,
  output logic            smt,
  output logic            smt_change_pending,
  output logic            mode_change,
  input  logic            redirect_valid,
  input  logic            redirect_thread,
  output logic [1:0]      flush,
  input  logic [7:0]      offered,
  input  logic            dec_thread,
  output logic [1:0]      dec_ready,
  output logic [1:0]      dec_power_down,
  input  logic [7:0]      slot_valid,
  input  logic [7:0]      write_valid,
  input  logic            group_thread,
  input  logic [7:0]      group_pointer,
  output logic [1:0][7:0] write_entry_next,
  input  logic            lock_valid,
  input  logic [2:0]      lock_slot,
  input  logic [6:0]      lock_length,
  output logic [1:0]      lock_blocked,
  output logic [1:0]      locked,
  output logic [1:0][6:0] locked_length,
  output logic [1:0][7:0] body_start,
  output logic            lock_apply,
  output logic            lock_thread,
  output logic [7:0]      lock_start,
  output logic [7:0]      lock_end,
  input  logic            alloc_stall,
  input  logic            bundle_thread,
  input  logic [3:0]      bundle_stream_count,
  output logic            stall_registered,
  output logic [7:0]      bank_free,
  output logic [7:0][4:0] bank_free_row
);

  function automatic logic [7:0] advance(input logic [7:0] entry, input logic [3:0] count, input logic in_half);
    logic [7:0] sum;
    sum = entry + 8'(count);
    return in_half ? {entry[7], sum[6:0]} : sum;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int s = 0; s < 8; s++) begin
      total = total + 4'(bits[s]);
    end
    return total;
  endfunction

  localparam logic [1:0][7:0] BASE = {8'd128, 8'd0};

  logic [1:0][7:0] write_entry;
  logic [1:0][7:0] free_entry;
  logic [1:0][8:0] occupied;

  // mode and the registered redirect
  logic idle;

  assign smt_change_pending = smt_mode_request != smt;
  assign idle = (occupied == '0) & (slot_valid == '0) & (locked == '0);

  // dec_ready is already low, so no transfer can land at the change edge
  assign mode_change = smt_change_pending & idle & (dec_ready == '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      smt <= 1'b0;
    end else if (mode_change) begin
      smt <= smt_mode_request;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush <= '0;
    end else begin
      flush[0] <= redirect_valid & !redirect_thread;
      flush[1] <= redirect_valid & redirect_thread & smt;
    end
  end

  // frees from the bundle taken at the last edge
  logic [3:0] taken_count;
  logic       taken_thread;
  logic [3:0] free_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      taken_count <= '0;
    end else begin
      taken_count <= flush[bundle_thread] ? 4'd0 : bundle_stream_count;
    end
  end

  always_ff @(posedge clock) begin
    taken_thread <= bundle_thread;
    stall_registered <= alloc_stall;
  end

  assign free_count = stall_registered ? 4'd0 : taken_count;

  // The pointer and the count take the whole group, also the ops that a lock
  // drops, because a locked thread writes nothing more until the flush
  // resets both. Only the entry valid bits see the late lock.
  logic [3:0] group_count;

  assign group_count = ones(write_valid);

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [3:0] written;
    logic [3:0] freed;
    logic       restart;

    assign written = (group_thread == 1'(t)) ? group_count : 4'd0;
    assign freed = (taken_thread == 1'(t)) ? free_count : 4'd0;
    assign restart = reset | mode_change | flush[t];
    assign write_entry_next[t] = restart ? BASE[t] : advance(write_entry[t], written, smt);

    always_ff @(posedge clock) begin
      write_entry[t] <= write_entry_next[t];
      if (restart) begin
        free_entry[t] <= BASE[t];
        occupied[t] <= '0;
      end else begin
        free_entry[t] <= advance(free_entry[t], freed, smt);
        occupied[t] <= occupied[t] + 9'(written) - 9'(freed);
      end
    end
  end

  // free decode per bank
  logic [7:0] free_from;
  logic [4:0] free_row;
  logic [4:0] free_next_row;

  assign free_from = free_entry[taken_thread];
  assign free_row = free_from[7:3];
  assign free_next_row = smt ? {free_row[4], free_row[3:0] + 4'd1} : free_row + 5'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      position = 3'(b) - free_from[2:0];
      bank_free[b] = 4'(position) < free_count;
      bank_free_row[b] = (3'(b) >= free_from[2:0]) ? free_row : free_next_row;
    end
  end

  // lock edge: the late decision goes straight into flops
  logic [1:0]      lock_taken;
  logic [1:0][7:0] lock_base;
  logic [1:0][2:0] lock_offset;
  logic [1:0][6:0] length;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      lock_taken[t] = lock_valid & (group_thread == 1'(t));
    end
  end

  assign lock_blocked = flush | locked | {2{smt_change_pending}};

  always_ff @(posedge clock) begin
    if (reset) begin
      locked <= '0;
    end else begin
      locked <= (locked | lock_taken) & ~flush;
    end
  end

  always_ff @(posedge clock) begin
    for (int t = 0; t < 2; t++) begin
      if (lock_taken[t]) begin
        lock_base[t] <= group_pointer;
        lock_offset[t] <= lock_slot;
        length[t] <= lock_length;
      end
    end
  end

  assign locked_length = length;

  // body end and start, wrapped in the share
  logic [1:0][7:0] end_entry;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [7:0] start;
      end_entry[t] = advance(lock_base[t], 4'(lock_offset[t]), smt);
      start = end_entry[t] - 8'(length[t]) + 8'd1;
      body_start[t] = smt ? {end_entry[t][7], start[6:0]} : start;
    end
  end

  // The lock bits of the body are set two edges after the lock edge, from
  // registered bounds. Only replay windows read them, and the first one
  // comes after the fill and the window that reaches the body end.
  logic lock_new;
  logic lock_new_thread;
  logic apply_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      lock_new <= 1'b0;
      apply_pending <= 1'b0;
    end else begin
      lock_new <= lock_valid;
      apply_pending <= lock_new & !flush[lock_new_thread];
    end
  end

  always_ff @(posedge clock) begin
    lock_new_thread <= group_thread;
    lock_thread <= lock_new_thread;
    lock_start <= body_start[lock_new_thread];
    lock_end <= end_entry[lock_new_thread];
  end

  assign lock_apply = apply_pending & !flush[lock_thread];

  // ready for the coming edge, from the ring, the input register and the decode bus
  for (genvar t = 0; t < 2; t++) begin : g_ready
    logic [9:0] share;
    logic [9:0] room;
    logic       incoming;
    logic       fits;
    logic       allowed;

    assign share = (smt ? 10'd128 : 10'd256) - 10'd8;
    assign room = share - 10'(occupied[t]) - ((group_thread == 1'(t)) ? 10'(ones(slot_valid)) : 10'd0);

    // the valid count of the bus arrives late and only selects among precomputed cases
    assign incoming = (dec_thread == 1'(t)) & dec_ready[t] & offered[room[2:0]];
    assign fits = !room[9] & ((room[8:3] != '0) | !incoming);
    assign allowed = ((t == 0) | smt) & !smt_change_pending & !locked[t] & !lock_taken[t];

    // A reset of one edge resets the state at the same edge that loads ready,
    // so ready is loaded with the value of the reset state. Thread 0 is then
    // ready and thread 1 is off in single-thread mode.
    always_ff @(posedge clock) begin
      if (early_reset) begin
        dec_ready[t] <= 1'b0;
      end else if (reset) begin
        dec_ready[t] <= (t == 0);
      end else begin
        dec_ready[t] <= allowed & fits;
      end
    end
  end

  assign dec_power_down = locked & ~flush;

  for (genvar t = 0; t < 2; t++) begin : g_checks
    assert property (@(posedge clock) disable iff (reset !== 1'b0) occupied[t] <= (smt ? 9'd128 : 9'd256));
    assert property (@(posedge clock) disable iff (reset !== 1'b0) (slot_valid != '0 && group_thread == 1'(t)) |-> (group_pointer == write_entry[t]));
  end

endmodule
