module uoq_entry_state (
  input  logic            clock,
  input  logic            reset,
  input  logic            smt,
  input  logic [7:0]      bank_write,
  input  logic [7:0]      bank_keep,
  input  logic [7:0]      bank_lock_end,
  input  logic [7:0][4:0] bank_write_row,
  input  logic [7:0]      bank_first,
  input  logic [7:0]      bank_last,
  input  logic [7:0]      bank_backward_taken,
  input  logic [7:0]      bank_free,
  input  logic [7:0][4:0] bank_free_row,
  input  logic [1:0]      flush,
  input  logic            lock_apply,
  input  logic            lock_thread,
  input  logic [7:0]      lock_start,
  input  logic [7:0]      lock_end,
  input  logic [7:0][4:0] window_row_0,
  input  logic [7:0][3:0] window_row_1,
  output logic [1:0][7:0] window_valid,
  output logic [1:0][7:0] window_lock,
  output logic [1:0][7:0] window_boundary,
  input  logic [7:0][4:0] flag_row,
  output logic [7:0]      flag_first,
  output logic [7:0]      flag_last,
  output logic [7:0]      flag_backward_taken
);

  // entry e is bank e mod 8, row e div 8
  logic [7:0][31:0] valid;
  logic [7:0][31:0] lock;
  logic [7:0][31:0] boundary;
  logic [7:0][31:0] first;
  logic [7:0][31:0] last;
  logic [7:0][31:0] backward_taken;

  // flush of a thread's share
  logic [31:0] flush_row;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      flush_row[r] = (flush[0] & (!smt | (r < 16))) | (flush[1] & smt & (r >= 16));
    end
  end

  // Body range of a lock as two thermometers over the entry index, split
  // into row and bank so that the 256 compares share their terms.
  logic [31:0] row_above_start;
  logic [31:0] row_at_start;
  logic [31:0] row_below_end;
  logic [31:0] row_at_end;
  logic [7:0]  bank_from_start;
  logic [7:0]  bank_to_end;
  logic [31:0] row_in_share;
  logic        body_wraps;
  logic [7:0][31:0] in_body;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      row_above_start[r] = 5'(r) > lock_start[7:3];
      row_at_start[r] = 5'(r) == lock_start[7:3];
      row_below_end[r] = 5'(r) < lock_end[7:3];
      row_at_end[r] = 5'(r) == lock_end[7:3];
      row_in_share[r] = !smt | ((r >= 16) == lock_thread);
    end
    for (int b = 0; b < 8; b++) begin
      bank_from_start[b] = 3'(b) >= lock_start[2:0];
      bank_to_end[b] = 3'(b) <= lock_end[2:0];
    end
  end

  assign body_wraps = lock_start > lock_end;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 32; r++) begin
        logic from_start;
        logic to_end;
        from_start = row_above_start[r] | (row_at_start[r] & bank_from_start[b]);
        to_end = row_below_end[r] | (row_at_end[r] & bank_to_end[b]);
        in_body[b][r] = row_in_share[r] & (body_wraps ? (from_start | to_end) : (from_start & to_end));
      end
    end
  end

  // valid, lock and body-boundary bits
  always_ff @(posedge clock) begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 32; r++) begin
        if (reset | flush_row[r]) begin
          valid[b][r] <= 1'b0;
          lock[b][r] <= 1'b0;
          boundary[b][r] <= 1'b0;
        end else begin
          if (bank_keep[b] & (bank_write_row[b] == 5'(r))) begin
            valid[b][r] <= 1'b1;
          end else if (bank_free[b] & (bank_free_row[b] == 5'(r))) begin
            valid[b][r] <= 1'b0;
          end
          if (lock_apply & in_body[b][r]) begin
            lock[b][r] <= 1'b1;
          end
          // the locking branch marks the body end as it is written
          if (bank_lock_end[b] & (bank_write_row[b] == 5'(r))) begin
            boundary[b][r] <= 1'b1;
          end
        end
      end
    end
  end

  // decoded flags
  always_ff @(posedge clock) begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 32; r++) begin
        if (bank_write[b] & (bank_write_row[b] == 5'(r))) begin
          first[b][r] <= bank_first[b];
          last[b][r] <= bank_last[b];
          backward_taken[b][r] <= bank_backward_taken[b];
        end
      end
    end
  end

  // windows of the read control, thread 1 only in the upper half
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      window_valid[0][b] = valid[b][window_row_0[b]];
      window_lock[0][b] = lock[b][window_row_0[b]];
      window_boundary[0][b] = boundary[b][window_row_0[b]];
      window_valid[1][b] = valid[b][{1'b1, window_row_1[b]}];
      window_lock[1][b] = lock[b][{1'b1, window_row_1[b]}];
      window_boundary[1][b] = boundary[b][{1'b1, window_row_1[b]}];
    end
  end

  // flags of the rows that the banks read at the last edge
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      flag_first[b] = first[b][flag_row[b]];
      flag_last[b] = last[b][flag_row[b]];
      flag_backward_taken[b] = backward_taken[b][flag_row[b]];
    end
  end

  // no write lands on an entry that is still held, and frees only hit held entries
  for (genvar b = 0; b < 8; b++) begin : g_checks
    assert property (@(posedge clock) disable iff (reset !== 1'b0) bank_write[b] |-> !valid[b][bank_write_row[b]]);
    assert property (@(posedge clock) disable iff (reset !== 1'b0) bank_free[b] |-> valid[b][bank_free_row[b]]);
  end

endmodule
