module uoq_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        cfg_early_reset;
  logic        cfg_reset;
  logic        request_seen;
  logic        request;
  logic        request_dropped;
  logic        acknowledge_synced;
  logic        take;
  logic        done;
  logic        port_reset;
  logic        request_synced;
  logic        acknowledge;
  logic [31:0] read_data;

  // cfg side
  uoq_reset_sync u_cfg_reset_sync (
    .clock(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .early_reset(cfg_early_reset),
    .reset(cfg_reset)
  );

  uoq_sync u_acknowledge_sync (
    .clock(cfg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // reg_req as sampled at the previous edge. The requester holds reg_req low while cfg_rst_n is
  // low, so a request seen high at two edges in a row was raised after any reset that the
  // second stage of the reset synchronizer does not yet show.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // A request is taken once it has been high at two edges, and not from the second stage of the
  // reset synchronizer on, so no reset already sampled can cut it. Nor is one taken before the
  // core side has dropped the acknowledge of the previous one. An acknowledge that the reset
  // forces high reaches the cfg side only while the reset synchronizer shows the reset, where it
  // completes nothing.
  assign take = reg_req && request_seen && !request && !reg_ack && !acknowledge_synced && !cfg_early_reset;
  assign done = request && acknowledge_synced && !cfg_early_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // The request fields have no reset. They must stay as taken while the core side may still
  // perform the access, also across a cfg reset.
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // A request that the requester drops before reg_ack, as it does on its own reset, is retired
  // without reg_ack. The synchronized reset acts some cycles later, and a requester that has
  // already raised its next request would otherwise take that reg_ack for it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_dropped <= 1'b0;
    end else if (done) begin
      request_dropped <= 1'b0;
    end else if (request && !reg_req) begin
      request_dropped <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_ack <= 1'b0;
    end else if (done && reg_req && !request_dropped) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_rdata <= 32'd0;
    end else if (done) begin
      reg_rdata <= read_data;
    end
  end

  // core side
  /* verilator lint_off PINCONNECTEMPTY */
  // only the stage-three reset is used on this side
  uoq_reset_sync u_port_reset_sync (
    .clock(core_clk),
    .reset_in_n(cfg_rst_n),
    .early_reset(),
    .reset(port_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  uoq_sync u_request_sync (
    .clock(core_clk),
    .data_in(request),
    .data_out(request_synced)
  );

  assign access_valid = request_synced && !acknowledge && !core_reset;

  // The acknowledge resets high and falls only once the request is seen low, so that a request
  // still in the synchronizer when the cfg reset arrives is never performed a second time.
  always_ff @(posedge core_clk) begin
    if (port_reset) begin
      acknowledge <= 1'b1;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data <= access_read_data;
    end
  end

endmodule
