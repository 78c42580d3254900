module uoq_read_xbar (
  input  logic              clock,
  input  logic              scan_en,
  input  logic              smt,
  input  logic              parity_check_enable,
  input  logic [7:0][134:0] bank_payload,
  input  logic [7:0][2:0]   bank_mismatch,
  input  logic [7:0][4:0]   bank_row,
  input  logic [7:0]        bank_first,
  input  logic [7:0]        bank_last,
  input  logic [7:0]        bank_backward_taken,
  input  logic [3:0]        x_valid_lanes,
  input  logic [3:0]        x_bank_lanes,
  input  logic [2:0]        x_rotation,
  input  logic              x_thread,
  input  logic              x_replayed,
  input  logic              x_fill,
  input  logic [1:0][7:0]   body_start,
  input  logic [1:0][6:0]   body_length,
  output logic [7:0]        lane_valid,
  output logic [7:0][134:0] lane_payload,
  output logic [7:0]        lane_first,
  output logic [7:0]        lane_last,
  output logic [7:0]        lane_backward_taken,
  output logic [7:0]        lane_replayed,
  output logic [7:0][2:0]   lane_error,
  output logic [7:0][7:0]   lane_entry
);

  // a lane word: flags, word mismatches and payload
  localparam int WORD = 141;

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

  // banks rotated into lane order
  logic [7:0][WORD-1:0] bank_word;
  logic [7:0][7:0]      bank_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] bank;
      bank = x_rotation + 3'(i);
      bank_word[i] = {bank_backward_taken[bank], bank_last[bank], bank_first[bank], bank_mismatch[bank], bank_payload[bank]};
      bank_entry[i] = {bank_row[bank], bank};
    end
  end

  // head buffers, loaded by the fill of their thread
  logic [1:0][7:0][WORD-1:0] head;

  for (genvar t = 0; t < 2; t++) begin : g_head_thread
    for (genvar j = 0; j < 8; j++) begin : g_head_entry
      logic            load;
      logic            gated_clock;
      logic [WORD-1:0] stored;

      assign load = x_fill & (x_thread == 1'(t)) & (4'(j) < x_bank_lanes);

      uoq_clock_gate u_gate (
        .clock(clock),
        .enable(load),
        .test_enable(scan_en),
        .gated_clock(gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        stored <= bank_word[j];
      end

      assign head[t][j] = stored;
    end
  end

  // Lanes below x_bank_lanes come from the banks, the rest continue the body from
  // its start in the head buffer, wrapped when the body is shorter than 8.
  logic [7:0][WORD-1:0] head_buffer;
  logic [7:0]           start;
  logic [6:0]           length;

  assign head_buffer = head[x_thread];
  assign start = body_start[x_thread];
  assign length = body_length[x_thread];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0]      position;
      logic [7:0]      sum;
      logic [WORD-1:0] word;
      position = body_position(4'(i) - x_bank_lanes, length);
      sum = start + 8'(position);
      if (4'(i) < x_bank_lanes) begin
        word = bank_word[i];
        lane_entry[i] = bank_entry[i];
      end else begin
        word = head_buffer[position];
        lane_entry[i] = smt ? {start[7], sum[6:0]} : sum;
      end
      lane_valid[i] = 4'(i) < x_valid_lanes;
      lane_payload[i] = word[134:0];
      lane_error[i] = word[137:135] & {3{parity_check_enable}};
      lane_first[i] = word[138];
      lane_last[i] = word[139];
      lane_backward_taken[i] = word[140];
      lane_replayed[i] = x_replayed | (4'(i) >= x_bank_lanes);
    end
  end

endmodule
