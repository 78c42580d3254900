module uoq_bank (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         write_enable,
  input  logic [4:0]   write_row,
  input  logic [137:0] write_data,
  input  logic         read_used,
  input  logic [4:0]   next_read_row,
  output logic [4:0]   read_row,
  output logic [134:0] read_payload,
  output logic [2:0]   read_mismatch
);

  logic                  write_clock;
  logic                  read_clock;
  logic [137:0]          read_data;
  (* keep *) logic       used;

  // write clock only at an edge that writes the bank
  uoq_clock_gate u_write_gate (
    .clock(clock),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  // The read clock stops during a stall, so the macros keep the words of
  // their last read for stage X to use again. The stall arrives late and
  // must only meet the early enable at the gate, so that enable is kept as
  // a net that synthesis cannot merge.
  assign used = read_used;

  uoq_clock_gate u_read_gate (
    .clock(clock),
    .enable(used & !stall),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_row <= next_read_row;
  end

  // three words of 45 payload bits and their parity
  for (genvar w = 0; w < 3; w++) begin : g_word
    uoq_sram u_sram (
      .write_clock(write_clock),
      .write_enable(write_enable),
      .write_address(write_row),
      .write_data(write_data[46 * w +: 46]),
      .read_clock(read_clock),
      .read_enable(used),
      .read_address(next_read_row),
      .read_data(read_data[46 * w +: 46])
    );

    assign read_payload[45 * w +: 45] = read_data[46 * w +: 45];
    assign read_mismatch[w] = ^read_data[46 * w +: 46];
  end

endmodule
