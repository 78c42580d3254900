--- a/tb/uoq_model.sv
+++ b/tb/uoq_model.sv
@@ -6,6 +6,8 @@
   // LOOP_CANDIDATES of the design, which the bench may not read
   localparam int CANDIDATES = 4;
   localparam int NEVER = 32'h3fff_ffff;
+  // SMT_WAIT_BOUND after a core reset
+  localparam int WAIT_BOUND_RESET = 7;
 
   typedef struct packed {
     logic         no_replay;
@@ -165,7 +167,7 @@
       parity_status = 0;
       inject_armed = 0;
       inject_index = 0;
-      wait_bound = 2;
+      wait_bound = WAIT_BOUND_RESET;
       use_clock = 0;
       complaint = "";
       for (int t = 0; t < 2; t++) begin
--- a/tb/uoq_reg_port_tb.sv
+++ b/tb/uoq_reg_port_tb.sv
@@ -42,6 +42,7 @@
   logic        parity_check_enable;
   logic [3:0]  lsd_threshold;
   logic [6:0]  lsd_length_limit;
+  logic [2:0]  smt_wait_bound;
   logic        inject_armed;
   logic [4:0]  inject_index;
   logic        inject_done;
@@ -90,6 +91,7 @@
     .parity_check_enable(parity_check_enable),
     .lsd_threshold(lsd_threshold),
     .lsd_length_limit(lsd_length_limit),
+    .smt_wait_bound(smt_wait_bound),
     .inject_armed(inject_armed),
     .inject_index(inject_index),
     .inject_done(inject_done),
@@ -160,6 +162,7 @@
   logic        model_parity_check;
   logic [3:0]  model_threshold;
   logic [6:0]  model_length_limit;
+  logic [2:0]  model_wait_bound;
   logic [23:0] model_parity_status;
   logic        model_inject_armed;
   logic [4:0]  model_inject_index;
@@ -176,6 +179,7 @@
       4'd4: value = {23'd0, model_inject_armed, 3'd0, model_inject_index};
       4'd5: value = {9'd0, locked[1] ? locked_length_1 : 7'd0, 1'b0, locked[0] ? locked_length_0 : 7'd0,
                      4'd0, smt_change_pending, smt_mode_active, locked};
+      4'd6: value[2:0] = model_wait_bound;
       default: value = 32'd0;
     endcase
     return value;
@@ -185,6 +189,10 @@
     return (value == 4'd0) ? 4'd1 : value;
   endfunction
 
+  function automatic logic [2:0] effective_wait_bound(input logic [2:0] value);
+    return (value == 3'd0) ? 3'd1 : value;
+  endfunction
+
   function automatic logic [6:0] effective_length(input logic [6:0] value);
     if (value == 7'd0) begin
       return 7'd1;
@@ -237,6 +245,9 @@
       if (lsd_length_limit !== effective_length(model_length_limit)) begin
         fail($sformatf("lsd_length_limit %0d, expected %0d", lsd_length_limit, effective_length(model_length_limit)));
       end
+      if (smt_wait_bound !== effective_wait_bound(model_wait_bound)) begin
+        fail($sformatf("smt_wait_bound %0d, expected %0d", smt_wait_bound, effective_wait_bound(model_wait_bound)));
+      end
       if (inject_armed !== model_inject_armed || inject_index !== model_inject_index) begin
         fail("injection outputs differ from the model");
       end
@@ -273,6 +284,7 @@
       model_parity_check = 1'b1;
       model_threshold = 4'd4;
       model_length_limit = 7'd64;
+      model_wait_bound = 3'd7;
       model_parity_status = 24'd0;
       model_inject_armed = 1'b0;
       model_inject_index = 5'd0;
@@ -286,6 +298,7 @@
           4'd1: model_threshold = access_write_data[3:0];
           4'd2: model_length_limit = access_write_data[6:0];
           4'd3: clear = access_write_data[23:0];
+          4'd6: model_wait_bound = access_write_data[2:0];
           default: ;
         endcase
       end
@@ -602,6 +615,7 @@
     expect_register(4'd3, 32'h0000_0000);
     expect_register(4'd4, 32'h0000_0000);
     expect_register(4'd5, 32'h0000_0000);
+    expect_register(4'd6, 32'h0000_0007);
 
     write_register(4'd0, 32'hffff_fff4);
     expect_register(4'd0, 32'h0000_0004);
@@ -689,7 +703,18 @@
     locked <= 2'b00;
     smt_change_pending <= 1'b0;
 
-    for (int address = 6; address < 16; address++) begin
+    write_register(4'd6, 32'h0000_0000);
+    expect_register(4'd6, 32'h0000_0000);
+    if (smt_wait_bound !== 3'd1) begin
+      fail("a wait bound of 0 does not act as 1");
+    end
+    write_register(4'd6, 32'hffff_fffa);
+    expect_register(4'd6, 32'h0000_0002);
+    if (smt_wait_bound !== 3'd2) begin
+      fail("wait bound 2 not at the output");
+    end
+
+    for (int address = 7; address < 16; address++) begin
       write_register(4'(address), 32'hffff_ffff);
       expect_register(4'(address), 32'h0000_0000);
     end
--- a/tb/uoq_tb.sv
+++ b/tb/uoq_tb.sv
@@ -203,6 +203,7 @@
   int          probe_index;
   uoq_epoch    probe_epoch;
   int          latency_seen;
+  int          latency_smt [2];
 
   // register port state
   bit          control_in_flight;
@@ -509,7 +510,7 @@
   // acknowledge, so edges in that window may use the old or the new bound.
   function automatic void bound_range(int from, int to, output int low, output int high);
     int settled = -NEVER;
-    int value = 2;
+    int value = WAIT_BOUND_RESET;
     foreach (bound_writes[i])
       if (bound_writes[i].stop < from && bound_writes[i].stop >= settled) begin
         settled = bound_writes[i].stop;
@@ -817,7 +818,7 @@
     reset_write.start = n;
     reset_write.stop = n;
     reset_write.old_bound = model.effective_wait_bound();
-    reset_write.new_bound = 2;
+    reset_write.new_bound = WAIT_BOUND_RESET;
     bound_writes.push_back(reset_write);
     choice_edges.delete();
     model.reset();
@@ -996,6 +997,8 @@
                 bundle_new[0].payload === probe_epoch.ops[probe_index].payload))
             fail($sformatf("op of thread %0d transferred at edge %0d into an empty queue is not in the bundle in cycle %0d",
                            probe_thread, probe_edge, m));
+          else if (model.smt)
+            latency_smt[probe_thread] = 4;
           else if (latency_seen < 0)
             latency_seen = 4;
           probe_active = 0;
@@ -1563,6 +1566,20 @@
     drain();
 
     set_mode(1);
+
+    // latency into an empty queue in SMT mode, each thread with the other idle
+    for (int t = 0; t < 2; t++) begin
+      fe_enable[t] = 1;
+      fe_enable[1 - t] = 0;
+      push_straight(t, 3);
+      wait_program(t);
+      wait_empty();
+    end
+    reg_check(6);
+    if (latency_smt[0] != 4 || latency_smt[1] != 4)
+      fail($sformatf("decode-to-allocation latency through an empty queue in SMT mode not measured as 4 (thread 0 %0d, thread 1 %0d)",
+                     latency_smt[0], latency_smt[1]));
+
     fe_group[0] = GROUP_FULL;
     fe_group[1] = GROUP_RANDOM;
     fe_bubble[1] = 150;
@@ -1576,6 +1593,7 @@
     $display("FIGURE stream_ops_per_cycle %0.3f", stream_rate);
     $display("FIGURE replay_ops_per_cycle %0.3f", replay_rate);
     $display("FIGURE empty_latency_cycles %0d", latency_seen);
+    $display("FIGURE smt_empty_latency_cycles %0d", latency_smt[0] > latency_smt[1] ? latency_smt[0] : latency_smt[1]);
     if (stream_rate < 8.0) fail($sformatf("streaming delivered %0.3f ops a cycle, not 8", stream_rate));
     if (replay_rate < 8.0) fail($sformatf("replay delivered %0.3f ops a cycle, not 8", replay_rate));
   endtask
@@ -1876,10 +1894,12 @@
       drain();
     end
 
-    // a replaying thread beside a slow one
+    // a replaying thread beside a slow one, at the reset value of the bound
+    reg_check(6);
     start_mixed(13);
     measure_mixed(150, mixed_rate);
     $display("FIGURE smt_mixed_ops_per_cycle %0.3f", mixed_rate);
+    if (mixed_rate < 7.9) fail($sformatf("mixed case at the reset value of the wait bound delivered %0.3f ops a cycle, under 7.9", mixed_rate));
 
     // the same at every bound, each written in mid-traffic
     foreach (bounds[i]) begin
@@ -1895,6 +1915,16 @@
     end
     redirect_now(0);
     drain();
+
+    // the choice of release 1.3, written before the traffic starts
+    reg_write(6, 2);
+    start_mixed(13);
+    measure_mixed(150, mixed_rate);
+    $display("FIGURE smt_mixed_bound2_ops_per_cycle %0.3f", mixed_rate);
+    if (mixed_rate < 19.0 / 3.0 - 0.01 || mixed_rate > 19.0 / 3.0 + 0.01)
+      fail($sformatf("mixed case at wait bound 2 delivered %0.3f ops a cycle, not 6.333", mixed_rate));
+    redirect_now(0);
+    drain();
     fe_group[1] = GROUP_RANDOM;
 
     // mode change held off by a lock, then cancelled, then taken after the redirect
@@ -2096,7 +2126,7 @@
   endtask
 
   task automatic test_registers();
-    int reset_values [7] = '{32'hb, 32'h4, 32'h40, 0, 0, 0, 32'h2};
+    int reset_values [7] = '{32'hb, 32'h4, 32'h40, 0, 0, 0, WAIT_BOUND_RESET};
     logic [31:0] data;
     quiet_traffic();
     for (int address = 0; address < 16; address++) begin
@@ -2364,10 +2394,10 @@
     wait_program(0);
     drain();
 
-    // the bound in mid-traffic, returned to 2 by a core reset
+    // the bound in mid-traffic, returned to its reset value by a core reset
     set_mode(1);
     start_mixed(between(2, 30));
-    reg_write(6, 7);
+    reg_write(6, 2);
     step(20);
     measure_mixed(150, rate);
     core_reset(between(1, 12));
@@ -2391,7 +2421,7 @@
 
     // bound written while the core logic is in reset and in its first cycles after it
     for (int round = 0; round < 8; round++) begin
-      int value = round % 4 == 0 ? 7 : round % 4 == 1 ? 0 : between(1, 6);
+      int value = round % 4 == 0 ? 2 : round % 4 == 1 ? 0 : between(1, 6);
       int acks = acks_seen;
       if (round < 3) begin
         fork
@@ -2415,6 +2445,17 @@
       redirect_now(0);
       drain();
     end
+
+    // out of a core reset the waits follow the reset value until the field is written
+    reg_write(6, 2);
+    core_reset(between(1, 12));
+    step(8);
+    reg_check(6);
+    set_mode(1);
+    start_mixed(between(2, 30));
+    measure_mixed(150, rate);
+    redirect_now(0);
+    drain();
     reg_write(6, 2);
   endtask
 
@@ -2797,6 +2838,11 @@
       uoq_epoch epoch;
       push_filler(0, 6);
       push_branches(0, 2 + 7 + 8, key);
+
+      // Resume just after the engine has chosen this cycle's offer, so that
+      // each size below is offered at the next edge whatever the phase of
+      // cfg_clk at which the register write returned.
+      step();
       fe_enable[0] = 1;
       fe_group[0] = GROUP_FIXED;
       foreach (sizes[i]) begin
@@ -2856,6 +2902,8 @@
     lost_lock_edge = 0;
     probe_active = 0;
     latency_seen = -1;
+    latency_smt[0] = -1;
+    latency_smt[1] = -1;
     control_in_flight = 0;
     pcheck_uncertain = 0;
     status_write_in_flight = 0;
--- a/tb/uoq_wait_bound_tb.sv
+++ b/tb/uoq_wait_bound_tb.sv
@@ -8,6 +8,7 @@
   localparam int LOCK_BRANCH = 6;
   localparam int FIRST_CHECKED = 6;
   localparam int WATCHDOG_US = 60;
+  localparam int WAIT_BOUND_RESET = 7;
 
   typedef struct packed {
     logic         no_replay;
@@ -308,7 +309,7 @@
 
   // bound of the wait states loaded at edge n, the larger or smaller one while a write may be landing
   function automatic int bound_at(int n, bit highest = 1);
-    int bound = 2;
+    int bound = WAIT_BOUND_RESET;
     int settled = -NEVER;
     foreach (changes[i])
       if (n > changes[i].stop && changes[i].stop >= settled) begin
@@ -519,7 +520,7 @@
     image[0] = 32'hb;
     image[1] = 32'h4;
     image[2] = 32'h40;
-    image[6] = 32'h2;
+    image[6] = WAIT_BOUND_RESET;
   endfunction
 
   function automatic void apply_core_reset(int n);
@@ -532,11 +533,11 @@
     end
     recent_edges.delete();
     smt = 0;
-    bound_value = 2;
+    bound_value = WAIT_BOUND_RESET;
     change.start = n;
     change.stop = n;
-    change.previous = 2;
-    change.written = 2;
+    change.previous = WAIT_BOUND_RESET;
+    change.written = WAIT_BOUND_RESET;
     change.judged = 1;
     changes.push_back(change);
     reset_image();
@@ -1007,7 +1008,15 @@
     real rate;
     quiet();
     check_bound("reset value");
-    set_smt("bound 2");
+    set_smt("reset value");
+    start_mixed(between(1, 40), "reset value");
+    measure_mixed(WAIT_BOUND_RESET, "reset value", rate);
+    $display("reset value: %0.3f ops a cycle", rate);
+    stop_mixed("reset value");
+
+    // the choice of release 1.3, written before the traffic starts
+    set_bound(2, "bound 2");
+    check_bound("bound 2");
     start_mixed(between(1, 40), "bound 2");
     measure_mixed(2, "bound 2", rate);
     $display("FIGURE smt_mixed_bound2_ops_per_cycle %0.3f", rate);
@@ -1188,7 +1197,7 @@
     quiet();
 
     // mid-traffic
-    set_bound(7, "core reset");
+    set_bound(2, "core reset");
     set_smt("core reset");
     start_mixed(between(1, 40), "core reset");
     step(between(10, 100));
@@ -1198,12 +1207,12 @@
     check_bound("after a core reset");
     set_smt("after a core reset");
     start_mixed(between(1, 40), "after a core reset");
-    measure_mixed(2, "after a core reset", rate);
+    measure_mixed(WAIT_BOUND_RESET, "after a core reset", rate);
     stop_mixed("after a core reset");
 
     // write raised during the reset
     for (int round = 0; round < 3; round++) begin
-      int value = between(3, 7);
+      int value = between(2, 6);
       int acks = acks_seen;
       fork
         core_reset(between(16, 30));
@@ -1223,9 +1232,10 @@
 
     // write in the first cycles after it
     for (int delay = 0; delay < 8; delay++) begin
-      int value = delay == 2 ? 0 : 7 - delay;
+      int values [8] = '{6, 5, 0, 4, 3, 2, 1, 0};
+      int value = values[delay];
       int acks = acks_seen;
-      set_bound(between(3, 7), "before the reset");
+      set_bound(between(2, 6), "before the reset");
       core_reset(between(2, 6));
       #(real'(delay) * 1.25 + 0.1);
       reg_handshake(1, 6, 32'(value), unused, done, 1);
@@ -1435,7 +1445,7 @@
     cfg_reset_first = 4;
     cfg_reset_last = NEVER;
     smt = 0;
-    bound_value = 2;
+    bound_value = WAIT_BOUND_RESET;
     lowered_below_exact = 0;
     lowered_below_seen = 0;
     split_exact = 0;
