module uoq_write_align (
  input  logic              smt,
  input  logic [7:0]        write_valid,
  input  logic [7:0][134:0] slot_payload,
  input  logic [7:0]        slot_first,
  input  logic [7:0]        slot_last,
  input  logic [7:0]        slot_backward_taken,
  input  logic [7:0]        group_pointer,
  input  logic [7:0][7:0]   bank_select,
  input  logic              lock_valid,
  input  logic [2:0]        lock_slot,
  input  logic              inject_armed,
  input  logic [4:0]        inject_index,
  output logic [7:0]        bank_write,
  output logic [7:0]        bank_keep,
  output logic [7:0]        bank_lock_end,
  output logic [7:0][4:0]   bank_row,
  output logic [7:0][137:0] bank_data,
  output logic [7:0]        bank_first,
  output logic [7:0]        bank_last,
  output logic [7:0]        bank_backward_taken,
  output logic              inject_done
);

  // slot words with their parity, computed ahead of the rotation
  logic [7:0][140:0] slot_word;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 3; w++) begin
        slot_word[s][46 * w +: 46] = {^slot_payload[s][45 * w +: 45], slot_payload[s][45 * w +: 45]};
      end
      slot_word[s][140:138] = {slot_backward_taken[s], slot_last[s], slot_first[s]};
    end
  end

  // rotation by the group's write entry
  logic [7:0][140:0] rotated;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotated[b] = '0;
      for (int s = 0; s < 8; s++) begin
        rotated[b] = rotated[b] | ({141{bank_select[b][s]}} & slot_word[s]);
      end
      bank_write[b] = |(bank_select[b] & write_valid);
      bank_first[b] = rotated[b][138];
      bank_last[b] = rotated[b][139];
      bank_backward_taken[b] = rotated[b][140];
    end
  end

  // rows of the share
  logic [4:0] row;
  logic [4:0] next_row;

  assign row = group_pointer[7:3];
  assign next_row = smt ? {row[4], row[3:0] + 4'd1} : row + 5'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_row[b] = (3'(b) >= group_pointer[2:0]) ? row : next_row;
    end
  end

  // The SRAM also takes the ops after a locking branch, but their entries
  // stay invalid. Only the entry state sees the late lock.
  logic [7:0] after_lock;
  logic [7:0] at_lock;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      after_lock[s] = lock_valid & (3'(s) > lock_slot);
      at_lock[s] = lock_valid & (3'(s) == lock_slot);
    end
    for (int b = 0; b < 8; b++) begin
      bank_keep[b] = bank_write[b] & !(|(bank_select[b] & after_lock));
      bank_lock_end[b] = bank_write[b] & |(bank_select[b] & at_lock);
    end
  end

  // parity injection into the armed macro
  logic [7:0][2:0] inject_hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 3; w++) begin
        inject_hit[b][w] = inject_armed & (inject_index == 5'(3 * b + w));
        bank_data[b][46 * w +: 46] = rotated[b][46 * w +: 46] ^ {inject_hit[b][w], 45'd0};
      end
    end
  end

  // an injection into an op that the lock drops stays armed for the next write
  always_comb begin
    inject_done = 1'b0;
    for (int b = 0; b < 8; b++) begin
      inject_done = inject_done | (bank_keep[b] & |inject_hit[b]);
    end
  end

endmodule
