--- a/model/srp_model_pkg.sv
+++ b/model/srp_model_pkg.sv
@@ -18,6 +18,10 @@
   localparam int REG_STRAY_WEIGHTS = 'h004;
   localparam int REG_FILL_DROPS = 'h008;
 
+  // PASS_LIMIT fields
+  localparam int PASS_LIMIT_BITS = 4;
+  localparam int STALL_STOP_BIT = 4;
+
   // partition registers
   localparam int REG_TABLE = 'h000;
   localparam int REG_TABLE_COMMIT = 'h010;
@@ -113,12 +117,18 @@
     return 1'b1;
   endfunction
 
-  // pass scheduler decision, rows in the order 0, 3, 2, 1
+  // pass scheduler decision, rows in the order 0, 3, 2, 3 (stalled), 1
+  // The codeword holds a last weight once a decision has left it open, which is exactly when a pass
+  // has started or a neighbor page was read, so the caller keeps no flag of its own.
   function automatic logic [1:0] decide(input logic [15:0] weight, input int passes, input bit neighbor_read,
                                         input logic [15:0] stop_threshold, input logic [15:0] nbr_threshold,
-                                        input logic [15:0] pass_limit);
+                                        input logic [15:0] pass_limit, input logic [15:0] last_weight);
     int limit;
-    limit = int'(pass_limit[3:0]);
+    bit stall_stop;
+    bit has_last;
+    limit = int'(pass_limit[PASS_LIMIT_BITS-1:0]);
+    stall_stop = pass_limit[STALL_STOP_BIT];
+    has_last = passes != 0 || neighbor_read;
     if (limit > 8) begin
       limit = 8;
     end
@@ -131,6 +141,9 @@
     if (weight >= nbr_threshold && !neighbor_read) begin
       return CODE_NEIGHBOR;
     end
+    if (stall_stop && has_last && weight >= last_weight) begin
+      return CODE_GIVEN_UP;
+    end
     return CODE_SOFT_PASS;
   endfunction
 
@@ -154,7 +167,7 @@
 
   function automatic logic [15:0] register_write_mask(input int node, input int address);
     if (node == 0 && address == REG_PASS_LIMIT) begin
-      return 16'h000F;
+      return 16'h001F;
     end
     return 16'hFFFF;
   endfunction
