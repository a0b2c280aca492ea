diff -ruN a/model/srp_model_pkg.sv b/model/srp_model_pkg.sv
--- a/model/srp_model_pkg.sv
+++ b/model/srp_model_pkg.sv
@@ -15,6 +15,7 @@
   localparam int REG_STOP_THRESHOLD = 'h000;
   localparam int REG_NBR_THRESHOLD = 'h001;
   localparam int REG_PASS_LIMIT = 'h002;
+  localparam int REG_NBR_SKIP = 'h003;
   localparam int REG_STRAY_WEIGHTS = 'h004;
   localparam int REG_FILL_DROPS = 'h008;
 
@@ -22,6 +23,12 @@
   localparam int PASS_LIMIT_BITS = 4;
   localparam int STALL_STOP_BIT = 4;
 
+  // NBR_SKIP fields: a waiting bit for each partition in bits 3:0, and its 2-bit neighbor command
+  // count in bits 2p+5:2p+4
+  localparam int NBR_COUNT_BIT = 4;
+  localparam int NBR_COUNT_WIDTH = 2;
+  localparam logic [15:0] NBR_SKIP_BITS = 16'h0FFF;
+
   // partition registers
   localparam int REG_TABLE = 'h000;
   localparam int REG_TABLE_COMMIT = 'h010;
@@ -147,6 +154,47 @@
     return CODE_SOFT_PASS;
   endfunction
 
+  // neighbor skip
+  function automatic int next_nbr_count(input int count);
+    return (count + 1) % (1 << NBR_COUNT_WIDTH);
+  endfunction
+
+  function automatic logic [15:0] nbr_skip_value(input logic [PARTS-1:0] waiting,
+                                                 input logic [PARTS-1:0][NBR_COUNT_WIDTH-1:0] counts);
+    logic [15:0] value;
+    value = 16'h0000;
+    for (int p = 0; p < PARTS; p++) begin
+      value[p] = waiting[p];
+      value[NBR_COUNT_BIT + NBR_COUNT_WIDTH*p +: NBR_COUNT_WIDTH] = counts[p];
+    end
+    return value;
+  endfunction
+
+  function automatic int nbr_skip_count(input logic [15:0] value, input int part);
+    return int'(value[NBR_COUNT_BIT + NBR_COUNT_WIDTH*part +: NBR_COUNT_WIDTH]);
+  endfunction
+
+  // A skip of a partition is requested by its bit, and only with the count that the partition
+  // holds when the write is performed.
+  function automatic bit skip_requested(input logic [15:0] data, input int part, input int count);
+    return data[part] && nbr_skip_count(data, part) == count;
+  endfunction
+
+  // A request is taken in the cycle after the write by a partition that waits for its page, unless
+  // the slot is full in that cycle, and is forgotten otherwise.
+  function automatic bit skip_taken(input bit requested, input bit waiting, input bit slot_full);
+    return requested && waiting && !slot_full;
+  endfunction
+
+  // the host's write for one partition: the counts as read, with only that partition's bit set
+  function automatic logic [15:0] skip_write_value(input logic [15:0] read_value, input int part);
+    logic [15:0] value;
+    value = read_value & NBR_SKIP_BITS;
+    value[PARTS-1:0] = '0;
+    value[part] = 1'b1;
+    return value;
+  endfunction
+
   // ring command word
   function automatic logic [15:0] ring_command(input int node, input bit write, input int address);
     logic [15:0] word;
@@ -160,7 +208,7 @@
   // registers that exist and can be written
   function automatic bit register_writable(input int node, input int address);
     if (node == 0) begin
-      return address <= REG_PASS_LIMIT;
+      return address <= REG_NBR_SKIP;
     end
     return address < 16;
   endfunction
@@ -169,12 +217,15 @@
     if (node == 0 && address == REG_PASS_LIMIT) begin
       return 16'h001F;
     end
+    if (node == 0 && address == REG_NBR_SKIP) begin
+      return NBR_SKIP_BITS;
+    end
     return 16'hFFFF;
   endfunction
 
   function automatic bit register_mapped(input int node, input int address);
     if (node == 0) begin
-      return address <= REG_PASS_LIMIT || (address >= REG_STRAY_WEIGHTS && address < REG_FILL_DROPS + 4);
+      return address <= REG_NBR_SKIP || (address >= REG_STRAY_WEIGHTS && address < REG_FILL_DROPS + 4);
     end
     return address <= REG_AGG_LATENCY;
   endfunction
