`timescale 1ns/1ps

module uoq_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int SLOTS = 8;
  localparam int RUN_CYCLES = 1100;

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

  // clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // stimulus random numbers
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:32] % 31'(range));
  endfunction

  // edges counted from the first edge that samples each reset low
  int  core_edge = 0;
  int  cfg_edge = 0;
  bit  core_started = 1'b0;
  bit  cfg_started = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_started <= 1'b1;
    end
    if (core_started || core_rst_n === 1'b0) begin
      core_edge <= core_edge + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_started <= 1'b1;
    end
    if (cfg_started || cfg_rst_n === 1'b0) begin
      cfg_edge <= cfg_edge + 1;
    end
  end

  // Control outputs are judged in every cycle after the first edge at which
  // the synchronized reset acts, edge 3, half a period after the edge.
  int checked_cycles = 0;
  int unknown_ready = 0;
  int unknown_power_down = 0;
  int unknown_valid = 0;
  int unknown_thread = 0;
  int unknown_fields = 0;
  int valid_slot_cycles = 0;
  string first_ready;
  string first_power_down;
  string first_valid;
  string first_thread;
  string first_fields;

  always @(negedge core_clk) begin
    if (core_edge >= 4) begin
      checked_cycles++;
      if ($isunknown(dec_ready)) begin
        if (unknown_ready++ == 0) first_ready = $sformatf("%b in cycle %0d", dec_ready, core_edge);
      end
      if ($isunknown(dec_power_down)) begin
        if (unknown_power_down++ == 0) first_power_down = $sformatf("%b in cycle %0d", dec_power_down, core_edge);
      end
      for (int s = 0; s < SLOTS; s++) begin
        if ($isunknown(alloc_slot[150 * s + 135])) begin
          if (unknown_valid++ == 0) first_valid = $sformatf("slot %0d in cycle %0d", s, core_edge);
        end
        if ($isunknown(alloc_slot[150 * s + 141])) begin
          if (unknown_thread++ == 0) first_thread = $sformatf("slot %0d in cycle %0d", s, core_edge);
        end
        if (alloc_slot[150 * s + 135] === 1'b1) begin
          valid_slot_cycles++;
          if ($isunknown(alloc_slot[150 * s +: 150]) && unknown_fields++ == 0) begin
            first_fields = $sformatf("slot %0d in cycle %0d", s, core_edge);
          end
        end
      end
    end
  end

  int cfg_checked_cycles = 0;
  int unknown_ack = 0;
  string first_ack;

  always @(negedge cfg_clk) begin
    if (cfg_edge >= 4) begin
      cfg_checked_cycles++;
      if ($isunknown(reg_ack)) begin
        if (unknown_ack++ == 0) first_ack = $sformatf("in cfg cycle %0d", cfg_edge);
      end
    end
  end

  // decoders: one loop body per thread, each op a whole instruction
  int body_length [2] = '{5, 11};
  int position [2] = '{0, 0};
  logic [47:0] target [2] = '{48'h0000_1000_0040, 48'h0000_2000_0080};
  int locked_for [2] = '{0, 0};
  bit smt_traffic = 1'b0;
  bit traffic = 1'b0;

  function automatic logic [139:0] decoded_op(int thread, int offset);
    logic [139:0] op;
    op = '0;
    for (int word = 0; word < 5; word++) begin
      op[32 * word +: 32] = 32'(below(1 << 30)) ^ 32'(word << 28);
    end
    op[139:135] = 5'b00111;
    if ((position[thread] + offset) % body_length[thread] == body_length[thread] - 1) begin
      op[138] = 1'b1;
      op[47:0] = target[thread];
    end
    return op;
  endfunction

  // activity, so that a quiet run cannot pass
  int transferred = 0;
  int delivered [2] = '{0, 0};
  int power_down_cycles = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  int acknowledged = 0;
  int reads = 0;
  int unknown_read_data = 0;
  string first_read_data;

  // The outputs seen half a period after an edge are those that the next
  // edge samples, so a group driven now transfers if dec_ready is high now.
  always @(negedge core_clk) begin
    int thread;
    int ops;

    if (traffic) begin
      thread = smt_traffic ? below(2) : 0;
      ops = below(3) == 0 ? 1 + below(SLOTS) : SLOTS;
      dec_thread = 1'(thread);
      dec_slot = '0;
      for (int s = 0; s < ops; s++) begin
        dec_slot[140 * s +: 140] = decoded_op(thread, s);
      end
      if (dec_ready[thread] === 1'b1) begin
        position[thread] = (position[thread] + ops) % body_length[thread];
        transferred++;
      end

      alloc_stall = below(4) == 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!alloc_stall && alloc_slot[150 * s + 135] === 1'b1 && !$isunknown(alloc_slot[150 * s + 141])) begin
          delivered[alloc_slot[150 * s + 141]]++;
        end
      end
      if (dec_power_down !== 2'b00 && !$isunknown(dec_power_down)) begin
        power_down_cycles++;
      end

      // a locked thread is redirected after a while and starts another body
      redirect_valid = 1'b0;
      for (int t = 0; t < 2; t++) begin
        locked_for[t] = dec_power_down[t] === 1'b1 ? locked_for[t] + 1 : 0;
        if (locked_for[t] == 24 && !redirect_valid) begin
          redirect_valid = 1'b1;
          redirect_thread = 1'(t);
          body_length[t] = body_length[t] == 5 ? 11 : 5;
          position[t] = 0;
        end
      end
    end
  end

  // register port requester
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && cfg_rst_n === 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      acknowledged++;
      if (!write) begin
        reads++;
        if ($isunknown(reg_rdata) && unknown_read_data++ == 0) begin
          first_read_data = $sformatf("%h from address %0d in cfg cycle %0d", reg_rdata, address, cfg_edge);
        end
      end
    end
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && cfg_rst_n === 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // sequence
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;

    // inputs of the core domain are unknown while its reset lasts
    dec_slot = 'x;
    dec_thread = 1'bx;
    alloc_stall = 1'bx;
    redirect_valid = 1'bx;
    redirect_thread = 1'bx;

    fork
      begin
        // register port out of reset first, then an access during the core reset
        #45;
        cfg_rst_n = 1'b1;
        register_access(1'b1, 4'd1, 32'd2);
        register_access(1'b0, 4'd1, 32'd0);
      end
      begin
        #120;
        @(negedge core_clk);
        dec_slot = '0;
        dec_thread = 1'b0;
        alloc_stall = 1'b0;
        redirect_valid = 1'b0;
        redirect_thread = 1'b0;
        core_rst_n = 1'b1;
        traffic = 1'b1;
      end
    join

    // traffic with a lock, then a core reset in the middle of it and of a
    // register access
    repeat (250) @(negedge core_clk);
    fork
      register_access(1'b0, 4'd5, 32'd0);
      begin
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b0;
        core_resets++;
        repeat (12) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    register_access(1'b0, 4'd0, 32'd0);

    // SMT, which waits until both threads are empty and unlocked
    repeat (100) @(negedge core_clk);
    register_access(1'b1, 4'd0, 32'h0000_000f);
    smt_traffic = 1'b1;
    repeat (300) @(negedge core_clk);

    // register-port reset in the middle of an access, and an access in its
    // first cycle after it
    fork
      register_access(1'b1, 4'd2, 32'd40);
      begin
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        reg_req = 1'b0;
        cfg_resets++;
        repeat (3) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    register_access(1'b0, 4'd5, 32'd0);
    register_access(1'b1, 4'd3, 32'h00ff_ffff);
    while (core_edge < RUN_CYCLES) @(negedge core_clk);
    report();
    $finish;
  end

  initial begin
    #(CORE_PERIOD_NS * (RUN_CYCLES + 2000));
    $display("FAIL xcheck run: watchdog at %0t", $realtime);
    report();
    $finish;
  end

  task automatic judge(string name, int unknown, int cycles, string first, string what);
    if (cycles > 0 && unknown == 0) begin
      $display("PASS xcheck %s: known in all %0d %s", name, cycles, what);
    end else begin
      $display("FAIL xcheck %s: unknown in %0d of %0d %s, first %s", name, unknown, cycles, what, first);
    end
  endtask

  task automatic report();
    string after_core;
    string after_cfg;
    bit busy;
    after_core = "core cycles after the first reset edge";
    after_cfg = "cfg cycles after the first reset edge";
    judge("dec_ready", unknown_ready, checked_cycles, first_ready, after_core);
    judge("dec_power_down", unknown_power_down, checked_cycles, first_power_down, after_core);
    judge("alloc_slot.valid", unknown_valid, checked_cycles * SLOTS, first_valid, "slot cycles");
    judge("alloc_slot.thread", unknown_thread, checked_cycles * SLOTS, first_thread, "slot cycles");
    judge("alloc_slot.fields", unknown_fields, valid_slot_cycles, first_fields, "valid slot cycles");
    judge("reg_ack", unknown_ack, cfg_checked_cycles, first_ack, after_cfg);
    judge("reg_rdata", unknown_read_data, reads, first_read_data, "acknowledged reads");
    busy = transferred > 100 && delivered[0] > 100 && delivered[1] > 100 && power_down_cycles > 0 &&
      core_resets == 1 && cfg_resets == 1 && acknowledged >= 6;
    $display("%s xcheck traffic: %0d groups in, %0d and %0d ops out by thread, %0d cycles powered down, %0d core and %0d cfg resets, %0d accesses acknowledged",
      busy ? "PASS" : "FAIL", transferred, delivered[0], delivered[1], power_down_cycles, core_resets, cfg_resets, acknowledged);
    $display("END xcheck: %0d core cycles", core_edge);
  endtask

endmodule
