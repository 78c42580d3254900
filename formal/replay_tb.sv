module replay_tb;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [1119:0] dec_slot = '0;
  logic          dec_thread = 1'b0;
  logic [1:0]    dec_ready;
  logic [1:0]    dec_power_down;
  logic [1199:0] alloc_slot;
  logic          alloc_stall = 1'b0;
  logic          redirect_valid = 1'b0;
  logic          redirect_thread = 1'b0;
  logic          reg_req = 1'b0;
  logic [3:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_out;

  uoq dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .dec_slot(dec_slot),
    .dec_thread(dec_thread),
    .dec_ready(dec_ready),
    .dec_power_down(dec_power_down),
    .alloc_slot(alloc_slot),
    .alloc_stall(alloc_stall),
    .redirect_valid(redirect_valid),
    .redirect_thread(redirect_thread),
    .reg_req(reg_req),
    .reg_we(1'b1),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  always #0.625 core_clk = !core_clk;
  always #5 cfg_clk = !cfg_clk;

  initial begin
    #20000 $fatal(1, "replay watchdog");
  end

  // One line of the stimulus is one core cycle: core_rst_n, dec_thread,
  // alloc_stall, redirect_valid, redirect_thread and scan_en as bits, then
  // dec_slot in hex. The ports are sampled just before the closing edge.
  // A line 'w ADDRESS DATA' writes a register through the port, with the
  // decode bus idle until the handshake is over.
  string stimulus_file;
  string response_file;
  int    stimulus;
  int    response;
  int    cycle;
  int    fields;
  string kind;
  logic [5:0] controls;
  logic [3:0] write_address;
  logic [31:0] write_data;
  bit    write_done;

  task automatic record();
    #1.1;
    $fdisplay(response, "%0d %b %b %b", cycle, dec_ready, dec_power_down, alloc_slot);
    @(posedge core_clk);
    #0.1;
    cycle++;
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    wait (!reg_ack);
    write_done = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "replay needs +stimulus=FILE and +response=FILE");
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_file, response_file);
    end
    #12 cfg_rst_n = 1'b1;
  end

  initial begin
    cycle = 0;
    #0.1;
    while (!$feof(stimulus)) begin
      if ($fscanf(stimulus, "%s", kind) != 1) begin
        break;
      end
      if (kind == "w") begin
        fields = $fscanf(stimulus, "%h %h\n", write_address, write_data);
        dec_slot = '0;
        write_done = 1'b0;
        fork
          write_register(write_address, write_data);
        join_none
        while (!write_done) begin
          record();
        end
        continue;
      end
      fields = $sscanf(kind, "%b", controls) + $fscanf(stimulus, "%h\n", dec_slot);
      if (fields != 2) begin
        $fatal(1, "cannot read cycle %0d of %s", cycle, stimulus_file);
      end
      {core_rst_n, dec_thread, alloc_stall, redirect_valid, redirect_thread, scan_en} = controls;
      record();
    end
    $fclose(response);
    $display("END replay: %0d cycles", cycle);
    $finish;
  end

endmodule
