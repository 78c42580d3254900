module uoq_formal #(
  parameter bit NARROW = 1'b0,
  parameter bit LATE_RESET = 1'b1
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
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // The core reset is held for the first RESET_CYCLES edges, enough to pass
  // the three synchronizer flops from any start, and is free afterwards
  // unless LATE_RESET is off.
  localparam int RESET_CYCLES = 4;

  logic [2:0] cycle = '0;

  always_ff @(posedge core_clk) begin
    if (cycle != 3'(RESET_CYCLES)) begin
      cycle <= cycle + 3'd1;
    end
  end

  // The narrow search keeps the valid and flag bits of every decode slot and
  // the low three target bits, and ties the rest of the payload to zero.
  localparam logic [139:0] KEPT = {5'h1f, 87'd0, 48'h7};

  logic [1119:0] slot_bits;
  logic [1119:0] kept_bits;

  assign kept_bits = NARROW ? (dec_slot & {8{KEPT}}) : dec_slot;

  // valid slots are contiguous from slot 0, as the decoders send them
  always_comb begin
    slot_bits = kept_bits;
    for (int s = 1; s < 8; s++) begin
      slot_bits[140 * s + 135] = kept_bits[140 * s + 135] & slot_bits[140 * (s - 1) + 135];
    end
  end

  uoq u_uoq (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n((core_rst_n | !LATE_RESET) & (cycle == 3'(RESET_CYCLES))),
    .cfg_rst_n(cfg_rst_n),
    .dec_slot(slot_bits),
    .dec_thread(dec_thread),
    .dec_ready(dec_ready),
    .dec_power_down(dec_power_down),
    .alloc_slot(alloc_slot),
    .alloc_stall(alloc_stall),
    .redirect_valid(redirect_valid),
    .redirect_thread(redirect_thread),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    // scan enable is low in functional operation
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
