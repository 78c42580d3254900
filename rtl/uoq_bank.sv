module uoq_bank (
  input  logic         clock,
  input  logic         stall,
  input  logic         write_enable,
  input  logic [4:0]   write_row,
  input  logic [137:0] write_data,
  input  logic [4:0]   next_read_row,
  output logic [4:0]   read_row,
  output logic [134:0] read_payload,
  output logic [2:0]   read_mismatch
);

  logic [4:0]            read_address;
  logic [137:0]          read_data;
  (* keep *) logic [4:0] next_row;

  // During a stall the bank reads its last row again, so that stage X
  // recomputes the held bundle. The macro output does not hold by itself.
  // The stall arrives late and must only steer this last multiplexer, so the
  // row of the thread choice is kept as a net that synthesis cannot merge.
  assign next_row = next_read_row;
  assign read_address = stall ? read_row : next_row;

  always_ff @(posedge clock) begin
    read_row <= read_address;
  end

  // three words of 45 payload bits and their parity
  for (genvar w = 0; w < 3; w++) begin : g_word
    uoq_sram u_sram (
      .clock(clock),
      .write_enable(write_enable),
      .write_address(write_row),
      .write_data(write_data[46 * w +: 46]),
      .read_enable(1'b1),
      .read_address(read_address),
      .read_data(read_data[46 * w +: 46])
    );

    assign read_payload[45 * w +: 45] = read_data[46 * w +: 45];
    assign read_mismatch[w] = ^read_data[46 * w +: 46];
  end

endmodule
