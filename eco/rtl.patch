diff -ruN a/rtl/srp_ring_access.sv b/rtl/srp_ring_access.sv
--- a/rtl/srp_ring_access.sv	2026-12-24 03:28:28.199127684 +0000
+++ b/rtl/srp_ring_access.sv	2026-12-24 04:47:50.554030891 +0000
@@ -5,7 +5,9 @@
 // high until the request falls, and a core reset does not clear it early, because the ring side
 // may be sampling access_rdata at that moment. An access cut by a core reset is made again
 // after it.
-module srp_ring_access (
+module srp_ring_access #(
+  parameter bit SKIP_ADDRESS = 1'b0
+) (
   input  logic        clk,
   input  logic        rst_n,
 
@@ -20,6 +22,7 @@
   output logic        reg_write,
   output logic [8:0]  reg_addr,
   output logic [15:0] reg_wdata,
+  output logic        reg_skip,
   input  logic [15:0] reg_rdata
 );
 
@@ -59,6 +62,20 @@
     end
   end
 
+  // Node 0 keeps NBR_SKIP's address decoded beside reg_addr, from the address that reg_addr
+  // takes, so that the skip's write and read-back wait for no decode in the access cycle.
+  if (SKIP_ADDRESS) begin : g_skip_address
+    logic [8:0] addr_next;
+
+    assign addr_next = start ? request_addr : reg_addr;
+
+    always_ff @(posedge clk) begin
+      reg_skip <= addr_next == 9'h003;
+    end
+  end else begin : g_no_skip_address
+    assign reg_skip = 1'b0;
+  end
+
   // Acknowledge
   always_ff @(posedge clk) begin
     acknowledge <= reg_valid | (acknowledge & request_seen);
diff -ruN a/rtl/srp_ring_node.sv b/rtl/srp_ring_node.sv
--- a/rtl/srp_ring_node.sv	2026-12-24 03:28:28.199185903 +0000
+++ b/rtl/srp_ring_node.sv	2026-12-24 04:47:50.555442529 +0000
@@ -5,7 +5,9 @@
 // crossing is idle: its command goes out with taken set, and its fields go to the core domain
 // by a four-phase handshake (srp_ring_access). A read answer is held until the stage register
 // and ring_in both carry idle words, and then replaces those two words.
-module srp_ring_node (
+module srp_ring_node #(
+  parameter bit SKIP_ADDRESS = 1'b0
+) (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic [2:0]  node_id,
@@ -18,6 +20,7 @@
   output logic        reg_write,
   output logic [8:0]  reg_addr,
   output logic [15:0] reg_wdata,
+  output logic        reg_skip,
   input  logic [15:0] reg_rdata
 );
 
@@ -164,7 +167,9 @@
   );
 
   // Core side
-  srp_ring_access u_access (
+  srp_ring_access #(
+    .SKIP_ADDRESS (SKIP_ADDRESS)
+  ) u_access (
     .clk           (clk),
     .rst_n         (rst_n),
     .request       (request),
@@ -177,6 +182,7 @@
     .reg_write     (reg_write),
     .reg_addr      (reg_addr),
     .reg_wdata     (reg_wdata),
+    .reg_skip      (reg_skip),
     .reg_rdata     (reg_rdata)
   );
 
diff -ruN a/rtl/srp_top.sv b/rtl/srp_top.sv
--- a/rtl/srp_top.sv	2026-12-24 03:28:28.199491497 +0000
+++ b/rtl/srp_top.sv	2026-12-24 03:28:47.827603590 +0000
@@ -174,6 +174,11 @@
   logic [3:0][15:0]   fill_drops;
   logic [3:0]         nbr_start;
   logic [3:0]         slot_full;
+  logic [3:0]         nbr_waiting;
+  logic [3:0][1:0]    nbr_count;
+  logic [3:0]         nbr_skip;
+  logic               skip_write;
+  logic [11:0]        skip_data;
   logic               cycle_parity;
   logic               fill_write;
   logic [2:0]         fill_bank;
@@ -554,6 +559,12 @@
       .pass_done       (pass_done[p]),
       .nbr_start       (nbr_start[p]),
       .slot_full       (slot_full[p]),
