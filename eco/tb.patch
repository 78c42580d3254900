--- a/tb/uoq_model.sv
+++ b/tb/uoq_model.sv
@@ -140,6 +140,7 @@
     int         parity_status;
     bit         inject_armed;
     int         inject_index;
+    int         wait_bound;
     candidate_t candidates [2][CANDIDATES];
     candidate_t scratch [CANDIDATES];
     int         use_clock;
@@ -164,6 +165,7 @@
       parity_status = 0;
       inject_armed = 0;
       inject_index = 0;
+      wait_bound = 2;
       use_clock = 0;
       complaint = "";
       for (int t = 0; t < 2; t++) begin
@@ -185,6 +187,10 @@
       return threshold == 0 ? 1 : threshold;
     endfunction
 
+    function int effective_wait_bound();
+      return wait_bound == 0 ? 1 : wait_bound;
+    endfunction
+
     function int effective_limit();
       if (length_limit == 0) return 1;
       return length_limit > 64 ? 64 : length_limit;
@@ -404,6 +410,7 @@
         3: return 32'(parity_status);
         4: return {23'b0, inject_armed, 3'b0, 5'(inject_index)};
         5: return status_word(n);
+        6: return 32'(wait_bound);
         default: return '0;
       endcase
     endfunction
@@ -423,6 +430,7 @@
           inject_index = int'(data[4:0]);
           inject_armed = data[8];
         end
+        6: wait_bound = int'(data[2:0]);
         default: ;
       endcase
     endfunction
--- a/tb/uoq_tb.sv
+++ b/tb/uoq_tb.sv
@@ -166,6 +166,9 @@
   int          empty_run;
   int          taken_history [2][4];
   int          starve [2];
+  int          starve_limit [2];
+  int          bound_across;
+  int          bound_write_edge;
   int          full_pair_edge;
   int          full_pair_thread;
 
@@ -478,6 +481,13 @@
     return 1;
   endfunction
 
+  // a bound write takes effect at an unknown edge before its acknowledge, so
+  // bundles chosen up to the acknowledge are judged by the larger bound
+  function automatic int wait_limit(int n);
+    if (n - 2 <= bound_write_edge) return bound_across;
+    return model.effective_wait_bound();
+  endfunction
+
   // ops of thread t that a bundle taken at edge n can hold, 8 while it replays and -1 while its lock settles
   function automatic int eligible(int t, int n);
     uoq_epoch epoch = model.delivering(t, n);
@@ -515,8 +525,10 @@
           fail($sformatf("bundle taken at edge %0d is empty while thread %0d had %0d ops ready", n, u, want));
         if (model.smt && want > 0 && t != u) begin
           starve[u]++;
-          if (starve[u] > 2)
-            fail($sformatf("thread %0d with ops ready was not served for %0d bundles up to edge %0d", u, starve[u], n));
+          if (starve[u] == 1 || starve_limit[u] < wait_limit(n)) starve_limit[u] = wait_limit(n);
+          if (starve[u] > starve_limit[u])
+            fail($sformatf("thread %0d with ops ready was not served for %0d bundles up to edge %0d, wait bound %0d",
+                           u, starve[u], n, starve_limit[u]));
         end else begin
           starve[u] = 0;
         end
@@ -1049,6 +1061,11 @@
       status_write_in_flight = 1;
       status_late = 0;
     end
+    if (write && address == 6) begin
+      bound_across = model.effective_wait_bound();
+      if (data[2:0] > bound_across) bound_across = int'(data[2:0]);
+      bound_write_edge = NEVER;
+    end
     reg_we = write;
     reg_addr = 4'(address);
     reg_wdata = data;
@@ -1088,6 +1105,7 @@
       end else begin
         model.write_register(address, data);
         if (address == 3) status_uncertain |= status_late & int'(data[23:0]);
+        if (address == 6) bound_write_edge = now_edge;
       end
     end
     control_in_flight = 0;
@@ -1854,12 +1872,12 @@
   endtask
 
   task automatic test_registers();
-    int reset_values [6] = '{32'hb, 32'h4, 32'h40, 0, 0, 0};
+    int reset_values [7] = '{32'hb, 32'h4, 32'h40, 0, 0, 0, 32'h2};
     logic [31:0] data;
     quiet_traffic();
     for (int address = 0; address < 16; address++) begin
       reg_read(address, data);
-      if (data !== (address < 6 ? 32'(reset_values[address]) : 32'h0))
+      if (data !== (address < 7 ? 32'(reset_values[address]) : 32'h0))
         fail($sformatf("address %0d reads %h after reset", address, data));
     end
 
@@ -1869,7 +1887,7 @@
       for (int address = 1; address < 16; address++) begin
         if (address == 3 || address == 5) continue;
         reg_write(address, pattern);
-        for (int other = 0; other < 6; other++) reg_check(other);
+        for (int other = 0; other < 7; other++) reg_check(other);
       end
       pattern[2] = 0;
       reg_write(0, pattern);
@@ -2487,6 +2505,8 @@
     empty_run = 0;
     full_pair_edge = -100;
     full_pair_thread = 0;
+    bound_across = 2;
+    bound_write_edge = -100;
     lost_active = 0;
     lost_count = 0;
     lost_lock_edge = 0;
@@ -2518,6 +2538,7 @@
       redirect_history[t][0] = -10;
       redirect_history[t][1] = -10;
       starve[t] = 0;
+      starve_limit[t] = 0;
       ops_taken[t] = 0;
       replays_taken[t] = 0;
       ops_transferred[t] = 0;
