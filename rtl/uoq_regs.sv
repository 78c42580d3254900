module uoq_regs (
  input  logic        clock,
  input  logic        reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  // no register has bits above 23
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,
  output logic [1:0]  lsd_enable,
  output logic        smt_mode_request,
  output logic        parity_check_enable,
  output logic [3:0]  lsd_threshold,
  output logic [6:0]  lsd_length_limit,
  output logic [2:0]  smt_wait_bound,
  output logic        inject_armed,
  output logic [4:0]  inject_index,
  input  logic        inject_done,
  input  logic [23:0] parity_error_set,
  input  logic [1:0]  locked,
  input  logic        smt_mode_active,
  input  logic        smt_change_pending,
  input  logic [6:0]  locked_length_0,
  input  logic [6:0]  locked_length_1
);

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] LSD_THRESHOLD = 4'd1;
  localparam logic [3:0] LSD_LENGTH_LIMIT = 4'd2;
  localparam logic [3:0] PARITY_STATUS = 4'd3;
  localparam logic [3:0] PARITY_INJECT = 4'd4;
  localparam logic [3:0] STATUS = 4'd5;
  localparam logic [3:0] SMT_WAIT_BOUND = 4'd6;

  logic        write;
  logic [3:0]  threshold;
  logic [6:0]  length_limit;
  logic [2:0]  wait_bound;
  logic [23:0] parity_status;
  logic [23:0] parity_clear;

  assign write = access_valid && access_write;

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      lsd_enable <= 2'b11;
      smt_mode_request <= 1'b0;
      parity_check_enable <= 1'b1;
    end else if (write && access_address == CONTROL) begin
      lsd_enable <= access_write_data[1:0];
      smt_mode_request <= access_write_data[2];
      parity_check_enable <= access_write_data[3];
    end
  end

  // loop detection limits
  always_ff @(posedge clock) begin
    if (reset) begin
      threshold <= 4'd4;
    end else if (write && access_address == LSD_THRESHOLD) begin
      threshold <= access_write_data[3:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      length_limit <= 7'd64;
    end else if (write && access_address == LSD_LENGTH_LIMIT) begin
      length_limit <= access_write_data[6:0];
    end
  end

  // thread choice wait bound
  always_ff @(posedge clock) begin
    if (reset) begin
      wait_bound <= 3'd7;
    end else if (write && access_address == SMT_WAIT_BOUND) begin
      wait_bound <= access_write_data[2:0];
    end
  end

  // the registers read back as written, and the queue sees the effective values
  assign lsd_threshold = (threshold == 4'd0) ? 4'd1 : threshold;
  assign smt_wait_bound = (wait_bound == 3'd0) ? 3'd1 : wait_bound;

  always_comb begin
    if (length_limit == 7'd0) begin
      lsd_length_limit = 7'd1;
    end else if (length_limit > 7'd64) begin
      lsd_length_limit = 7'd64;
    end else begin
      lsd_length_limit = length_limit;
    end
  end

  // parity status, a new error wins over a clear in the same cycle
  assign parity_clear = (write && access_address == PARITY_STATUS) ? access_write_data[23:0] : 24'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      parity_status <= 24'd0;
    end else begin
      parity_status <= (parity_status & ~parity_clear) | parity_error_set;
    end
  end

  // A write wins over inject_done in the same cycle, so that an injection armed by it is never lost.
  always_ff @(posedge clock) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_index <= 5'd0;
    end else if (write && access_address == PARITY_INJECT) begin
      inject_armed <= access_write_data[8];
      inject_index <= access_write_data[4:0];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

  // read
  always_comb begin
    access_read_data = 32'd0;
    case (access_address)
      CONTROL: begin
        access_read_data[1:0] = lsd_enable;
        access_read_data[2] = smt_mode_request;
        access_read_data[3] = parity_check_enable;
      end
      LSD_THRESHOLD: begin
        access_read_data[3:0] = threshold;
      end
      LSD_LENGTH_LIMIT: begin
        access_read_data[6:0] = length_limit;
      end
      PARITY_STATUS: begin
        access_read_data[23:0] = parity_status;
      end
      PARITY_INJECT: begin
        access_read_data[4:0] = inject_index;
        access_read_data[8] = inject_armed;
      end
      STATUS: begin
        access_read_data[1:0] = locked;
        access_read_data[2] = smt_mode_active;
        access_read_data[3] = smt_change_pending;
        access_read_data[14:8] = locked[0] ? locked_length_0 : 7'd0;
        access_read_data[22:16] = locked[1] ? locked_length_1 : 7'd0;
      end
      SMT_WAIT_BOUND: begin
        access_read_data[2:0] = wait_bound;
      end
      default: begin
        access_read_data = 32'd0;
      end
    endcase
  end

endmodule
