module uoq_sram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // full words are always written
  fakeregfile_32x46 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wmask_in({46{1'b1}}),
    .rclk(read_clock),
    .wclk(write_clock)
  );

endmodule
