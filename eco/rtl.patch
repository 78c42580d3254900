--- a/rtl/uoq_regs.sv
+++ b/rtl/uoq_regs.sv
@@ -76,7 +76,7 @@
   // thread choice wait bound
   always_ff @(posedge clock) begin
     if (reset) begin
-      wait_bound <= 3'd2;
+      wait_bound <= 3'd7;
     end else if (write && access_address == SMT_WAIT_BOUND) begin
       wait_bound <= access_write_data[2:0];
     end
