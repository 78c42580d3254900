--- a/rtl/uoq.sv
+++ b/rtl/uoq.sv
@@ -51,6 +51,7 @@
   logic        parity_check_enable;
   logic [3:0]  lsd_threshold;
   logic [6:0]  lsd_length_limit;
+  logic [2:0]  smt_wait_bound;
   logic        inject_armed;
   logic [4:0]  inject_index;
   logic        inject_done;
@@ -91,6 +92,7 @@
     .parity_check_enable(parity_check_enable),
     .lsd_threshold(lsd_threshold),
     .lsd_length_limit(lsd_length_limit),
+    .smt_wait_bound(smt_wait_bound),
     .inject_armed(inject_armed),
     .inject_index(inject_index),
     .inject_done(inject_done),
@@ -278,6 +280,7 @@
     .reset(reset),
     .stall(alloc_stall),
     .smt(smt),
+    .wait_bound(smt_wait_bound),
     .mode_change(mode_change),
     .flush(flush),
     .locked(locked),
--- a/rtl/uoq_read_ctrl.sv
+++ b/rtl/uoq_read_ctrl.sv
@@ -3,6 +3,7 @@
   input  logic            reset,
   input  logic            stall,
   input  logic            smt,
+  input  logic [2:0]      wait_bound,
   input  logic            mode_change,
   input  logic [1:0]      flush,
   input  logic [1:0]      locked,
@@ -68,6 +69,7 @@
   } stage_x_t;
 
   thread_state_t [1:0] state;
+  logic [1:0][2:0]     wait_count;
   logic [1:0][7:0]     read_entry;
   logic [1:0]          filled;
   logic [1:0]          replaying;
@@ -205,7 +207,7 @@
   end
 
   // A thread that can fill eight slots goes first, two such threads
-  // alternate, and a thread with fewer ops is served after two cycles.
+  // alternate, and a thread with fewer ops is served once it is due.
   always_comb begin
     any = |has_ops;
     if (has_ops != 2'b11) begin
@@ -306,11 +308,30 @@
   for (genvar t = 0; t < 2; t++) begin : g_thread
     logic                     served;
     logic                     restart;
+    logic                     waiting;
+    logic [2:0]               count_held;
+    logic [2:0]               count_up;
+    logic                     due_up;
+    (* keep *) logic [2:0]    count_next;
     thread_state_t            held;
     (* keep *) thread_state_t next;
 
     assign served = any & (chosen == 1'(t));
     assign restart = reset | mode_change | flush[t];
+    assign waiting = has_ops[t] & !served;
+
+    // The wait state is 0 idle, 1 waiting and 2 due. It is loaded from the
+    // count after this edge, so that the choice reads the due state from a
+    // flop. The count and due state after a waiting cycle come from flops
+    // alone, and the late choice only selects them.
+    assign count_up = (wait_count[t] == 3'd7) ? 3'd7 : wait_count[t] + 3'd1;
+    assign due_up = count_up >= wait_bound;
+    assign count_held = restart ? 3'd0 : wait_count[t];
+    assign count_next = (!restart & waiting) ? count_up : 3'd0;
+
+    always_ff @(posedge clock) begin
+      wait_count[t] <= stall ? count_held : count_next;
+    end
 
     always_comb begin
       held = state[t];
@@ -329,8 +350,8 @@
           next.entry = next_entry[t];
           next.replaying = replaying[t] | found[t];
         end
-        if (has_ops[t] & !served) begin
-          next.waited = (waited[t] == 2'd2) ? 2'd2 : waited[t] + 2'd1;
+        if (waiting) begin
+          next.waited = due_up ? 2'd2 : 2'd1;
         end else begin
           next.waited = 2'd0;
         end
--- a/rtl/uoq_regs.sv
+++ b/rtl/uoq_regs.sv
@@ -14,6 +14,7 @@
   output logic        parity_check_enable,
   output logic [3:0]  lsd_threshold,
   output logic [6:0]  lsd_length_limit,
+  output logic [2:0]  smt_wait_bound,
   output logic        inject_armed,
   output logic [4:0]  inject_index,
   input  logic        inject_done,
@@ -31,10 +32,12 @@
   localparam logic [3:0] PARITY_STATUS = 4'd3;
   localparam logic [3:0] PARITY_INJECT = 4'd4;
   localparam logic [3:0] STATUS = 4'd5;
+  localparam logic [3:0] SMT_WAIT_BOUND = 4'd6;
 
   logic        write;
   logic [3:0]  threshold;
   logic [6:0]  length_limit;
+  logic [2:0]  wait_bound;
   logic [23:0] parity_status;
   logic [23:0] parity_clear;
 
@@ -70,8 +73,18 @@
     end
   end
 
+  // thread choice wait bound
+  always_ff @(posedge clock) begin
+    if (reset) begin
+      wait_bound <= 3'd2;
+    end else if (write && access_address == SMT_WAIT_BOUND) begin
+      wait_bound <= access_write_data[2:0];
+    end
+  end
+
   // the registers read back as written, and the queue sees the effective values
   assign lsd_threshold = (threshold == 4'd0) ? 4'd1 : threshold;
+  assign smt_wait_bound = (wait_bound == 3'd0) ? 3'd1 : wait_bound;
 
   always_comb begin
     if (length_limit == 7'd0) begin
@@ -136,6 +149,9 @@
         access_read_data[14:8] = locked[0] ? locked_length_0 : 7'd0;
         access_read_data[22:16] = locked[1] ? locked_length_1 : 7'd0;
       end
+      SMT_WAIT_BOUND: begin
+        access_read_data[2:0] = wait_bound;
+      end
       default: begin
         access_read_data = 32'd0;
       end
