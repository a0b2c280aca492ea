diff -ruN a/rtl/srp_top.sv b/rtl/srp_top.sv
--- a/rtl/srp_top.sv	2026-12-22 19:09:47.830300734 +0000
+++ b/rtl/srp_top.sv	2026-12-22 19:10:02.849354836 +0000
@@ -169,6 +169,7 @@
   logic [15:0]        stop_threshold;
   logic [15:0]        nbr_threshold;
   logic [3:0]         pass_limit_next;
+  logic               stall_stop;
   logic [3:0][15:0]   stray_weights;
   logic [3:0][15:0]   fill_drops;
   logic [3:0]         nbr_start;
@@ -542,6 +543,7 @@
       .stop_threshold  (stop_threshold),
       .nbr_threshold   (nbr_threshold),
       .pass_limit_next (pass_limit_next),
+      .stall_stop      (stall_stop),
       .cmd_valid       (cmd_valid[2 * p +: 2]),
       .cmd_ready       (cmd_ready[2 * p +: 2]),
       .cmd_op          (cmd_op[2 * p +: 2]),
@@ -608,7 +610,8 @@
     .fill_drops      (fill_drops),
     .stop_threshold  (stop_threshold),
     .nbr_threshold   (nbr_threshold),
-    .pass_limit_next (pass_limit_next)
+    .pass_limit_next (pass_limit_next),
+    .stall_stop      (stall_stop)
   );
 
   // Ring order is node 0, nw, sw, se, ne, which is part_id 0, 1, 3, 2.
diff -ruN a/rtl/srp_top_regs.sv b/rtl/srp_top_regs.sv
--- a/rtl/srp_top_regs.sv	2026-12-22 19:09:47.830661069 +0000
+++ b/rtl/srp_top_regs.sv	2026-12-22 19:10:02.849119194 +0000
@@ -11,7 +11,8 @@
   input  logic [3:0][15:0] fill_drops,
   output logic [15:0]      stop_threshold,
   output logic [15:0]      nbr_threshold,
-  output logic [3:0]       pass_limit_next
+  output logic [3:0]       pass_limit_next,
+  output logic             stall_stop
 );
 
   logic        reg_valid;
@@ -48,6 +49,9 @@
     if (write && reg_addr == 9'h001) begin
       nbr_threshold <= reg_wdata;
     end
+    if (write && reg_addr == 9'h002) begin
+      stall_stop <= reg_wdata[4];
+    end
     pass_limit <= pass_limit_d;
   end
 
@@ -63,7 +67,7 @@
     case (reg_addr)
       9'h000: reg_rdata = stop_threshold;
       9'h001: reg_rdata = nbr_threshold;
-      9'h002: reg_rdata = {12'd0, pass_limit};
+      9'h002: reg_rdata = {11'd0, stall_stop, pass_limit};
       9'h004: reg_rdata = stray_weights[0];
       9'h005: reg_rdata = stray_weights[1];
       9'h006: reg_rdata = stray_weights[2];
diff -ruN a/rtl/srp_top_sched.sv b/rtl/srp_top_sched.sv
--- a/rtl/srp_top_sched.sv	2026-12-22 19:09:47.830868097 +0000
+++ b/rtl/srp_top_sched.sv	2026-12-22 19:11:47.411149207 +0000
@@ -21,6 +21,7 @@
   input  logic [15:0]      stop_threshold,
   input  logic [15:0]      nbr_threshold,
   input  logic [3:0]       pass_limit_next,
+  input  logic             stall_stop,
 
   // sense commands, even and odd channel
   output logic [1:0]       cmd_valid,
@@ -50,12 +51,14 @@
 
   logic             weight_valid;
   logic [15:0]      weight;
+  logic [15:0]      last_weight;
   logic             accepts;
   logic [3:0]       pass_count;
   logic             nbr_used;
   logic             limit_reached;
   logic             row_stop;
   logic             row_nbr;
+  logic             row_stall;
   logic             accepted;
   logic             stray;
   logic [1:0]       code;
@@ -91,12 +94,24 @@
     weight       <= syn_weight;
   end
 
+  // last decided weight, east edge
+  always_ff @(posedge clk) begin
+    if (accepted) begin
+      last_weight <= weight;
+    end
+  end
+
   // decision
   assign row_stop = weight <= stop_threshold;
   assign row_nbr  = (weight >= nbr_threshold) & ~nbr_used;
   assign accepted = weight_valid & accepts;
   assign stray    = weight_valid & ~accepts;
 
+  // A codeword holds a last weight once a decision has left it open, which is exactly when a pass
+  // has been counted or the neighbor page read, so no flag is kept for it. The stall row comes
+  // after the neighbor row, so a rising weight still gets its neighbor read.
+  assign row_stall = stall_stop & ((pass_count != 4'd0) | nbr_used) & (weight >= last_weight);
+
   always_comb begin
     if (row_stop) begin
       code = CodeStop;
@@ -104,6 +119,8 @@
       code = CodeGiveUp;
     end else if (row_nbr) begin
       code = CodeNbr;
+    end else if (row_stall) begin
+      code = CodeGiveUp;
     end else begin
       code = CodeSoft;
     end
@@ -280,7 +297,12 @@
   // checks
   a_one_row : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
     accepted |-> $onehot({row_stop, ~row_stop & limit_reached, ~row_stop & ~limit_reached & row_nbr,
-                          ~row_stop & ~limit_reached & ~row_nbr}));
+                          ~row_stop & ~limit_reached & ~row_nbr & row_stall,
+                          ~row_stop & ~limit_reached & ~row_nbr & ~row_stall}));
+
+  a_stall : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
+    accepted && code == CodeGiveUp && !limit_reached |->
+      stall_stop && (pass_count != 4'd0 || nbr_used) && weight >= last_weight);
 
   a_decided : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
     dec_valid == $past(accepted));
