module uoq_input (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1119:0]     dec_slot,
  input  logic              dec_thread,
  input  logic [1:0]        dec_ready,
  input  logic [1:0]        locked,
  input  logic [1:0]        flush,
  input  logic [1:0][7:0]   write_entry_next,
  output logic [7:0]        slot_valid,
  output logic [7:0]        write_valid,
  output logic              group_thread,
  output logic [7:0][134:0] slot_payload,
  output logic [7:0]        slot_first,
  output logic [7:0]        slot_last,
  output logic [7:0]        slot_backward_taken,
  output logic [7:0]        slot_no_replay,
  output logic [7:0]        group_pointer,
  output logic [7:0][7:0]   bank_select
);

  logic [7:0] offered;
  logic       transfer;
  logic [7:0] load;
  logic [7:0] gated_clock;
  logic       drop;

  // transfer decode
  for (genvar s = 0; s < 8; s++) begin : g_offered
    assign offered[s] = dec_slot[140 * s + 135];
  end

  assign transfer = offered[0] & dec_ready[dec_thread];
  assign load = offered & {8{transfer}};

  // Valid bits run on the free clock and clear in every cycle without a
  // transfer, so a group is written once however long the decoders pause.
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= load;
    end
  end

  // payload and flags
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [138:0] held;

    uoq_clock_gate u_gate (
      .clock(clock),
      .enable(load[s]),
      .test_enable(scan_en),
      .gated_clock(gated_clock[s])
    );

    always_ff @(posedge gated_clock[s]) begin
      held <= {dec_slot[140 * s + 136 +: 4], dec_slot[140 * s +: 135]};
    end

    assign slot_payload[s] = held[134:0];
    assign slot_first[s] = held[135];
    assign slot_last[s] = held[136];
    assign slot_backward_taken[s] = held[137];
    assign slot_no_replay[s] = held[138];
  end

  // The group's write entry and the aligner's one-hot selects (bank b takes
  // slot s) are loaded with the group, so that the rotation in stage W
  // starts from flops and not from a choice of the thread's pointer.
  logic [7:0]      pointer;
  logic [7:0][7:0] select;

  assign pointer = write_entry_next[dec_thread];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 8; s++) begin
        select[b][s] = (3'(b) - pointer[2:0]) == 3'(s);
      end
    end
  end

  // slot 0 is valid in every group, so its gate also loads the group fields
  always_ff @(posedge gated_clock[0]) begin
    group_thread <= dec_thread;
    group_pointer <= pointer;
    bank_select <= select;
  end

  // drop a group of a locked thread, or one that the registered redirect flushes
  assign drop = locked[group_thread] | flush[group_thread];
  assign write_valid = slot_valid & {8{!drop}};

endmodule
