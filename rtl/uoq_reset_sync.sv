module uoq_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic early_reset,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // plain flops without asynchronous clear, so that both edges of the reset are synchronized
  always_ff @(posedge clock) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign early_reset = !second_stage;
  assign reset = !third_stage;

endmodule
