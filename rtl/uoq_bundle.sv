module uoq_bundle (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              stall,
  input  logic              stall_registered,
  input  logic [1:0]        flush,
  input  logic [7:0]        lane_valid,
  input  logic [7:0][134:0] lane_payload,
  input  logic [7:0]        lane_first,
  input  logic [7:0]        lane_last,
  input  logic [7:0]        lane_backward_taken,
  input  logic [7:0]        lane_replayed,
  input  logic [7:0][2:0]   lane_error,
  input  logic [7:0][7:0]   lane_entry,
  input  logic              x_thread,
  output logic [1199:0]     alloc_slot,
  output logic              bundle_thread,
  output logic [3:0]        bundle_stream_count,
  output logic [23:0]       parity_error_set
);

  logic [7:0]        valid;
  logic [7:0][134:0] payload;
  logic [7:0]        first;
  logic [7:0]        last;
  logic [7:0]        backward_taken;
  logic [7:0]        replayed;
  logic [7:0]        parity_error;
  logic [7:0]        thread;
  logic [7:0][7:0]   entry;

  // Valid and thread run on the free clock, so that a flush or reset clears
  // them during a stall. The stall only chooses between held and next values,
  // and the next values are kept apart from it as nets.
  logic [7:0]            valid_held;
  (* keep *) logic [7:0] valid_next;
  logic                  thread_held;
  (* keep *) logic       thread_next;

  assign valid_held = reset ? 8'd0 : valid & {8{!flush[bundle_thread]}};
  assign valid_next = reset ? 8'd0 : lane_valid & {8{!flush[x_thread]}};
  assign thread_held = !reset & bundle_thread;
  assign thread_next = !reset & x_thread;

  always_ff @(posedge clock) begin
    valid <= stall ? valid_held : valid_next;
    bundle_thread <= stall ? thread_held : thread_next;
  end

  // payload, one clock gate per slot, held by the stall
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         gated_clock;
    logic [147:0] held;
    logic         held_thread;

    // the gate also opens in reset, which clears the slot's thread
    uoq_clock_gate u_gate (
      .clock(clock),
      .enable(reset | (!stall & lane_valid[s])),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      held <= {lane_entry[s], |lane_error[s], lane_replayed[s], lane_backward_taken[s], lane_last[s], lane_first[s], lane_payload[s]};
    end

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        held_thread <= 1'b0;
      end else begin
        held_thread <= x_thread;
      end
    end

    assign payload[s] = held[134:0];
    assign first[s] = held[135];
    assign last[s] = held[136];
    assign backward_taken[s] = held[137];
    assign replayed[s] = held[138];
    assign parity_error[s] = held[139];
    assign thread[s] = held_thread;
    assign entry[s] = held[147:140];

    // each slot drives its thread field from its own flop beside its pins
    assign alloc_slot[150 * s +: 150] = {entry[s], thread[s], parity_error[s], replayed[s], backward_taken[s], last[s], first[s], valid[s], payload[s]};
  end

  // decoded ops of the bundle, freed once allocation has taken them
  always_comb begin
    bundle_stream_count = '0;
    for (int s = 0; s < 8; s++) begin
      bundle_stream_count = bundle_stream_count + 4'(valid[s] & !replayed[s]);
    end
  end

  // Parity status of the ops that enter the bundle, by macro. It is kept
  // with the payload and reported once, in the cycle after the load, so
  // that the bundle flops drive only their pins. It is reset through its
  // gate, or a load before a reset of one edge could carry an unknown into
  // the status register.
  logic [23:0] status;
  logic [23:0] held_status;
  logic        status_clock;

  always_comb begin
    status = '0;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 3; w++) begin
        if (lane_valid[s] & lane_error[s][w]) begin
          status[3 * lane_entry[s][2:0] + w] = 1'b1;
        end
      end
    end
    status = status & {24{!flush[x_thread]}};
  end

  uoq_clock_gate u_status_gate (
    .clock(clock),
    .enable(reset | !stall),
    .test_enable(scan_en),
    .gated_clock(status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (reset) begin
      held_status <= '0;
    end else begin
      held_status <= status;
    end
  end

  assign parity_error_set = held_status & {24{!stall_registered}};

  for (genvar s = 0; s < 8; s++) begin : g_checks
    if (s > 0) begin : g_contiguous
      assert property (@(posedge clock) disable iff (reset !== 1'b0) valid[s] |-> valid[s - 1]);
    end
    assert property (@(posedge clock) disable iff (reset !== 1'b0) valid[s] |-> (thread[s] == bundle_thread));
  end

endmodule
