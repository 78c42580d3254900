`timescale 1ns/1ps

module uoq_scan_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 512;
  localparam real PERIOD_NS = 10.0;

  logic          core_clk;
  logic          cfg_clk;
  logic          core_rst_n;
  logic          cfg_rst_n;
  logic [1119:0] dec_slot;
  logic          dec_thread;
  logic [1:0]    dec_ready;
  logic [1:0]    dec_power_down;
  logic [1199:0] alloc_slot;
  logic          alloc_stall;
  logic          redirect_valid;
  logic          redirect_thread;
  logic          reg_req;
  logic          reg_we;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  uoq dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .dec_slot        (dec_slot),
    .dec_thread      (dec_thread),
    .dec_ready       (dec_ready),
    .dec_power_down  (dec_power_down),
    .alloc_slot      (alloc_slot),
    .alloc_stall     (alloc_stall),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain table: index, length and inversions of each chain
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    stream;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan shift table: no +chains=FILE given");
      $finish;
    end
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $display("FAIL scan shift table: cannot open %s", path);
      $finish;
    end
    while ($fscanf(stream, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1) begin
        $display("FAIL scan shift table: bad row %0d %0d %0d in %s", chain, chain_length, chain_inversions, path);
        $finish;
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(stream);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index]) begin
        $display("FAIL scan shift table: chain %0d missing from %s", chain_index, path);
        $finish;
      end
    end
    longest = 0;
    foreach (length[chain_index]) begin
      longest = length[chain_index] > longest ? length[chain_index] : longest;
    end
  endtask

  // Alternating bits, then a one that walks at a different time in each
  // chain, then hashed bits, so that a chain one flop too long or short, an
  // inverted chain and two crossed chains all mismatch.
  function automatic logic pattern(int chain, int index);
    logic [31:0] hash;
    if (index < 64) begin
      return logic'((index + chain) % 2);
    end
    if (index < 192) begin
      return logic'(index == 64 + 7 * chain);
    end
    hash = 32'(chain) * 32'h9e37_79b9 ^ 32'(index) * 32'h85eb_ca6b;
    hash ^= hash >> 15;
    hash *= 32'h2c1b_3c6d;
    hash ^= hash >> 12;
    return hash[0];
  endfunction

  // shift clocks, both at 10 ns
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int total;
    logic expected;

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    dec_slot = '0;
    dec_thread = 1'b0;
    alloc_stall = 1'b0;
    redirect_valid = 1'b0;
    redirect_thread = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b1;
    scan_in = '0;

    read_table();
    total = longest + PATTERN_BITS;
    foreach (first_wrong[chain]) begin
      first_wrong[chain] = -1;
    end

    // Cycle c drives bit c before rising edge c, and samples what edge c-1
    // shifted out, which is bit c-length.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern(chain, cycle - length[chain]) ^ logic'(inversions[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle - length[chain];
              first_seen[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == PATTERN_BITS) begin
        $display("PASS scan shift chain %0d: %0d of %0d bits back after %0d cycles, %s", chain,
          compared[chain], PATTERN_BITS, length[chain], inversions[chain] % 2 ? "inverted" : "true");
      end else begin
        $display("FAIL scan shift chain %0d: %0d of %0d bits wrong after %0d cycles, first bit %0d gave %b", chain,
          wrong[chain], compared[chain], length[chain], first_wrong[chain], first_seen[chain]);
      end
    end
    $display("END scan shift: %0d cycles at %0.1f ns", total, PERIOD_NS);
    $finish;
  end

endmodule