+      .skip_write      (skip_write),
+      .skip_bit        (skip_data[p]),
+      .skip_count      (skip_data[2 * p + 4 +: 2]),
+      .nbr_waiting     (nbr_waiting[p]),
+      .nbr_count       (nbr_count[p]),
+      .nbr_skip        (nbr_skip[p]),
       .stray_weights   (stray_weights[p])
     );
 
@@ -590,6 +601,7 @@
     .fill_last    (fill_last),
     .nbr_start    (nbr_start),
     .slot_full    (slot_full),
+    .nbr_skip     (nbr_skip),
     .fill_drops   (fill_drops),
     .cycle_parity (cycle_parity),
     .write_enable (fill_write),
@@ -608,6 +620,10 @@
     .ring_out        (ring_node_out),
     .stray_weights   (stray_weights),
     .fill_drops      (fill_drops),
+    .nbr_waiting     (nbr_waiting),
+    .nbr_count       (nbr_count),
+    .skip_write      (skip_write),
+    .skip_data       (skip_data),
     .stop_threshold  (stop_threshold),
     .nbr_threshold   (nbr_threshold),
     .pass_limit_next (pass_limit_next),
diff -ruN a/rtl/srp_top_fill.sv b/rtl/srp_top_fill.sv
--- a/rtl/srp_top_fill.sv	2026-12-24 03:28:28.199621250 +0000
+++ b/rtl/srp_top_fill.sv	2026-12-24 03:28:38.410664394 +0000
@@ -18,6 +18,7 @@
 
   // scheduler
   input  logic [3:0]           nbr_start,
+  input  logic [3:0]           nbr_skip,
   output logic [3:0]           slot_full,
   output logic [3:0][15:0]     fill_drops,
 
@@ -97,6 +98,11 @@
           slot_full[s] <= 1'b1;
         end
       end
+      // A skip ends the wait: later words of the slot are dropped until its next neighbor
+      // command, and words already written stay in the banks.
+      if (nbr_skip[s]) begin
+        awaiting[s] <= 1'b0;
+      end
     end
 
     // drop counter, saturating
diff -ruN a/rtl/srp_top_regs.sv b/rtl/srp_top_regs.sv
--- a/rtl/srp_top_regs.sv	2026-12-24 03:28:28.199686673 +0000
+++ b/rtl/srp_top_regs.sv	2026-12-24 04:47:58.468938861 +0000
@@ -9,6 +9,10 @@
 
   input  logic [3:0][15:0] stray_weights,
   input  logic [3:0][15:0] fill_drops,
+  input  logic [3:0]       nbr_waiting,
+  input  logic [3:0][1:0]  nbr_count,
+  output logic             skip_write,
+  output logic [11:0]      skip_data,
   output logic [15:0]      stop_threshold,
   output logic [15:0]      nbr_threshold,
   output logic [3:0]       pass_limit_next,
@@ -20,11 +24,14 @@
   logic [8:0]  reg_addr;
   logic [15:0] reg_wdata;
   logic [15:0] reg_rdata;
+  logic        reg_skip;
   logic        write;
   logic [3:0]  pass_limit;
   logic [3:0]  pass_limit_d;
 
