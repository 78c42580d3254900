module uoq_lock_formal (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic [1119:0] dec_slot,
  input  logic          dec_thread,
  output logic [1:0]    dec_ready,
  output logic [1:0]    dec_power_down,
  output logic [1199:0] alloc_slot,
  input  logic          alloc_stall,
  input  logic          redirect_valid,
  input  logic          redirect_thread,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,
  output logic [1:0]    fails_lanes,
  output logic          fails_new,
  output logic          fails_apply,
  output logic [1:0]    fails_filled,
  output logic [1:0]    fails_replay,
  output logic          fails_share,
  output logic          fails_single,
  output logic          fails_group,
  output logic [1:0]    fails_body,
  output logic [1:0]    fails_end,
  output logic          fails_boundary,
  output logic [1:0]    fails_read,
  output logic          invariant_holds
);

  uoq_formal #(
    .NARROW(1'b0),
    .LATE_RESET(1'b1)
  ) u_formal (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .dec_slot(dec_slot),
    .dec_thread(dec_thread),
    .dec_ready(dec_ready),
    .dec_power_down(dec_power_down),
    .alloc_slot(alloc_slot),
    .alloc_stall(alloc_stall),
    .redirect_valid(redirect_valid),
    .redirect_thread(redirect_thread),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // distance of an entry from a start, wrapped in the share
  function automatic logic [7:0] offset(input logic [7:0] entry, input logic [7:0] start, input logic in_half);
    logic [7:0] difference;
    difference = entry - start;
    return in_half ? {1'b0, difference[6:0]} : difference;
  endfunction

  // design state read by the clauses
  logic                  smt;
  logic [1:0]            flush;
  logic [1:0]            locked;
  logic [1:0][7:0]       body_start;
  logic [1:0][7:0]       end_entry;
  logic                  lock_new;
  logic                  lock_new_thread;
  logic                  apply_pending;
  logic                  lock_thread;
  logic [7:0]            lock_start;
  logic [7:0]            lock_end;
  logic [1:0][7:0]       write_entry;
  logic [1:0]            ready;
  logic [7:0]            slot_valid;
  logic                  group_thread;
  logic [7:0]            group_pointer;
  logic [7:0][7:0]       bank_select;
  logic [1:0][7:0]       read_entry;
  logic [1:0]            filled;
  logic [1:0]            replaying;
  logic [1:0]            fill_needed;
  logic [1:0][7:0]       lane_ready;
  logic [1:0][7:0]       lane_boundary;
  logic [7:0][31:0]      lock;
  logic [7:0][31:0]      boundary;

  assign smt = u_formal.u_uoq.smt;
  assign flush = u_formal.u_uoq.flush;
  assign locked = u_formal.u_uoq.locked;
  assign body_start = u_formal.u_uoq.body_start;
  assign end_entry = u_formal.u_uoq.u_ring_ctrl.end_entry;
  assign lock_new = u_formal.u_uoq.u_ring_ctrl.lock_new;
  assign lock_new_thread = u_formal.u_uoq.u_ring_ctrl.lock_new_thread;
  assign apply_pending = u_formal.u_uoq.u_ring_ctrl.apply_pending;
  assign lock_thread = u_formal.u_uoq.u_ring_ctrl.lock_thread;
  assign lock_start = u_formal.u_uoq.u_ring_ctrl.lock_start;
  assign lock_end = u_formal.u_uoq.u_ring_ctrl.lock_end;
  assign write_entry = u_formal.u_uoq.u_ring_ctrl.write_entry;
  assign ready = u_formal.u_uoq.dec_ready;
  assign slot_valid = u_formal.u_uoq.slot_valid;
  assign group_thread = u_formal.u_uoq.group_thread;
  assign group_pointer = u_formal.u_uoq.group_pointer;
  assign bank_select = u_formal.u_uoq.bank_select;
  assign read_entry = u_formal.u_uoq.u_read_ctrl.read_entry;
  assign filled = u_formal.u_uoq.u_read_ctrl.filled;
  assign replaying = u_formal.u_uoq.u_read_ctrl.replaying;
  assign fill_needed = u_formal.u_uoq.u_read_ctrl.fill_needed;
  assign lane_ready = u_formal.u_uoq.u_read_ctrl.lane_ready;
  assign lane_boundary = u_formal.u_uoq.u_read_ctrl.lane_boundary;
  assign lock = u_formal.u_uoq.u_entry_state.lock;
  assign boundary = u_formal.u_uoq.u_entry_state.boundary;

  // shares, bodies and pending locks
  logic [1:0]       own;
  logic [1:0]       pending;
  logic [1:0][7:0]  body_last;
  logic [1:0][255:0] in_body;
  logic [255:0]     lock_bit;
  logic [255:0]     boundary_bit;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      own[t] = (t == 0) | smt;
      pending[t] = (lock_new & (lock_new_thread == 1'(t))) | (apply_pending & (lock_thread == 1'(t)));
      body_last[t] = offset(end_entry[t], body_start[t], smt);
      for (int e = 0; e < 256; e++) begin
        logic in_share;
        in_share = smt ? (e >= 128) == (t == 1) : (t == 0);
        in_body[t][e] = in_share & (offset(8'(e), body_start[t], smt) <= body_last[t]);
      end
    end
    for (int e = 0; e < 256; e++) begin
      lock_bit[e] = lock[e % 8][e / 8];
      boundary_bit[e] = boundary[e % 8][e / 8];
    end
  end

  // P: a replaying thread reads locked lanes up to the first body end
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic end_before;
      fails_lanes[t] = 1'b0;
      end_before = 1'b0;
      for (int i = 0; i < 8; i++) begin
        fails_lanes[t] = fails_lanes[t] | (!lane_ready[t][i] & !end_before);
        end_before = end_before | lane_boundary[t][i];
      end
      fails_lanes[t] = fails_lanes[t] & own[t] & !flush[t] & replaying[t] & !fill_needed[t];
    end
  end

  // lock pipeline from the lock edge to the setting of the lock bits
  assign fails_new = lock_new & !(own[lock_new_thread] & locked[lock_new_thread] & !filled[lock_new_thread] &
      !replaying[lock_new_thread]);
  assign fails_apply = apply_pending & !(own[lock_thread] & locked[lock_thread] & !replaying[lock_thread] &
      (lock_start == body_start[lock_thread]) & (lock_end == end_entry[lock_thread]));

  // read state of each thread
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fails_filled[t] = filled[t] & !(own[t] & locked[t]);
      fails_replay[t] = replaying[t] & !filled[t];
      fails_read[t] = own[t] & replaying[t] & !in_body[t][read_entry[t]];
    end
  end

  // pointers stay in their own half in SMT mode
  assign fails_share = smt & ((write_entry[0][7] != 1'b0) | (write_entry[1][7] != 1'b1) |
      (read_entry[0][7] != 1'b0) | (read_entry[1][7] != 1'b1) |
      (locked[0] & (end_entry[0][7] != 1'b0)) | (locked[1] & (end_entry[1][7] != 1'b1)));

  // thread 1 is idle in single-thread mode
  assign fails_single = !smt & (locked[1] | filled[1] | replaying[1] | ready[1]);

  // the group in stage W and its rotation
  always_comb begin
    logic rotation_matches;
    rotation_matches = 1'b1;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 8; s++) begin
        rotation_matches = rotation_matches & (bank_select[b][s] == ((3'(b) - group_pointer[2:0]) == 3'(s)));
      end
    end
    fails_group = (slot_valid != '0) & !(slot_valid[0] & rotation_matches & own[group_thread] &
        (!smt | (group_pointer[7] == group_thread)));
  end

  // lock bits over the body once applied, and its end marked
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fails_body[t] = own[t] & locked[t] & !pending[t] & |(in_body[t] & ~lock_bit);
      fails_end[t] = own[t] & locked[t] & !boundary_bit[end_entry[t]];
    end
  end

  // body ends only at the end entry of a locked thread
  always_comb begin
    fails_boundary = 1'b0;
    for (int e = 0; e < 256; e++) begin
      logic claimed;
      claimed = 1'b0;
      for (int t = 0; t < 2; t++) begin
        claimed = claimed | (own[t] & locked[t] & (end_entry[t] == 8'(e)));
      end
      fails_boundary = fails_boundary | (boundary_bit[e] & !claimed);
    end
  end

  assign invariant_holds = !(|{fails_lanes, fails_new, fails_apply, fails_filled, fails_replay, fails_share,
      fails_single, fails_group, fails_body, fails_end, fails_boundary, fails_read});

endmodule
