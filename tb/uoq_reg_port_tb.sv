module uoq_reg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF_PERIOD = 0.625ns;
  localparam realtime CFG_HALF_PERIOD = 5ns;
  localparam int PHASES = 6;

  typedef struct {
    logic        write;
    logic [3:0]  address;
    logic [31:0] data;
  } request_t;

  typedef struct {
    request_t    request;
    logic [31:0] read_value;
    realtime     at;
    int          cycles_out_of_reset;
  } performed_t;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        core_early_reset;
  logic        core_reset;
  logic        reg_req;
  logic        reg_we;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic [1:0]  lsd_enable;
  logic        smt_mode_request;
  logic        parity_check_enable;
  logic [3:0]  lsd_threshold;
  logic [6:0]  lsd_length_limit;
  logic [2:0]  smt_wait_bound;
  logic        inject_armed;
  logic [4:0]  inject_index;
  logic        inject_done;
  logic [23:0] parity_error_set;
  logic [1:0]  locked;
  logic        smt_mode_active;
  logic        smt_change_pending;
  logic [6:0]  locked_length_0;
  logic [6:0]  locked_length_1;

  uoq_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .early_reset(core_early_reset),
    .reset(core_reset)
  );

  uoq_reg_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  uoq_regs u_regs (
    .clock(core_clk),
    .reset(core_reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .lsd_enable(lsd_enable),
    .smt_mode_request(smt_mode_request),
    .parity_check_enable(parity_check_enable),
    .lsd_threshold(lsd_threshold),
    .lsd_length_limit(lsd_length_limit),
    .smt_wait_bound(smt_wait_bound),
    .inject_armed(inject_armed),
    .inject_index(inject_index),
    .inject_done(inject_done),
    .parity_error_set(parity_error_set),
    .locked(locked),
    .smt_mode_active(smt_mode_active),
    .smt_change_pending(smt_change_pending),
    .locked_length_0(locked_length_0),
    .locked_length_1(locked_length_1)
  );

  int unsigned errors;
  int unsigned sequence_state;
  int unsigned status_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(sequence_state) % limit;
  endfunction

  function automatic int unsigned status_random_below(int unsigned limit);
    return next_random(status_state) % limit;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%t: %s", $realtime, message);
  endtask

  // clocks with a random phase
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sequence_state = seed * 32'd2654435761 + 32'd12345;
    status_state = seed * 32'd2246822519 + 32'd54321;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    fork
      begin
        #(random_below(1250) * 1ps);
        forever #(CORE_HALF_PERIOD) core_clk = !core_clk;
      end
      begin
        #(random_below(10000) * 1ps);
        forever #(CFG_HALF_PERIOD) cfg_clk = !cfg_clk;
      end
    join_none
  end

  initial begin
    #2ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // reference registers
  logic [1:0]  model_lsd_enable;
  logic        model_smt_mode;
  logic        model_parity_check;
  logic [3:0]  model_threshold;
  logic [6:0]  model_length_limit;
  logic [2:0]  model_wait_bound;
  logic [23:0] model_parity_status;
  logic        model_inject_armed;
  logic [4:0]  model_inject_index;
  bit          model_known;

  function automatic logic [31:0] model_read(input logic [3:0] address);
    logic [31:0] value;
    value = 32'd0;
    case (address)
      4'd0: value[3:0] = {model_parity_check, model_smt_mode, model_lsd_enable};
      4'd1: value[3:0] = model_threshold;
      4'd2: value[6:0] = model_length_limit;
      4'd3: value[23:0] = model_parity_status;
      4'd4: value = {23'd0, model_inject_armed, 3'd0, model_inject_index};
      4'd5: value = {9'd0, locked[1] ? locked_length_1 : 7'd0, 1'b0, locked[0] ? locked_length_0 : 7'd0,
                     4'd0, smt_change_pending, smt_mode_active, locked};
      4'd6: value[2:0] = model_wait_bound;
      default: value = 32'd0;
    endcase
    return value;
  endfunction

  function automatic logic [3:0] effective_threshold(input logic [3:0] value);
    return (value == 4'd0) ? 4'd1 : value;
  endfunction

  function automatic logic [2:0] effective_wait_bound(input logic [2:0] value);
    return (value == 3'd0) ? 3'd1 : value;
  endfunction

  function automatic logic [6:0] effective_length(input logic [6:0] value);
    if (value == 7'd0) begin
      return 7'd1;
    end
    return (value > 7'd64) ? 7'd64 : value;
  endfunction

  // handshake phase, for the reset coverage
  bit      performed_flag;
  realtime last_ack_fall;
  int      core_reset_phase_count[PHASES];
  int      cfg_reset_phase_count[PHASES];

  function automatic int handshake_phase();
    if (reg_req && !performed_flag && !reg_ack) begin
      return ($realtime - last_ack_fall < 30ns) ? 5 : 1;
    end
    if (reg_req && !reg_ack) begin
      return 2;
    end
    if (reg_req && reg_ack) begin
      return 3;
    end
    if (reg_ack) begin
      return 4;
    end
    return ($realtime - last_ack_fall < 30ns) ? 5 : 0;
  endfunction

  // core side monitor and reference model
  performed_t performed[$];
  int         cycles_out_of_reset;
  logic       last_core_reset;
  logic       last_core_early_reset;
  int         parity_collisions;
  int         inject_collisions;

  always @(posedge core_clk) begin
    logic [31:0] predicted;
    logic [23:0] clear;

    if (model_known) begin
      if (lsd_enable !== model_lsd_enable || smt_mode_request !== model_smt_mode
          || parity_check_enable !== model_parity_check) begin
        fail("control outputs differ from the model");
      end
      if (lsd_threshold !== effective_threshold(model_threshold)) begin
        fail($sformatf("lsd_threshold %0d, expected %0d", lsd_threshold, effective_threshold(model_threshold)));
      end
      if (lsd_length_limit !== effective_length(model_length_limit)) begin
        fail($sformatf("lsd_length_limit %0d, expected %0d", lsd_length_limit, effective_length(model_length_limit)));
      end
      if (smt_wait_bound !== effective_wait_bound(model_wait_bound)) begin
        fail($sformatf("smt_wait_bound %0d, expected %0d", smt_wait_bound, effective_wait_bound(model_wait_bound)));
      end
      if (inject_armed !== model_inject_armed || inject_index !== model_inject_index) begin
        fail("injection outputs differ from the model");
      end
      if (access_valid === 1'bx) begin
        fail("access_valid unknown");
      end
      if (core_reset !== last_core_early_reset) begin
        fail("the core reset does not follow early_reset by one cycle");
      end
    end

    if (access_valid === 1'b1) begin
      predicted = model_read(access_address);
      if (core_reset) begin
        fail("access performed during the core reset");
      end
      if (access_read_data !== predicted) begin
        fail($sformatf("read of address %0d gave %h, expected %h", access_address, access_read_data, predicted));
      end
      performed.push_back('{'{access_write, access_address, access_write_data}, predicted, $realtime,
                            cycles_out_of_reset});
      performed_flag = 1'b1;
    end

    if (core_reset && !last_core_reset && reg_req !== 1'bx) begin
      core_reset_phase_count[handshake_phase()]++;
    end
    last_core_reset = core_reset;
    last_core_early_reset = core_early_reset;

    if (core_reset) begin
      model_lsd_enable = 2'b11;
      model_smt_mode = 1'b0;
      model_parity_check = 1'b1;
      model_threshold = 4'd4;
      model_length_limit = 7'd64;
      model_wait_bound = 3'd7;
      model_parity_status = 24'd0;
      model_inject_armed = 1'b0;
      model_inject_index = 5'd0;
      model_known = 1'b1;
      cycles_out_of_reset = 0;
    end else begin
      clear = 24'd0;
      if (access_valid && access_write) begin
        case (access_address)
          4'd0: {model_parity_check, model_smt_mode, model_lsd_enable} = access_write_data[3:0];
          4'd1: model_threshold = access_write_data[3:0];
          4'd2: model_length_limit = access_write_data[6:0];
          4'd3: clear = access_write_data[23:0];
          4'd6: model_wait_bound = access_write_data[2:0];
          default: ;
        endcase
      end
      model_parity_status = (model_parity_status & ~clear) | parity_error_set;
      if (access_valid && access_write && access_address == 4'd4) begin
        model_inject_armed = access_write_data[8];
        model_inject_index = access_write_data[4:0];
      end else if (inject_done) begin
        model_inject_armed = 1'b0;
      end
      cycles_out_of_reset++;
    end
  end

  // queue status, driven between core edges
  bit          background;
  bit          collide_parity;
  bit          collide_inject;
  logic [23:0] collide_mask;
  logic [23:0] directed_set;
  logic        directed_done;

  always @(negedge core_clk) begin
    logic [23:0] set;
    logic        done;

    set = directed_set;
    done = directed_done;
    directed_set <= 24'd0;
    directed_done <= 1'b0;
    if (collide_parity && access_valid && access_write && access_address == 4'd3) begin
      set = set | collide_mask;
      parity_collisions++;
    end
    if (collide_inject && access_valid && access_write && access_address == 4'd4 && inject_armed) begin
      done = 1'b1;
      inject_collisions++;
    end
    if (background) begin
      if (status_random_below(24) == 0) begin
        set[status_random_below(24)] = 1'b1;
      end
      if (inject_armed && status_random_below(12) == 0) begin
        done = 1'b1;
      end
      if (status_random_below(40) == 0) begin
        locked <= 2'(status_random_below(4));
        smt_mode_active <= 1'(status_random_below(2));
        smt_change_pending <= 1'(status_random_below(2));
        locked_length_0 <= 7'(status_random_below(128));
        locked_length_1 <= 7'(status_random_below(128));
      end
    end
    parity_error_set <= set;
    inject_done <= done;
  end

  // cfg side checks
  int cfg_low_edges;
  realtime last_cfg_fall;
  realtime last_cfg_rise;

  logic last_reg_req;
  logic last_reg_ack;
  bit   cfg_known;

  always @(posedge cfg_clk) begin
    if (cfg_low_edges >= 4 && reg_ack !== 1'b0) begin
      fail("reg_ack not low during the cfg reset");
    end
    if (cfg_known && $isunknown({reg_ack, reg_rdata})) begin
      fail("reg_ack or reg_rdata unknown");
    end
    if (reg_ack === 1'b1 && last_reg_ack === 1'b0 && last_reg_req !== 1'b1) begin
      fail("reg_ack raised with no request");
    end
    last_reg_req = reg_req;
    last_reg_ack = reg_ack;
    if (cfg_low_edges >= 4) begin
      cfg_known = 1'b1;
    end
    if (!cfg_rst_n) begin
      cfg_low_edges++;
    end else begin
      cfg_low_edges = 0;
    end
  end

  always @(negedge cfg_rst_n) begin
    last_cfg_fall = $realtime;
  end

  always @(posedge cfg_rst_n) begin
    last_cfg_rise = $realtime;
  end

  always @(negedge reg_ack) begin
    last_ack_fall = $realtime;
  end

  // requester
  request_t aborted[$];
  int       checked;
  int       tag;
  int       accesses;
  int       accesses_affected;
  realtime  last_performed_at;
  int       last_performed_cycles;
  event     request_raised;

  function automatic bit same(input request_t a, input request_t b);
    return a.write === b.write && a.address === b.address && a.data === b.data;
  endfunction

  function automatic request_t make_request(input logic write, input logic [3:0] address, input logic [23:0] data);
    request_t request;
    tag++;
    request.write = write;
    request.address = address;
    request.data = {8'(tag), data};
    return request;
  endfunction

  // Match the accesses performed since the last check against this request. Requests cut by a
  // cfg reset come first, each performed at most once.
  task automatic account(input request_t request, input bit affected, input logic [31:0] value);
    int count;
    performed_t found;
    count = 0;
    while (checked < performed.size()) begin
      if (aborted.size() != 0 && same(performed[checked].request, aborted[0])) begin
        void'(aborted.pop_front());
        checked++;
      end else if (same(performed[checked].request, request)) begin
        found = performed[checked];
        count++;
        checked++;
      end else if (aborted.size() != 0) begin
        void'(aborted.pop_front());
      end else begin
        fail($sformatf("access to address %0d performed with no request for it", performed[checked].request.address));
        checked++;
      end
    end
    aborted.delete();
    accesses++;
    if (affected) begin
      accesses_affected++;
    end
    if (count > 1) begin
      fail($sformatf("access to address %0d performed %0d times", request.address, count));
    end else if (count == 0 && !affected) begin
      fail($sformatf("access to address %0d acknowledged but not performed", request.address));
    end else if (count == 1 && !affected && !request.write && value !== found.read_value) begin
      fail($sformatf("reg_rdata %h for address %0d, expected %h", value, request.address, found.read_value));
    end
    if (count == 1) begin
      last_performed_at = found.at;
      last_performed_cycles = found.cycles_out_of_reset;
    end
  endtask

  task automatic check_leftover();
    while (checked < performed.size()) begin
      if (aborted.size() != 0 && same(performed[checked].request, aborted[0])) begin
        checked++;
      end else if (aborted.size() == 0) begin
        fail($sformatf("access to address %0d performed with no request for it", performed[checked].request.address));
        checked++;
      end
      if (aborted.size() != 0) begin
        void'(aborted.pop_front());
      end
    end
  endtask

  // One four-phase access from a requester on cfg_clk, which drives and samples 1 ns after each
  // edge. A requester that shares the cfg reset (drop_on_reset) samples it at each edge, drops
  // its request in the first cycle of the reset, and raises the next one in the first cycle after
  // it. An access that overlaps a cfg reset may be lost, and is only checked for being performed
  // at most once.
  logic requester_rst_n;

  always @(posedge cfg_clk) begin
    requester_rst_n <= cfg_rst_n;
  end

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #1ns;
  endtask

  // Length of an access with no reset near it, in cfg_clk edges: reg_ack
  // must rise at the fourth edge after the first edge that samples reg_req
  // high, and fall at the first edge that samples reg_req low.
  bit measure_length;
  int measured;
  int rise_shortest;
  int rise_longest;
  int fall_longest;

  task automatic access(input request_t request, input bit drop_on_reset,
                        output bit completed, output logic [31:0] value);
    realtime raised_at;
    int      waited;
    bit      affected;

    cfg_tick();
    while (reg_ack !== 1'b0 || (drop_on_reset && !requester_rst_n)) begin
      cfg_tick();
    end
    reg_req <= 1'b1;
    reg_we <= request.write;
    reg_addr <= request.address;
    reg_wdata <= request.data;
    raised_at = $realtime;
    performed_flag = 1'b0;
    -> request_raised;

    completed = 1'b0;
    value = 32'd0;
    waited = 0;
    forever begin
      cfg_tick();
      if (drop_on_reset && !requester_rst_n) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        completed = 1'b1;
        value = reg_rdata;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail("no acknowledge");
        break;
      end
    end
    if (completed && measure_length) begin
      measured++;
      rise_shortest = (waited < rise_shortest) ? waited : rise_shortest;
      rise_longest = (waited > rise_longest) ? waited : rise_longest;
      if (waited != 4) begin
        fail($sformatf("reg_ack rose at edge %0d after the first edge that samples reg_req high, not at edge 4", waited));
      end
    end

    // a requester may take some cycles to drop the request
    if (completed) begin
      repeat (random_below(5)) begin
        cfg_tick();
      end
    end

    // the fields are free once the request is dropped
    reg_req <= 1'b0;
    reg_we <= 1'(random_below(2));
    reg_addr <= 4'(random_below(16));
    reg_wdata <= random_below(32'hffff_ffff);

    waited = 0;
    while (completed && reg_ack === 1'b1 && !(drop_on_reset && !requester_rst_n)) begin
      cfg_tick();
      waited++;
    end
    if (completed && measure_length) begin
      fall_longest = (waited > fall_longest) ? waited : fall_longest;
      if (waited != 1) begin
        fail($sformatf("reg_ack fell at edge %0d after reg_req fell, not at the first edge that samples it low", waited));
      end
    end

    affected = last_cfg_fall > raised_at;
    if (completed) begin
      account(request, affected, value);
    end else begin
      aborted.push_back(request);
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    bit          completed;
    logic [31:0] value;
    access(make_request(1'b1, address, data[23:0]), 1'b0, completed, value);
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    bit completed;
    access(make_request(1'b0, address, 24'(random_below(32'hffffff))), 1'b0, completed, value);
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("address %0d reads %h, expected %h", address, value, expected));
    end
  endtask

  function automatic request_t random_request();
    return make_request(1'(random_below(2)), 4'(random_below(8)), 24'(random_below(32'hffffff)));
  endfunction

  task automatic random_access(input bit drop_on_reset);
    bit          completed;
    logic [31:0] value;
    access(random_request(), drop_on_reset, completed, value);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic pulse_core_reset(input realtime length);
    core_rst_n <= 1'b0;
    #(length);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_cfg_reset(input realtime length);
    cfg_reset_phase_count[handshake_phase()]++;
    cfg_rst_n <= 1'b0;
    #(length);
    cfg_rst_n <= 1'b1;
  endtask

  // directed register checks
  task automatic check_register_map();
    logic [31:0] value;

    expect_register(4'd0, 32'h0000_000b);
    expect_register(4'd1, 32'h0000_0004);
    expect_register(4'd2, 32'h0000_0040);
    expect_register(4'd3, 32'h0000_0000);
    expect_register(4'd4, 32'h0000_0000);
    expect_register(4'd5, 32'h0000_0000);
    expect_register(4'd6, 32'h0000_0007);

    write_register(4'd0, 32'hffff_fff4);
    expect_register(4'd0, 32'h0000_0004);
    if (lsd_enable !== 2'b00 || smt_mode_request !== 1'b1 || parity_check_enable !== 1'b0) begin
      fail("CONTROL fields not at the outputs");
    end
    write_register(4'd0, 32'h0000_000b);

    write_register(4'd1, 32'h0000_0000);
    expect_register(4'd1, 32'h0000_0000);
    if (lsd_threshold !== 4'd1) begin
      fail("a threshold of 0 does not act as 1");
    end
    write_register(4'd1, 32'hffff_fffd);
    expect_register(4'd1, 32'h0000_000d);
    if (lsd_threshold !== 4'd13) begin
      fail("threshold 13 not at the output");
    end

    write_register(4'd2, 32'h0000_0000);
    if (lsd_length_limit !== 7'd1) begin
      fail("a length limit of 0 does not act as 1");
    end
    write_register(4'd2, 32'h0000_0041);
    expect_register(4'd2, 32'h0000_0041);
    if (lsd_length_limit !== 7'd64) begin
      fail("a length limit of 65 does not act as 64");
    end
    write_register(4'd2, 32'h0000_00ff);
    expect_register(4'd2, 32'h0000_007f);
    if (lsd_length_limit !== 7'd64) begin
      fail("a length limit of 127 does not act as 64");
    end
    write_register(4'd2, 32'h0000_0025);
    if (lsd_length_limit !== 7'd37) begin
      fail("length limit 37 not at the output");
    end

    @(posedge core_clk);
    directed_set <= 24'h80_1234;
    @(posedge core_clk);
    directed_set <= 24'h00_8001;
    expect_register(4'd3, 32'h0080_9235);
    write_register(4'd3, 32'hff00_1200);
    expect_register(4'd3, 32'h0080_8035);
    write_register(4'd3, 32'h0000_0000);
    expect_register(4'd3, 32'h0080_8035);

    collide_mask = 24'h00_8030;
    collide_parity = 1'b1;
    write_register(4'd3, 32'h00ff_ffff);
    collide_parity = 1'b0;
    expect_register(4'd3, 32'h0000_8030);
    write_register(4'd3, 32'h00ff_ffff);
    expect_register(4'd3, 32'h0000_0000);

    write_register(4'd4, 32'hffff_feb7);
    expect_register(4'd4, 32'h0000_0017);
    write_register(4'd4, 32'h0000_0117);
    expect_register(4'd4, 32'h0000_0117);
    if (inject_armed !== 1'b1 || inject_index !== 5'd23) begin
      fail("injection not armed at the outputs");
    end
    @(posedge core_clk);
    directed_done <= 1'b1;
    expect_register(4'd4, 32'h0000_0017);
    collide_inject = 1'b1;
    write_register(4'd4, 32'h0000_0105);
    write_register(4'd4, 32'h0000_0109);
    collide_inject = 1'b0;
    expect_register(4'd4, 32'h0000_0109);

    locked <= 2'b01;
    smt_mode_active <= 1'b1;
    smt_change_pending <= 1'b0;
    locked_length_0 <= 7'd64;
    locked_length_1 <= 7'd5;
    expect_register(4'd5, 32'h0000_4005);
    locked <= 2'b10;
    smt_mode_active <= 1'b0;
    smt_change_pending <= 1'b1;
    expect_register(4'd5, 32'h0005_000a);
    write_register(4'd5, 32'hffff_ffff);
    expect_register(4'd5, 32'h0005_000a);
    locked <= 2'b00;
    smt_change_pending <= 1'b0;

    write_register(4'd6, 32'h0000_0000);
    expect_register(4'd6, 32'h0000_0000);
    if (smt_wait_bound !== 3'd1) begin
      fail("a wait bound of 0 does not act as 1");
    end
    write_register(4'd6, 32'hffff_fffa);
    expect_register(4'd6, 32'h0000_0002);
    if (smt_wait_bound !== 3'd2) begin
      fail("wait bound 2 not at the output");
    end

    for (int address = 7; address < 16; address++) begin
      write_register(4'(address), 32'hffff_ffff);
      expect_register(4'(address), 32'h0000_0000);
    end

    // every address again, in a random order, against the model
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 16; step++) begin
        logic [3:0] address;
        address = 4'(random_below(16));
        write_register(address, random_below(32'hffff_ffff));
        read_register(address, value);
      end
    end
  endtask

  // a core reset alone at every point of an access and of the next one
  task automatic core_reset_sweep(input int steps);
    for (int step = 0; step < steps; step++) begin
      realtime delay;
      realtime length;
      delay = step * 1ns + random_below(1000) * 1ps;
      length = (2 + random_below(40)) * 1ns + random_below(1000) * 1ps;
      #(random_below(60) * 1ns);
      fork
        begin
          random_access(1'b0);
          random_access(1'b0);
        end
        begin
          @(request_raised);
          #(delay);
          pulse_core_reset(length);
        end
      join
      wait_core_cycles(6);
    end
  endtask

  // an access raised during a core reset is held and performed in the first cycle after it
  task automatic core_reset_held(input int repeats);
    for (int step = 0; step < repeats; step++) begin
      core_rst_n <= 1'b0;
      #((5 + random_below(20)) * 1ns);
      fork
        random_access(1'b0);
        begin
          #((40 + random_below(40)) * 1ns + random_below(1000) * 1ps);
          core_rst_n <= 1'b1;
        end
      join
      if (last_performed_cycles != 0) begin
        fail($sformatf("held access performed %0d cycles after the core reset ended", last_performed_cycles));
      end
    end
  endtask

  // an access raised in each of the first cfg cycles after a core reset ends
  task automatic core_reset_then_access(input int repeats);
    for (int step = 0; step < repeats; step++) begin
      pulse_core_reset((4 + random_below(30)) * 1ns + random_below(1000) * 1ps);
      wait (core_reset === 1'b0);
      wait_cfg_cycles(step % 3);
      random_access(1'b0);
    end
  endtask

  // A cfg reset alone at every point of an access and of the next one. The reset is held low for
  // at least one cfg_clk period, a third of the pulses within 1 ns of that.
  function automatic realtime cfg_reset_length();
    if (random_below(3) == 0) begin
      return 10ns + random_below(1000) * 1ps;
    end
    return (10 + random_below(90)) * 1ns + random_below(1000) * 1ps;
  endfunction

  task automatic cfg_reset_sweep(input int steps);
    for (int step = 0; step < steps; step++) begin
      realtime delay;
      realtime length;
      delay = step * 1ns + random_below(1000) * 1ps;
      length = cfg_reset_length();
      #(random_below(60) * 1ns);
      fork
        begin
          random_access(1'b1);
          random_access(1'b1);
        end
        begin
          @(request_raised);
          #(delay);
          pulse_cfg_reset(length);
        end
      join
      random_access(1'b1);
    end
  endtask

  // an access raised during a cfg reset is taken only after it ends
  task automatic cfg_reset_held(input int repeats);
    for (int step = 0; step < repeats; step++) begin
      cfg_rst_n <= 1'b0;
      #((15 + random_below(30)) * 1ns);
      fork
        random_access(1'b0);
        begin
          #((20 + random_below(40)) * 1ns + random_below(1000) * 1ps);
          cfg_rst_n <= 1'b1;
        end
      join
      if (last_performed_at < last_cfg_rise + 30ns) begin
        fail("access taken during the cfg reset");
      end
    end
  endtask

  // an access raised in each of the first cfg cycles after a cfg reset ends
  task automatic cfg_reset_then_access(input int repeats);
    for (int step = 0; step < repeats; step++) begin
      pulse_cfg_reset(cfg_reset_length());
      wait_cfg_cycles(step % 6);
      random_access(1'b0);
    end
  endtask

  int pulses_late;
  int pulses_early;
  bit pulse_over;

  // A cfg reset that only edge E0 samples, falling just after the edge before it, with a write
  // raised in the same instant as the release. The requester holds reg_req for hold more edges
  // after the one at which it sees reg_ack. The write must be performed exactly once, before
  // reg_ack rises, and reg_ack must stay high until reg_req falls.
  task automatic cfg_pulse_write(input realtime release_delay, input int hold, input request_t request,
                                 output realtime ack_at);
    realtime raised_at;
    int      start;
    int      count;
    int      edge_number;
    bit      before_ack;
    string   label;

    start = performed.size();
    cfg_tick();
    cfg_rst_n <= 1'b0;
    @(posedge cfg_clk);
    #(release_delay);
    cfg_rst_n <= 1'b1;
    reg_req <= 1'b1;
    reg_we <= request.write;
    reg_addr <= request.address;
    reg_wdata <= request.data;
    raised_at = $realtime;
    label = $sformatf("write of %h to address %0d raised as a one-edge cfg reset ends %0.1f ns after E0",
                      request.data, request.address, release_delay / 1ns);

    // Late means that the core side would still be in reset when a request taken at E1 arrived,
    // at the second core edge after E1.
    fork
      begin
        @(posedge cfg_clk);
        @(posedge core_clk);
        if (raised_at > $realtime - 4 * CORE_HALF_PERIOD) begin
          pulses_late++;
        end else begin
          pulses_early++;
        end
      end
    join_none

    edge_number = 0;
    ack_at = 0ns;
    forever begin
      cfg_tick();
      edge_number++;
      if (reg_ack === 1'b1) begin
        ack_at = $realtime - 1ns;
        break;
      end
      if (edge_number > 40) begin
        fail($sformatf("no acknowledge for the %s", label));
        break;
      end
    end

    before_ack = 1'b0;
    for (int i = start; i < performed.size(); i++) begin
      if (same(performed[i].request, request) && performed[i].at < ack_at) begin
        before_ack = 1'b1;
      end
    end
    if (ack_at > 0ns && !before_ack) begin
      fail($sformatf("reg_ack rose at E%0d before the %s was performed", edge_number, label));
    end

    for (int h = 1; h <= hold; h++) begin
      cfg_tick();
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack fell at E%0d while reg_req was still high for the %s", edge_number + h, label));
      end
    end
    reg_req <= 1'b0;
    cfg_tick();
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall at the edge where reg_req is first sampled low for the %s", label));
    end

    // a second performance would come within a few cycles
    wait_cfg_cycles(10);
    count = 0;
    for (int i = start; i < performed.size(); i++) begin
      if (same(performed[i].request, request)) begin
        count++;
      end else begin
        fail($sformatf("access to address %0d performed with no request for it", performed[i].request.address));
      end
    end
    if (count != 1) begin
      fail($sformatf("%s performed %0d times", label, count));
    end
    checked = performed.size();
    accesses++;
    pulse_over = 1'b1;
  endtask

  task automatic cfg_pulse_sweep();
    realtime releases[8] = '{0.4ns, 1.9ns, 3.3ns, 4.0ns, 5.1ns, 6.2ns, 7.7ns, 7.8ns};
    realtime cfg_edge_at;
    realtime ack_at;
    logic [31:0] value;

    // One release falls just after the core edge two periods before the first core edge after
    // E1, the earliest that is late whatever the phase of the clocks.
    @(posedge cfg_clk);
    cfg_edge_at = $realtime;
    @(posedge core_clk);
    releases[6] = 2 * CFG_HALF_PERIOD - 4 * CORE_HALF_PERIOD + ($realtime - cfg_edge_at) + 50ps;

    background = 1'b0;
    pulses_late = 0;
    pulses_early = 0;
    foreach (releases[i]) begin
      for (int hold = 2; hold <= 3; hold++) begin
        logic [2:0]  bound;
        logic [4:0]  index;
        logic [23:0] bit_mask;

        // the bound must read back as written
        bound = 3'(random_below(8));
        write_register(4'd6, 32'd5);
        cfg_pulse_write(releases[i], hold, make_request(1'b1, 4'd6, {21'd0, bound}), ack_at);
        expect_register(4'd6, {29'd0, bound});

        // one op is inverted once reg_ack is seen, so a second arming would stay armed
        index = 5'(random_below(24));
        write_register(4'd4, 32'd0);
        pulse_over = 1'b0;
        fork
          cfg_pulse_write(releases[i], hold, make_request(1'b1, 4'd4, {15'd0, 1'b1, 3'd0, index}), ack_at);
          begin
            wait (reg_ack === 1'b1 || pulse_over);
            @(posedge core_clk);
            directed_done <= !pulse_over;
          end
        join
        if (inject_armed !== 1'b0 || inject_index !== index) begin
          fail($sformatf("PARITY_INJECT reads armed %b index %0d after one op was inverted following reg_ack of its write of index %0d",
                         inject_armed, inject_index, index));
        end

        // a mismatch after reg_ack of the write-1-to-clear must stay
        bit_mask = 24'd1 << random_below(24);
        @(posedge core_clk);
        directed_set <= bit_mask;
        wait_core_cycles(2);
        pulse_over = 1'b0;
        fork
          cfg_pulse_write(releases[i], hold, make_request(1'b1, 4'd3, bit_mask), ack_at);
          begin
            wait (reg_ack === 1'b1 || pulse_over);
            @(posedge core_clk);
            directed_set <= pulse_over ? 24'd0 : bit_mask;
          end
        join
        read_register(4'd3, value);
        if ((value[23:0] & bit_mask) == 24'd0) begin
          fail($sformatf("PARITY_STATUS bit %0d reads 0 although a mismatch on it followed reg_ack of its write-1-to-clear",
                         $clog2(bit_mask)));
        end
        write_register(4'd3, 32'h00ff_ffff);
      end
    end
    if (pulses_late == 0 || pulses_early == 0) begin
      fail($sformatf("bench: %0d releases late against core_clk and %0d early, not both", pulses_late, pulses_early));
    end
    $display("one-edge cfg resets with a write raised at the release: %0d late against core_clk, %0d early",
             pulses_late, pulses_early);
    background = 1'b1;
  endtask

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 4'd0;
    reg_wdata = 32'd0;
    inject_done = 1'b0;
    parity_error_set = 24'd0;
    directed_set = 24'd0;
    directed_done = 1'b0;
    locked = 2'b00;
    smt_mode_active = 1'b0;
    smt_change_pending = 1'b0;
    locked_length_0 = 7'd0;
    locked_length_1 = 7'd0;
    last_ack_fall = -1us;
    measure_length = 1'b0;
    measured = 0;
    rise_shortest = 1000;
    rise_longest = 0;
    fall_longest = 0;
    pulse_over = 1'b0;
    last_cfg_rise = -1us;
    last_cfg_fall = -1us;
    #1;

    // both resets at start, released apart
    fork
      begin
        #((100 + random_below(50)) * 1ns + random_below(1000) * 1ps);
        core_rst_n <= 1'b1;
      end
      begin
        #((100 + random_below(50)) * 1ns + random_below(1000) * 1ps);
        cfg_rst_n <= 1'b1;
      end
      begin
        bit          completed;
        logic [31:0] value;
        access(make_request(1'b0, 4'd0, 24'd0), 1'b1, completed, value);
        if (value !== 32'h0000_000b) begin
          fail($sformatf("CONTROL reads %h after reset", value));
        end
      end
    join
    if (!model_known) begin
      fail("core reset never seen");
    end

    measure_length = 1'b1;
    check_register_map();
    measure_length = 1'b0;

    background = 1'b1;
    core_reset_sweep(130);
    core_reset_held(8);
    core_reset_then_access(9);
    cfg_reset_sweep(130);
    cfg_reset_held(8);
    cfg_reset_then_access(12);
    cfg_pulse_sweep();
    measure_length = 1'b1;
    for (int step = 0; step < 40; step++) begin
      random_access(1'b0);
    end
    measure_length = 1'b0;

    wait_cfg_cycles(4);
    check_leftover();

    for (int phase = 1; phase < PHASES; phase++) begin
      if (core_reset_phase_count[phase] == 0) begin
        fail($sformatf("no core reset in handshake phase %0d", phase));
      end
      if (cfg_reset_phase_count[phase] == 0) begin
        fail($sformatf("no cfg reset in handshake phase %0d", phase));
      end
    end
    if (parity_collisions == 0 || inject_collisions == 0) begin
      fail("same-cycle register cases not reached");
    end

    if (measured == 0) begin
      fail("no access length measured");
    end
    $display("access length over %0d accesses: reg_ack rose %0d to %0d edges after the first edge that samples reg_req high, fell at most %0d edges after it falls",
             measured, rise_shortest, rise_longest, fall_longest);
    $display("accesses %0d, %0d of them overlapping a cfg reset", accesses, accesses_affected);
    $display("performed %0d", performed.size());
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("resets in handshake phase %0d: core %0d, cfg %0d", phase, core_reset_phase_count[phase],
               cfg_reset_phase_count[phase]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