-  srp_ring_node u_ring_node (
+  srp_ring_node #(
+    .SKIP_ADDRESS (1'b1)
+  ) u_ring_node (
     .ring_clk   (ring_clk),
     .ring_rst_n (ring_rst_n),
     .node_id    (3'd0),
@@ -36,11 +43,16 @@
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
+    .reg_skip   (reg_skip),
     .reg_rdata  (reg_rdata)
   );
 
   assign write = reg_valid & reg_write;
 
+  // NBR_SKIP: the write goes to the four schedulers, which register it
+  assign skip_write = write & reg_skip;
+  assign skip_data  = reg_wdata[11:0];
+
   // configuration, no reset
   always_ff @(posedge clk) begin
     if (write && reg_addr == 9'h000) begin
@@ -78,6 +90,11 @@
       9'h00B: reg_rdata = fill_drops[3];
       default: reg_rdata = 16'd0;
     endcase
+    // NBR_SKIP at 0x003, which the case leaves at 0
+    if (reg_skip) begin
+      reg_rdata[11:0] = reg_rdata[11:0]
+                      | {nbr_count[3], nbr_count[2], nbr_count[1], nbr_count[0], nbr_waiting};
+    end
   end
 
 endmodule
diff -ruN a/rtl/srp_top_sched.sv b/rtl/srp_top_sched.sv
--- a/rtl/srp_top_sched.sv	2026-12-24 03:28:28.199802109 +0000
+++ b/rtl/srp_top_sched.sv	2026-12-24 03:28:38.410171860 +0000
@@ -39,6 +39,16 @@
   output logic             nbr_start,
   input  logic             slot_full,
 
+  // NBR_SKIP (node 0, address 0x003): a write performed in this cycle, its bit for this
+  // partition and the count field that the skip must carry; the waiting bit and the count that
+  // the register reads back; the skip taken, which ends the slot's wait
+  input  logic             skip_write,
+  input  logic             skip_bit,
+  input  logic [1:0]       skip_count,
+  output logic             nbr_waiting,
+  output logic [1:0]       nbr_count,
+  output logic             nbr_skip,
+
   output logic [15:0]      stray_weights
 );
 
@@ -86,6 +96,7 @@
   logic             zero_reached;
   logic             inc_reached;
   logic             same_reached;
+  logic             skip_request;
 
   // weight input register, east edge
   always_ff @(posedge clk) begin
@@ -154,6 +165,10 @@
     end else if (accepted && code == CodeNbr) begin
       nbr_used <= 1'b1;
     end
+    // A skip starts the pass without the neighbor page, so the codeword may order it again.
+    if (nbr_skip) begin
+      nbr_used <= 1'b0;
+    end
   end
 
   // The limit compare is kept one cycle ahead, for the pass count and limit of the next cycle.
@@ -196,7 +211,7 @@
   // spine events
   assign soft_now    = dec_valid & (dec_code == CodeSoft);
   assign nbr_start   = dec_valid & (dec_code == CodeNbr);
-  assign fill_pass   = fill_wait & slot_full & ~cmd_busy[0];
+  assign fill_pass   = fill_wait & (slot_full | skip_request) & ~cmd_busy[0];
   assign issue_soft  = soft_now | fill_pass;
   assign issue_index = soft_now ? dec_pass : pass_count[2:0];
   assign issue_nbr   = soft_now ? dec_nbr : 1'b1;
@@ -290,10 +305,28 @@
   always_ff @(posedge clk) begin
     pass_valid <= rst_n & issue_soft;
     pass_index <= issue_index;
-    pass_nbr   <= issue_nbr;
+    pass_nbr   <= issue_nbr & ~nbr_skip;
     done_seen  <= rst_n & pass_done;
   end
 
+  // Neighbor skip (NBR_SKIP). The partition waits for its page in state fill once the neighbor
+  // command has left (cmd_busy[0] clear). A skip write for it is registered here in the cycle
+  // after it is performed, and only if it carries the partition's neighbor command count as it
+  // stands in that cycle. The registered request is taken in the next cycle if the partition
+  // waits for its page and the slot is not full; it then enters the fill pass without the page.
+  // Otherwise it is dropped.
+  always_ff @(posedge clk) begin
+    skip_request <= rst_n & skip_write & skip_bit & (skip_count == nbr_count);
+    if (!rst_n) begin
+      nbr_count <= 2'd0;
+    end else if (nbr_start) begin
+      nbr_count <= nbr_count + 2'd1;
+    end
+  end
+
+  assign nbr_waiting = fill_wait & ~cmd_busy[0];
+  assign nbr_skip    = skip_request & nbr_waiting & ~slot_full;
+
   // checks
   a_one_row : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
     accepted |-> $onehot({row_stop, ~row_stop & limit_reached, ~row_stop & ~limit_reached & row_nbr,
@@ -308,7 +341,10 @@
     dec_valid == $past(accepted));
 
   a_full_page : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
-    issue_soft && issue_nbr |-> slot_full);
+    issue_soft && issue_nbr && !nbr_skip |-> slot_full);
+
+  a_skip_fill : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
+    nbr_skip |-> fill_pass && !soft_now && !nbr_start && !accepted);
 
   a_one_issue : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
     !(soft_now && fill_pass) && !(issue_soft && nbr_start));
