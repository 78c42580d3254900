module uoq #(
  parameter int LOOP_CANDIDATES = 4
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  // the scan chains are stitched after placement
  input  logic [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out
);

  assign scan_out = '0;

  // core reset
  logic early_reset;
  logic reset;

  uoq_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .early_reset(early_reset),
    .reset(reset)
  );

  // register port and registers
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic [1:0]  lsd_enable;
  logic        smt_mode_request;
  logic        parity_check_enable;
  logic [3:0]  lsd_threshold;
  logic [6:0]  lsd_length_limit;
  logic [2:0]  smt_wait_bound;
  logic        inject_armed;
  logic [4:0]  inject_index;
  logic        inject_done;
  logic [23:0] parity_error_set;
  logic [1:0]  locked;
  logic        smt;
  logic        smt_change_pending;
  logic [1:0][6:0] locked_length;

  uoq_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_clk(core_clk),
    .core_reset(reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  uoq_regs u_regs (
    .clock(core_clk),
    .reset(reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .lsd_enable(lsd_enable),
    .smt_mode_request(smt_mode_request),
    .parity_check_enable(parity_check_enable),
    .lsd_threshold(lsd_threshold),
    .lsd_length_limit(lsd_length_limit),
    .smt_wait_bound(smt_wait_bound),
    .inject_armed(inject_armed),
    .inject_index(inject_index),
    .inject_done(inject_done),
    .parity_error_set(parity_error_set),
    .locked(locked),
    .smt_mode_active(smt),
    .smt_change_pending(smt_change_pending),
    .locked_length_0(locked_length[0]),
    .locked_length_1(locked_length[1])
  );

  // stage I
  logic [7:0]        offered;
  logic [1:0]        flush;
  logic [7:0]        slot_valid;
  logic [7:0]        write_valid;
  logic              group_thread;
  logic [7:0][134:0] slot_payload;
  logic [7:0]        slot_first;
  logic [7:0]        slot_last;
  logic [7:0]        slot_backward_taken;
  logic [7:0]        slot_no_replay;
  logic [7:0][47:0]  slot_target;
  logic [1:0][7:0]   write_entry_next;
  logic [7:0]        group_pointer;
  logic [7:0][7:0]   bank_select;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign offered[s] = dec_slot[140 * s + 135];
    assign slot_target[s] = slot_payload[s][47:0];
  end

  uoq_input u_input (
    .clock(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .dec_slot(dec_slot),
    .dec_thread(dec_thread),
    .dec_ready(dec_ready),
    .locked(locked),
    .flush(flush),
    .write_entry_next(write_entry_next),
    .slot_valid(slot_valid),
    .write_valid(write_valid),
    .group_thread(group_thread),
    .slot_payload(slot_payload),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_backward_taken(slot_backward_taken),
    .slot_no_replay(slot_no_replay),
    .group_pointer(group_pointer),
    .bank_select(bank_select)
  );

  // stage W: loop detection
  logic       lock_valid;
  logic [2:0] lock_slot;
  logic [6:0] lock_length;
  logic [1:0] lock_blocked;
  logic       mode_change;

  uoq_lsd #(
    .LOOP_CANDIDATES(LOOP_CANDIDATES)
  ) u_lsd (
    .clock(core_clk),
    .reset(reset),
    .slot_valid(write_valid),
    .group_thread(group_thread),
    .slot_backward_taken(slot_backward_taken),
    .slot_no_replay(slot_no_replay),
    .slot_target(slot_target),
    .lsd_enable(lsd_enable),
    .lsd_threshold(lsd_threshold),
    .lsd_length_limit(lsd_length_limit),
    .lock_blocked(lock_blocked),
    .flush(flush),
    .clear_all(mode_change),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .lock_length(lock_length)
  );

  // stage W: aligner
  logic [7:0]        bank_write;
  logic [7:0]        bank_keep;
  logic [7:0]        bank_lock_end;
  logic [7:0][4:0]   bank_write_row;
  logic [7:0][137:0] bank_write_data;
  logic [7:0]        bank_write_first;
  logic [7:0]        bank_write_last;
  logic [7:0]        bank_write_backward_taken;

  uoq_write_align u_write_align (
    .smt(smt),
    .write_valid(write_valid),
    .slot_payload(slot_payload),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_backward_taken(slot_backward_taken),
    .group_pointer(group_pointer),
    .bank_select(bank_select),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .inject_armed(inject_armed),
    .inject_index(inject_index),
    .bank_write(bank_write),
    .bank_keep(bank_keep),
    .bank_lock_end(bank_lock_end),
    .bank_row(bank_write_row),
    .bank_data(bank_write_data),
    .bank_first(bank_write_first),
    .bank_last(bank_write_last),
    .bank_backward_taken(bank_write_backward_taken),
    .inject_done(inject_done)
  );

  // ring control
  logic [1:0][7:0] body_start;
  logic            lock_apply;
  logic            lock_thread;
  logic [7:0]      lock_start;
  logic [7:0]      lock_end;
  logic            bundle_thread;
  logic [3:0]      bundle_stream_count;
  logic            stall_registered;
  logic [7:0]      bank_free;
  logic [7:0][4:0] bank_free_row;

  uoq_ring_ctrl u_ring_ctrl (
    .clock(core_clk),
    .reset(reset),
    .early_reset(early_reset),
    .smt_mode_request(smt_mode_request),
    .smt(smt),
    .smt_change_pending(smt_change_pending),
    .mode_change(mode_change),
    .redirect_valid(redirect_valid),
    .redirect_thread(redirect_thread),
    .flush(flush),
    .offered(offered),
    .dec_thread(dec_thread),
    .dec_ready(dec_ready),
    .dec_power_down(dec_power_down),
    .slot_valid(slot_valid),
    .write_valid(write_valid),
    .group_thread(group_thread),
    .group_pointer(group_pointer),
    .write_entry_next(write_entry_next),
    .lock_valid(lock_valid),
    .lock_slot(lock_slot),
    .lock_length(lock_length),
    .lock_blocked(lock_blocked),
    .locked(locked),
    .locked_length(locked_length),
    .body_start(body_start),
    .lock_apply(lock_apply),
    .lock_thread(lock_thread),
    .lock_start(lock_start),
    .lock_end(lock_end),
    .alloc_stall(alloc_stall),
    .bundle_thread(bundle_thread),
    .bundle_stream_count(bundle_stream_count),
    .stall_registered(stall_registered),
    .bank_free(bank_free),
    .bank_free_row(bank_free_row)
  );

  // read control, stage R
  logic [7:0][4:0] window_row_0;
  logic [7:0][3:0] window_row_1;
  logic [1:0][7:0] window_valid;
  logic [1:0][7:0] window_lock;
  logic [1:0][7:0] window_boundary;
  logic [7:0][4:0] next_read_row;
  logic [7:0]      bank_read_used;
  logic [3:0]      x_valid_lanes;
  logic [3:0]      x_bank_lanes;
  logic [2:0]      x_rotation;
  logic            x_thread;
  logic            x_replayed;
  logic            x_fill;

  uoq_read_ctrl u_read_ctrl (
    .clock(core_clk),
    .reset(reset),
    .stall(alloc_stall),
    .smt(smt),
    .wait_bound(smt_wait_bound),
    .mode_change(mode_change),
    .flush(flush),
    .locked(locked),
    .body_start(body_start),
    .body_length(locked_length),
    .window_row_0(window_row_0),
    .window_row_1(window_row_1),
    .window_valid(window_valid),
    .window_lock(window_lock),
    .window_boundary(window_boundary),
    .read_row(next_read_row),
    .read_used(bank_read_used),
    .x_valid_lanes(x_valid_lanes),
    .x_bank_lanes(x_bank_lanes),
    .x_rotation(x_rotation),
    .x_thread(x_thread),
    .x_replayed(x_replayed),
    .x_fill(x_fill)
  );

  // banks
  logic [7:0][4:0]   bank_read_row;
  logic [7:0][134:0] bank_payload;
  logic [7:0][2:0]   bank_mismatch;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    uoq_bank u_bank (
      .clock(core_clk),
      .scan_en(scan_en),
      .stall(alloc_stall),
      .write_enable(bank_write[b]),
      .write_row(bank_write_row[b]),
      .write_data(bank_write_data[b]),
      .read_used(bank_read_used[b]),
      .next_read_row(next_read_row[b]),
      .read_row(bank_read_row[b]),
      .read_payload(bank_payload[b]),
      .read_mismatch(bank_mismatch[b])
    );
  end

  // per-entry state
  logic [7:0] bank_first;
  logic [7:0] bank_last;
  logic [7:0] bank_backward_taken;

  uoq_entry_state u_entry_state (
    .clock(core_clk),
    .reset(reset),
    .smt(smt),
    .bank_write(bank_write),
    .bank_keep(bank_keep),
    .bank_lock_end(bank_lock_end),
    .bank_write_row(bank_write_row),
    .bank_first(bank_write_first),
    .bank_last(bank_write_last),
    .bank_backward_taken(bank_write_backward_taken),
    .bank_free(bank_free),
    .bank_free_row(bank_free_row),
    .flush(flush),
    .lock_apply(lock_apply),
    .lock_thread(lock_thread),
    .lock_start(lock_start),
    .lock_end(lock_end),
    .window_row_0(window_row_0),
    .window_row_1(window_row_1),
    .window_valid(window_valid),
    .window_lock(window_lock),
    .window_boundary(window_boundary),
    .flag_row(bank_read_row),
    .flag_first(bank_first),
    .flag_last(bank_last),
    .flag_backward_taken(bank_backward_taken)
  );

  // stage X
  logic [7:0]        lane_valid;
  logic [7:0][134:0] lane_payload;
  logic [7:0]        lane_first;
  logic [7:0]        lane_last;
  logic [7:0]        lane_backward_taken;
  logic [7:0]        lane_replayed;
  logic [7:0][2:0]   lane_error;
  logic [7:0][7:0]   lane_entry;

  uoq_read_xbar u_read_xbar (
    .clock(core_clk),
    .scan_en(scan_en),
    .smt(smt),
    .parity_check_enable(parity_check_enable),
    .bank_payload(bank_payload),
    .bank_mismatch(bank_mismatch),
    .bank_row(bank_read_row),
    .bank_first(bank_first),
    .bank_last(bank_last),
    .bank_backward_taken(bank_backward_taken),
    .x_valid_lanes(x_valid_lanes),
    .x_bank_lanes(x_bank_lanes),
    .x_rotation(x_rotation),
    .x_thread(x_thread),
    .x_replayed(x_replayed),
    .x_fill(x_fill),
    .body_start(body_start),
    .body_length(locked_length),
    .lane_valid(lane_valid),
    .lane_payload(lane_payload),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_backward_taken(lane_backward_taken),
    .lane_replayed(lane_replayed),
    .lane_error(lane_error),
    .lane_entry(lane_entry)
  );

  uoq_bundle u_bundle (
    .clock(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(alloc_stall),
    .stall_registered(stall_registered),
    .flush(flush),
    .lane_valid(lane_valid),
    .lane_payload(lane_payload),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_backward_taken(lane_backward_taken),
    .lane_replayed(lane_replayed),
    .lane_error(lane_error),
    .lane_entry(lane_entry),
    .x_thread(x_thread),
    .alloc_slot(alloc_slot),
    .bundle_thread(bundle_thread),
    .bundle_stream_count(bundle_stream_count),
    .parity_error_set(parity_error_set)
  );

endmodule
