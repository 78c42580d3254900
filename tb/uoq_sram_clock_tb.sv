`timescale 1ns/1ps

module uoq_sram_clock_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam int SLOTS = 8;
  localparam int BANKS = 8;
  localparam int WORDS = 3;
  localparam int MACROS = BANKS * WORDS;
  localparam int RUN_CYCLES = 3200;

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

  // rules and their results
  localparam int WRITE_ENABLE = 0;
  localparam int WRITE_EDGE = 1;
  localparam int READ_ENABLE = 2;
  localparam int READ_EDGE = 3;
  localparam int STALL = 4;
  localparam int READ_HOLD = 5;
  localparam int CORE_RESET = 6;
  localparam int SCAN_SHIFT = 7;
  localparam int BANK = 8;
  localparam int CLOCK_EDGES = 9;
  localparam int RULES = 10;

  string rule_name [RULES] = '{"write_enable", "write_edge", "read_enable", "read_edge", "stall",
    "read_hold", "core_reset", "scan_shift", "bank", "clock_edges"};
  int    judged [RULES];
  int    failures [RULES];
  string first_failure [RULES];

  task automatic fail(int rule, string detail);
    if (failures[rule]++ == 0) begin
      first_failure[rule] = detail;
      $display("BENCH FAIL %s: %s", rule_name[rule], detail);
      $error("sram_clock %s: %s", rule_name[rule], detail);
    end
  endtask

  function automatic string macro_name(int macro);
    return $sformatf("bank %0d word %0d", macro / WORDS, macro % WORDS);
  endfunction

  // Each edge is numbered before core_clk rises, so that every process
  // woken by the rise, the macro clocks included, sees the new number.
  int      core_edges = 0;
  realtime core_rise_time = -1.0;
  realtime core_fall_time = -1.0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2 - SAMPLE_LEAD_NS);
      judge_edge();
      take_samples();
      #(SAMPLE_LEAD_NS);
      core_edges++;
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_fall_time = $realtime;
      core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // macro pins
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_enable;
  logic [45:0]       read_data [MACROS];

  int      write_edge_at [MACROS];
  int      read_edge_at [MACROS];
  realtime read_edge_time [MACROS];

  // Checks start at edge 5, which is edge 4 of the first reset, once the
  // reset has reached the gate enables.
  localparam int FIRST_CHECKED_EDGE = 5;

  task automatic clock_change(int macro, bit is_read, logic value);
    string pin;
    pin = is_read ? "rclk" : "wclk";
    judged[CLOCK_EDGES] += core_edges >= FIRST_CHECKED_EDGE;
    if (value === 1'b1) begin
      if (core_edges >= FIRST_CHECKED_EDGE) begin
        if ($realtime != core_rise_time) begin
          fail(CLOCK_EDGES, $sformatf("%s of %s rises at %0.3f ns, off the core_clk rise of edge %0d",
            pin, macro_name(macro), $realtime, core_edges));
        end else if ((is_read ? read_edge_at[macro] : write_edge_at[macro]) == core_edges) begin
          fail(CLOCK_EDGES, $sformatf("%s of %s rises twice at edge %0d", pin, macro_name(macro), core_edges));
        end
      end
      if (is_read) begin
        read_edge_at[macro] = core_edges;
        read_edge_time[macro] = $realtime;
      end else begin
        write_edge_at[macro] = core_edges;
      end
    end else if (core_edges >= FIRST_CHECKED_EDGE) begin
      if (value !== 1'b0) begin
        fail(CLOCK_EDGES, $sformatf("%s of %s is %b at %0.3f ns", pin, macro_name(macro), value, $realtime));
      end else if ($realtime != core_fall_time) begin
        fail(CLOCK_EDGES, $sformatf("%s of %s falls at %0.3f ns, off the core_clk fall after edge %0d",
          pin, macro_name(macro), $realtime, core_edges));
      end
    end
  endtask

  task automatic data_change(int macro);
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      judged[READ_HOLD]++;
      if ($realtime != read_edge_time[macro]) begin
        fail(READ_HOLD, $sformatf("rdata_out of %s changes at %0.3f ns (edge %0d) without an rclk edge",
          macro_name(macro), $realtime, core_edges));
      end
    end
  endtask

`ifdef NETLIST
  // A flat netlist keeps each macro's hierarchical name as one escaped
  // identifier, which a generate loop cannot build, so the 24 macros are
  // listed.
  `define MACRO_PINS(index, macro) \
    assign write_clock[index] = macro .wclk; \
    assign read_clock[index] = macro .rclk; \
    assign write_enable[index] = macro .wen_in; \
    assign read_enable[index] = macro .ren_in; \
    assign read_data[index] = macro .rdata_out;

  `MACRO_PINS( 0, dut.\g_bank[0].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS( 1, dut.\g_bank[0].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS( 2, dut.\g_bank[0].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS( 3, dut.\g_bank[1].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS( 4, dut.\g_bank[1].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS( 5, dut.\g_bank[1].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS( 6, dut.\g_bank[2].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS( 7, dut.\g_bank[2].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS( 8, dut.\g_bank[2].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS( 9, dut.\g_bank[3].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS(10, dut.\g_bank[3].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS(11, dut.\g_bank[3].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS(12, dut.\g_bank[4].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS(13, dut.\g_bank[4].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS(14, dut.\g_bank[4].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS(15, dut.\g_bank[5].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS(16, dut.\g_bank[5].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS(17, dut.\g_bank[5].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS(18, dut.\g_bank[6].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS(19, dut.\g_bank[6].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS(20, dut.\g_bank[6].u_bank.g_word[2].u_sram.u_macro )
  `MACRO_PINS(21, dut.\g_bank[7].u_bank.g_word[0].u_sram.u_macro )
  `MACRO_PINS(22, dut.\g_bank[7].u_bank.g_word[1].u_sram.u_macro )
  `MACRO_PINS(23, dut.\g_bank[7].u_bank.g_word[2].u_sram.u_macro )

  `undef MACRO_PINS
`else
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int M = WORDS * b + w;

      assign write_clock[M] = dut.g_bank[b].u_bank.g_word[w].u_sram.u_macro.wclk;
      assign read_clock[M] = dut.g_bank[b].u_bank.g_word[w].u_sram.u_macro.rclk;
      assign write_enable[M] = dut.g_bank[b].u_bank.g_word[w].u_sram.u_macro.wen_in;
      assign read_enable[M] = dut.g_bank[b].u_bank.g_word[w].u_sram.u_macro.ren_in;
      assign read_data[M] = dut.g_bank[b].u_bank.g_word[w].u_sram.u_macro.rdata_out;
    end
  end
`endif

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(write_clock[m]) clock_change(m, 1'b0, write_clock[m]);
    always @(read_clock[m]) clock_change(m, 1'b1, read_clock[m]);
    always @(read_data[m]) data_change(m);
  end

  // Inputs are sampled just ahead of each rise, where they hold the values
  // that the rise samples.
  bit                sampled = 1'b0;
  logic              sampled_reset_n;
  logic              sampled_cfg_reset_n;
  logic              sampled_stall;
  logic              sampled_scan_en;
  logic [MACROS-1:0] sampled_write_enable;
  logic [MACROS-1:0] sampled_read_enable;

  task automatic take_samples();
    sampled = 1'b1;
    sampled_reset_n = core_rst_n;
    sampled_cfg_reset_n = cfg_rst_n;
    sampled_stall = alloc_stall;
    sampled_scan_en = scan_en;
    sampled_write_enable = write_enable;
    sampled_read_enable = read_enable;
  endtask

  // reset edges, numbered from the first edge that samples the change
  int assert_edge = -100;
  int release_edge = -100;
  bit reset_low = 1'b0;

  // Scan flops load their scan input while scan_en is high, those of the
  // reset synchronizer too, so on a netlist with scan flops a reset counts
  // from the first edge after the shift.
`ifdef SCAN_FLOPS
  localparam bit SHIFT_LOSES_RESET = 1'b1;
`else
  localparam bit SHIFT_LOSES_RESET = 1'b0;
`endif

  // shares and activity
  int functional_cycles = 0;
  int scan_cycles = 0;
  int stall_cycles = 0;
  int write_edges [MACROS];
  int write_enables [MACROS];
  int read_edges [MACROS];
  int read_enables [MACROS];
  int stalled_reads = 0;
  int stalls_after_read = 0;
  int cfg_reset_writes = 0;
  int cfg_reset_reads = 0;
  int reset_edge_3_writes = 0;
  bit read_at_last_edge = 1'b0;

  task automatic judge_edge();
    int  edge_number;
    bit  functional;
    bit  logic_in_reset;
    bit  write_quiet;
    bit  read_quiet;
    bit  any_read;
    bit  wrote;
    bit  read;
    int  first;

    if (!sampled) return;
    edge_number = core_edges;

    if (SHIFT_LOSES_RESET && sampled_scan_en !== 1'b0) begin
      reset_low = 1'b0;
    end else if (sampled_reset_n === 1'b0 && !reset_low) begin
      reset_low = 1'b1;
      assert_edge = edge_number;
      release_edge = 1 << 30;
    end else if (sampled_reset_n === 1'b1 && reset_low) begin
      reset_low = 1'b0;
      release_edge = edge_number;
    end
    if (edge_number < FIRST_CHECKED_EDGE) return;

    // Edge 3 of the assertion is the first that resets the logic and
    // release edge 2 the last. A group that transferred at edge 2 is still
    // written at edge 3, so writes stop one edge later than reads.
    functional = sampled_scan_en === 1'b0;
    logic_in_reset = edge_number >= assert_edge + 3 && edge_number <= release_edge + 2;
    write_quiet = edge_number >= assert_edge + 4 && edge_number <= release_edge + 3;
    read_quiet = edge_number >= assert_edge + 3 && edge_number <= release_edge + 3;

    if (functional) begin
      functional_cycles++;
      stall_cycles += sampled_stall === 1'b1;
    end else begin
      scan_cycles++;
    end

    any_read = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      wrote = write_edge_at[macro] == edge_number;
      read = read_edge_seen(macro, edge_number);
      any_read |= read;

      if (functional) begin
        write_edges[macro] += wrote;
        write_enables[macro] += sampled_write_enable[macro] === 1'b1;
        read_edges[macro] += read;
        read_enables[macro] += sampled_read_enable[macro] === 1'b1;

        if (wrote) begin
          judged[WRITE_ENABLE]++;
          if (sampled_write_enable[macro] !== 1'b1) begin
            fail(WRITE_ENABLE, $sformatf("wclk edge of %s at edge %0d with wen_in %b",
              macro_name(macro), edge_number, sampled_write_enable[macro]));
          end
        end

        if (!write_quiet && sampled_write_enable[macro] === 1'b1) begin
          judged[WRITE_EDGE]++;
          if (!wrote) begin
            fail(WRITE_EDGE, $sformatf("no wclk edge of %s at edge %0d with wen_in high",
              macro_name(macro), edge_number));
          end
        end

        if (read) begin
          judged[READ_ENABLE]++;
          if (sampled_read_enable[macro] !== 1'b1) begin
            fail(READ_ENABLE, $sformatf("rclk edge of %s at edge %0d with ren_in %b",
              macro_name(macro), edge_number, sampled_read_enable[macro]));
          end
        end

        if (!logic_in_reset && sampled_read_enable[macro] === 1'b1 && sampled_stall === 1'b0) begin
          judged[READ_EDGE]++;
          if (!read) begin
            fail(READ_EDGE, $sformatf("no rclk edge of %s at edge %0d with ren_in high and alloc_stall low",
              macro_name(macro), edge_number));
          end
        end

        if (!logic_in_reset && sampled_stall === 1'b1) begin
          judged[STALL]++;
          stalled_reads += sampled_read_enable[macro] === 1'b1;
          if (read) begin
            fail(STALL, $sformatf("rclk edge of %s at edge %0d, which ends a cycle with alloc_stall high",
              macro_name(macro), edge_number));
          end
        end

        if (write_quiet || read_quiet) begin
          judged[CORE_RESET] += write_quiet + read_quiet;
          if (write_quiet && wrote) begin
            fail(CORE_RESET, $sformatf("wclk edge of %s at edge %0d, %s", macro_name(macro), edge_number,
              reset_edge_name(edge_number)));
          end
          if (read_quiet && read) begin
            fail(CORE_RESET, $sformatf("rclk edge of %s at edge %0d, %s", macro_name(macro), edge_number,
              reset_edge_name(edge_number)));
          end
        end

        if (edge_number == assert_edge + 3 && wrote) begin
          reset_edge_3_writes++;
        end
        if (sampled_cfg_reset_n === 1'b0) begin
          cfg_reset_writes += wrote;
          cfg_reset_reads += read;
        end
      end else begin
        judged[SCAN_SHIFT]++;
        if (!wrote || !read) begin
          fail(SCAN_SHIFT, $sformatf("%s of %s has no edge at edge %0d with scan_en high",
            !wrote ? "wclk" : "rclk", macro_name(macro), edge_number));
        end
      end

      // all three macros of a bank against its word 0
      if (macro % WORDS != 0) begin
        first = macro - macro % WORDS;
        judged[BANK]++;
        if (wrote != (write_edge_at[first] == edge_number) || read != read_edge_seen(first, edge_number) ||
            sampled_write_enable[macro] !== sampled_write_enable[first] ||
            sampled_read_enable[macro] !== sampled_read_enable[first]) begin
          fail(BANK, $sformatf("%s and %s differ at edge %0d (wclk %0d/%0d rclk %0d/%0d wen_in %b/%b ren_in %b/%b)",
            macro_name(macro), macro_name(first), edge_number, wrote, write_edge_at[first] == edge_number,
            read, read_edge_seen(first, edge_number), sampled_write_enable[macro], sampled_write_enable[first],
            sampled_read_enable[macro], sampled_read_enable[first]));
        end
      end
    end

    if (functional && !logic_in_reset && sampled_stall === 1'b1 && read_at_last_edge) begin
      stalls_after_read++;
    end
    read_at_last_edge = any_read;
  endtask

  function automatic bit read_edge_seen(int macro, int edge_number);
    return read_edge_at[macro] == edge_number;
  endfunction

  function automatic string reset_edge_name(int edge_number);
    if (edge_number >= release_edge) begin
      return $sformatf("release edge %0d", edge_number - release_edge);
    end
    return $sformatf("assertion edge %0d", edge_number - assert_edge);
  endfunction

  // stimulus random numbers
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:32] % 31'(range));
  endfunction

  // decoders: each thread either streams straight code or runs a loop body
  bit          traffic = 1'b0;
  bit          smt_traffic = 1'b0;
  bit          looping [2] = '{1'b1, 1'b1};
  int          body_length [2] = '{6, 13};
  int          position [2] = '{0, 0};
  logic [47:0] target [2] = '{48'h0000_4000_0100, 48'h0000_8000_0200};
  int          locked_for [2] = '{0, 0};
  int          lock_hold [2] = '{12, 20};
  int          stall_left = 0;

  function automatic logic [139:0] decoded_op(int thread, int offset);
    logic [139:0] op;
    op = '0;
    for (int word = 0; word < 5; word++) begin
      op[32 * word +: 32] = 32'(below(1 << 30)) ^ 32'(word << 29);
    end
    op[139:135] = 5'b00111;
    if (looping[thread] && (position[thread] + offset) % body_length[thread] == body_length[thread] - 1) begin
      op[138] = 1'b1;
      op[47:0] = target[thread];
    end
    return op;
  endfunction

  task automatic new_program(int thread);
    position[thread] = 0;
    looping[thread] = below(4) != 0;
    body_length[thread] = 1 + below(below(3) == 0 ? 40 : 12);
    target[thread] = target[thread] + 48'h40;
    lock_hold[thread] = 4 + below(40);
  endtask

  // activity, so that a quiet run cannot pass
  int transferred = 0;
  bit group_size_seen [SLOTS + 1];
  int bubbles = 0;
  int long_stalls = 0;
  int delivered [2] = '{0, 0};
  int replayed = 0;
  int locks [2] = '{0, 0};
  int redirects = 0;
  int stalled_redirects = 0;
  int traffic_resets = 0;
  int scan_resets = 0;
  int cfg_resets = 0;
  int acknowledged = 0;
  logic [1:0] last_power_down = 2'b00;

  // The outputs seen half a period after an edge are those that the next
  // edge samples, so a group driven now transfers if dec_ready is high now.
  always @(negedge core_clk) begin
    int thread;
    int ops;

    if (traffic) begin
      // decoders
      dec_slot = '0;
      dec_thread = 1'b0;
      if (below(6) == 0) begin
        bubbles++;
      end else begin
        if (!smt_traffic) begin
          thread = 0;
        end else if (dec_ready === 2'b01 || dec_ready === 2'b10) begin
          thread = dec_ready[1];
        end else begin
          thread = below(2);
        end
        ops = below(2) == 0 ? 1 + below(SLOTS) : SLOTS;
        dec_thread = 1'(thread);
        for (int s = 0; s < ops; s++) begin
          dec_slot[140 * s +: 140] = decoded_op(thread, s);
        end
        if (dec_ready[thread] === 1'b1) begin
          position[thread] += ops;
          transferred++;
          group_size_seen[ops] = 1'b1;
        end
      end

      // allocation, with short random stalls and a few long ones
      if (stall_left > 0) begin
        stall_left--;
        alloc_stall = 1'b1;
      end else if (below(120) == 0) begin
        stall_left = 8 + below(30);
        long_stalls++;
        alloc_stall = 1'b1;
      end else begin
        alloc_stall = below(5) == 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (!alloc_stall && alloc_slot[150 * s + 135] === 1'b1 && !$isunknown(alloc_slot[150 * s + 141])) begin
          delivered[alloc_slot[150 * s + 141]]++;
          replayed += alloc_slot[150 * s + 139] === 1'b1;
        end
      end

      // A locked thread is redirected after a while. Other redirects come at
      // random, more often during a long stall.
      redirect_valid = 1'b0;
      redirect_thread = 1'b0;
      for (int t = 0; t < 2; t++) begin
        locks[t] += dec_power_down[t] === 1'b1 && last_power_down[t] !== 1'b1;
        locked_for[t] = dec_power_down[t] === 1'b1 ? locked_for[t] + 1 : 0;
        if (locked_for[t] == lock_hold[t] && !redirect_valid) begin
          redirect_valid = 1'b1;
          redirect_thread = 1'(t);
        end
      end
      last_power_down = dec_power_down;
      if (!redirect_valid && (below(150) == 0 || stall_left > 0 && below(12) == 0)) begin
        redirect_valid = 1'b1;
        redirect_thread = smt_traffic ? 1'(below(2)) : 1'b0;
      end
      if (redirect_valid) begin
        redirects++;
        stalled_redirects += alloc_stall;
        new_program(redirect_thread);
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
    acknowledged += reg_ack === 1'b1;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && cfg_rst_n === 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task automatic set_up_loops(bit smt);
    register_access(1'b1, 4'd1, 32'd2);
    register_access(1'b1, 4'd2, 32'd48);
    register_access(1'b1, 4'd0, smt ? 32'h0000_000f : 32'h0000_000b);
  endtask

  task automatic quiet_inputs();
    dec_slot = '0;
    dec_thread = 1'b0;
    alloc_stall = 1'b0;
    redirect_valid = 1'b0;
    redirect_thread = 1'b0;
  endtask

  // sequence
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    quiet_inputs();

    fork
      begin
        #45;
        cfg_rst_n = 1'b1;
        set_up_loops(1'b0);
      end
      begin
        #120;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        traffic = 1'b1;
      end
    join

    // single thread, then a core reset in mid-traffic
    while (core_edges < 800) @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic_resets++;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;

    // SMT, which takes effect once both threads are empty and unlocked
    smt_traffic = 1'b1;
    set_up_loops(1'b1);
    while (core_edges < 1500) @(negedge core_clk);

    // register-port reset in the middle of an access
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
    while (core_edges < 2400) @(negedge core_clk);

    // Scan shift, with the core reset asserted before scan_en falls, so
    // that the logic is in reset when functional clocking resumes, or with
    // scan flops from the third edge after.
    traffic = 1'b0;
    quiet_inputs();
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b0;
    scan_resets++;
    repeat (6) @(negedge core_clk);
    scan_en = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    smt_traffic = 1'b0;
    traffic = 1'b1;
    set_up_loops(1'b0);

    while (core_edges < RUN_CYCLES) @(negedge core_clk);
    report();
    $finish;
  end

  initial begin
    #(CORE_PERIOD_NS * (RUN_CYCLES + 2000));
    $display("FAIL sram_clock run: watchdog at %0.1f ns, edge %0d", $realtime, core_edges);
    $display("BENCH FAIL watchdog");
    report();
    $fatal(1, "sram_clock watchdog");
  end

  function automatic string percent(int part, int whole);
    return $sformatf("%5.1f%%", whole > 0 ? 100.0 * part / whole : 0.0);
  endfunction

  task automatic report();
    string cases [RULES];
    int    total_write_edges;
    int    total_write_enables;
    int    total_read_edges;
    int    total_read_enables;
    bit    busy;
    int    failed_rules;

    // shares of the functional cycles
    $display("shares of %0d functional cycles (alloc_stall high in %s):", functional_cycles,
      percent(stall_cycles, functional_cycles));
    total_write_edges = 0;
    total_write_enables = 0;
    total_read_edges = 0;
    total_read_enables = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("  %s  wclk edge %s  wen_in high %s  rclk edge %s  ren_in high %s", macro_name(macro),
        percent(write_edges[macro], functional_cycles), percent(write_enables[macro], functional_cycles),
        percent(read_edges[macro], functional_cycles), percent(read_enables[macro], functional_cycles));
      total_write_edges += write_edges[macro];
      total_write_enables += write_enables[macro];
      total_read_edges += read_edges[macro];
      total_read_enables += read_enables[macro];
    end
    $display("  all %0d macros  wclk edge %s  wen_in high %s  rclk edge %s  ren_in high %s", MACROS,
      percent(total_write_edges, MACROS * functional_cycles), percent(total_write_enables, MACROS * functional_cycles),
      percent(total_read_edges, MACROS * functional_cycles), percent(total_read_enables, MACROS * functional_cycles));

    cases[WRITE_ENABLE] = "wclk edges with wen_in high";
    cases[WRITE_EDGE] = "cycles with wen_in high given a wclk edge";
    cases[READ_ENABLE] = "rclk edges with ren_in high";
    cases[READ_EDGE] = "unstalled cycles with ren_in high given an rclk edge";
    cases[STALL] = "macro cycles with alloc_stall high free of rclk edges";
    cases[READ_HOLD] = "rdata_out changes at an rclk edge";
    cases[CORE_RESET] = "macro clock pins held still at the edges of a core reset";
    cases[SCAN_SHIFT] = "macro cycles in scan shift with both edges";
    cases[BANK] = "macro cycles matching word 0 of the bank";
    cases[CLOCK_EDGES] = "macro clock transitions at core_clk transitions";
    failed_rules = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (failures[rule] == 0 && judged[rule] > 0) begin
        $display("PASS sram_clock %s: %0d %s", rule_name[rule], judged[rule], cases[rule]);
      end else if (failures[rule] == 0) begin
        $display("FAIL sram_clock %s: no case was checked", rule_name[rule]);
        $display("BENCH FAIL %s: no case was checked", rule_name[rule]);
        failed_rules++;
      end else begin
        $display("FAIL sram_clock %s: %0d of %0d cases, first %s", rule_name[rule], failures[rule], judged[rule],
          first_failure[rule]);
        failed_rules++;
      end
    end

    busy = transferred > 500 && bubbles > 0 && long_stalls > 0 && stalls_after_read > 0 && stalled_reads > 0 &&
      locks[0] > 0 && locks[1] > 0 && replayed > 0 && delivered[1] > 0 && stalled_redirects > 0 &&
      traffic_resets == 1 && scan_resets == 1 && reset_edge_3_writes > 0 && cfg_resets == 1 &&
      cfg_reset_writes > 0 && cfg_reset_reads > 0 && scan_cycles > 0 && acknowledged >= 9;
    for (int size = 1; size <= SLOTS; size++) begin
      busy &= group_size_seen[size];
    end
    $display("%s sram_clock traffic: %0d groups in, %0d bubbles, %0d and %0d ops out by thread, %0d replayed, %0d and %0d locks, %0d redirects (%0d stalled), %0d long stalls, %0d stalls after a read, %0d stalled macro read enables, %0d writes at reset edge 3, %0d and %0d edges in the cfg reset, %0d scan cycles, %0d accesses",
      busy ? "PASS" : "FAIL", transferred, bubbles, delivered[0], delivered[1], replayed, locks[0], locks[1],
      redirects, stalled_redirects, long_stalls, stalls_after_read, stalled_reads, reset_edge_3_writes,
      cfg_reset_writes, cfg_reset_reads, scan_cycles, acknowledged);
    if (!busy) begin
      $display("BENCH FAIL traffic: the run missed a case");
      failed_rules++;
    end

    if (failed_rules == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d rules", failed_rules, RULES + 1);
    end
    $display("END sram_clock: %0d core cycles", core_edges);
  endtask

endmodule
