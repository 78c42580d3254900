module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] words [32];

  // write, masked per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is unknown after any edge without a read, so that nothing can rely on it holding.
  // A read of the word written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
