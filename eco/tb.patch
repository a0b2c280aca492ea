diff -ruN a/tb/bound.mk b/tb/bound.mk
--- a/tb/bound.mk
+++ b/tb/bound.mk
@@ -1,25 +1,28 @@
-# The bench's pin-level checks, and each bench check on its planted fault from tests/cases
+# Release 1.1: the bench's pin-level checks, and each bench check on its planted fault from tests/cases,
+# on the patched sources that make eco-src writes. Run from the project's root:
 #
-#   make -f tb/bound.mk check-bench-bound   every run of the bench with tb/srp_tb_bound.sv
-#   make -f tb/bound.mk check-cases-bench   the same checks on patched copies of the RTL
+#   make -f build/srp_top_eco/src/tb/bound.mk check-bench-bound   every run with tb/srp_tb_bound.sv
+#   make -f build/srp_top_eco/src/tb/bound.mk check-cases-bench   the 1.0 checks on patched copies of the RTL
+#   make -f build/srp_top_eco/src/tb/bound.mk check-cases-eco     the stall row's checks on patched copies
 
 PROJECT_ROOT ?= $(CURDIR)
 ifndef SIMULATE
 include $(PROJECT_ROOT)/tools/tools.mk
 endif
 
-BOUND_WORK = $(PROJECT_ROOT)/build/tb_bound
-BENCH_CASES = $(PROJECT_ROOT)/build/tb_cases
+SOURCE_ROOT ?= $(PROJECT_ROOT)/build/srp_top_eco/src
+BOUND_WORK = $(PROJECT_ROOT)/build/srp_top_eco/tb_bound
+BENCH_CASES = $(PROJECT_ROOT)/build/srp_top_eco/tb_cases
 BENCH_RUNS = workload core_reset ring_reset backpressure registers decisions neighbor table ring_release \
-  commit_search
+  commit_search stall stall_workload
 BENCH_ARGS_backpressure = +seed=2
 
-.PHONY: check-bench-bound check-cases-bench
+.PHONY: check-bench-bound check-cases-bench check-cases-eco
 
 # Every run passes with the pin checks bound in, and each reports how much it checked.
 check-bench-bound:
 	rm -rf $(BOUND_WORK) && mkdir -p $(BOUND_WORK)
-	cd $(PROJECT_ROOT) && for run in $(BENCH_RUNS); do \
+	cd $(SOURCE_ROOT) && for run in $(BENCH_RUNS); do \
 	  case $$run in backpressure) args="$(BENCH_ARGS_backpressure)" ;; *) args="" ;; esac; \
 	  $(SIMULATE) -f tb/srp_tb.f tb/srp_tb_bound.sv --top srp_tb +test=$$run $$args \
 	    > $(BOUND_WORK)/$$run.log 2>&1 || { echo "$$run: the simulator failed"; tail -5 $(BOUND_WORK)/$$run.log; exit 1; }; \
@@ -40,18 +43,33 @@
 BENCH_CASE_NAMES = buffer_enable_idle buffer_enable_in_pass buffer_read_in_pass_zero bank_enable_idle \
   access_doubled_gate access_doubled_commit table_select_held
 
+# the stall row and STALL_STOP
+CASE_stall_above_neighbor = eco_stall_above_neighbor stall ports first example on partition 0: codes 1 3, expected 1 2 3
+CASE_first_weight_stalls = eco_first_weight_stalls stall ports first weight equal to the last one of the codeword before
+CASE_last_weight_from_stray = eco_last_weight_from_stray stall ports higher stray weight in a pass on partition 1: codes 1 1, expected 1 3
+CASE_last_weight_when_set = eco_last_weight_when_set stall ports STALL_STOP set in mid-codeword on partition 2: codes 1, expected 3
+CASE_stall_compare_greater = eco_stall_compare_greater stall ports neighbor read ordered by the first weight on partition 2: codes 2 1, expected 2 3
+CASE_stall_compare_signed = eco_stall_compare_signed stall ports higher weight across bit 15 on partition 1: codes 1 1, expected 1 3
+CASE_stall_stop_not_read = eco_stall_stop_not_read registers ports node 0 register 002 reads 0009, expected 0019
+CASE_last_weight_open_only = eco_last_weight_open_only stall bound last weight 320 after the decided weight 330
+ECO_CASE_NAMES = stall_above_neighbor first_weight_stalls last_weight_from_stray last_weight_when_set \
+  stall_compare_greater stall_compare_signed stall_stop_not_read last_weight_open_only
+
 check-cases-bench: $(addprefix bench-case-,$(BENCH_CASE_NAMES))
 	@echo "check-cases-bench: every planted fault was found"
 
+check-cases-eco: $(addprefix bench-case-,$(ECO_CASE_NAMES))
+	@echo "check-cases-eco: every planted fault was found"
+
 # A patched copy of the RTL must end its run with the fault's line and BENCH FAIL. The
 # simulator may also stop on an RTL assertion, so its exit code is not read.
 bench-case-%:
 	rm -rf $(BENCH_CASES)/$* && mkdir -p $(BENCH_CASES)/$*
-	cp -r $(PROJECT_ROOT)/rtl $(BENCH_CASES)/$*/rtl
+	cp -r $(SOURCE_ROOT)/rtl $(BENCH_CASES)/$*/rtl
 	patch -p1 -d $(BENCH_CASES)/$* < $(PROJECT_ROOT)/tests/cases/$(word 1,$(CASE_$*)).patch
-	sed 's#^rtl/#$(BENCH_CASES)/$*/rtl/#' $(PROJECT_ROOT)/tb/srp_tb.f > $(BENCH_CASES)/$*/srp_tb.f
+	sed 's#^rtl/#$(BENCH_CASES)/$*/rtl/#' $(SOURCE_ROOT)/tb/srp_tb.f > $(BENCH_CASES)/$*/srp_tb.f
 	test "$(word 3,$(CASE_$*))" = ports || echo tb/srp_tb_bound.sv >> $(BENCH_CASES)/$*/srp_tb.f
-	cd $(PROJECT_ROOT) && $(SIMULATE) -f $(BENCH_CASES)/$*/srp_tb.f --top srp_tb +test=$(word 2,$(CASE_$*)) \
+	cd $(SOURCE_ROOT) && $(SIMULATE) -f $(BENCH_CASES)/$*/srp_tb.f --top srp_tb +test=$(word 2,$(CASE_$*)) \
 	  > $(BENCH_CASES)/$*.log 2>&1 || true
 	grep -q 'BENCH ERROR .*$(wordlist 4,20,$(CASE_$*))' $(BENCH_CASES)/$*.log \
 	  || { echo "the bench missed $*"; tail -5 $(BENCH_CASES)/$*.log; exit 1; }
diff -ruN a/tb/srp_tb.sv b/tb/srp_tb.sv
--- a/tb/srp_tb.sv
+++ b/tb/srp_tb.sv
@@ -17,6 +17,19 @@
   // range of the weight's delay after a commit frame in which the table search looks
   localparam int COMMIT_SEARCH_CYCLES = 128;
 
+  // The stalling decoder's weight after n passes of a codeword, by shape, for STOP_THRESHOLD 40,
+  // NBR_THRESHOLD 1000 and a limit of 8. Past the last column the weight stays where it is.
+  localparam int STALL_SHAPES = 5;
+  localparam int STALL_STEPS = 6;
+  localparam int STALL_CODEWORDS = 5;
+  localparam logic [15:0] STALL_PROFILE [STALL_SHAPES][STALL_STEPS] = '{
+    '{16'd700, 16'd400, 16'd200, 16'd30, 16'd30, 16'd30},
+    '{16'd600, 16'd350, 16'd350, 16'd350, 16'd350, 16'd350},
+    '{16'd1500, 16'd800, 16'd500, 16'd520, 16'd520, 16'd520},
+    '{16'd900, 16'd650, 16'd700, 16'd300, 16'd20, 16'd20},
+    '{16'd500, 16'd1200, 16'd900, 16'd900, 16'd900, 16'd900}
+  };
+
   // scheduler states of the model
   localparam int STATE_IDLE = 0;
   localparam int STATE_BUSY = 1;
@@ -311,6 +324,7 @@
   int sched_state [PARTS];
   int pass_count [PARTS];
   bit neighbor_read [PARTS];
+  logic [15:0] last_weight [PARTS];
   bit neighbor_pending [PARTS];
   int pass_sequence [PARTS];
   int codewords_closed [PARTS];
@@ -340,6 +354,8 @@
   } decision_t;
 
   fifo #(decision_t) decision_queue [PARTS];
+  fifo #(logic [1:0]) code_log [PARTS];
+  int passes_checked [PARTS];
   fifo #(logic [4:0]) expected_commands [CHANNELS];
 
   function automatic void saturating_increment(inout int count);
@@ -372,7 +388,9 @@
       saturating_increment(stray_count[part]);
       return;
     end
-    code = decide(weight, pass_count[part], neighbor_read[part], stop_threshold, nbr_threshold, pass_limit);
+    code = decide(weight, pass_count[part], neighbor_read[part], stop_threshold, nbr_threshold, pass_limit,
+                  last_weight[part]);
+    last_weight[part] = weight;
     decision_queue[part].push_back('{due: cycle + 2, code: code});
     case (code)
       CODE_DECODED, CODE_GIVEN_UP: begin
@@ -708,6 +726,8 @@
   int script_delay_max = 8;
   int script_wait [PARTS];
   int llr_mode [PARTS];
+  int decoder_codewords = 0;
+  int decoder_base [PARTS];
   int llr_low_left [PARTS];
   int llr_high_left [PARTS];
   logic [3:0] syn_valid_q = '0;
@@ -721,6 +741,14 @@
     assign syn_weight[p] = syn_weight_q[p];
   end
 
+  function automatic logic [15:0] stalling_weight(input int part);
+    int shape;
+    int step;
+    shape = (part + codewords_closed[part] - decoder_base[part]) % STALL_SHAPES;
+    step = pass_count[part] < STALL_STEPS ? pass_count[part] : STALL_STEPS - 1;
+    return STALL_PROFILE[shape][step];
+  endfunction
+
   function automatic void check_llr_word(input int part);
     pass_t pass;
     int word;
@@ -768,6 +796,7 @@
     llr_word_index[part]++;
     if (llr_word_index[part] == WORDS) begin
       llr_word_index[part] = 0;
+      passes_checked[part]++;
       void'(pass_queue[part].pop_front());
       if (pass_queue[part].size() == 0) begin
         sched_state[part] = STATE_WAIT_WEIGHT;
@@ -777,6 +806,14 @@
 
   always @(posedge clk) begin
     for (int p = 0; p < PARTS; p++) begin
+      // The stalling decoder feeds the script one weight at a time. It looks before the weight
+      // port's update below, so that a weight on its way to the port is never doubled.
+      if (decoder_codewords > 0 && rst_n && !core_in_reset && script[p].size() == 0 && weight_queue[p].size() == 0
+          && !syn_valid_q[p] && sched_state[p] != STATE_BUSY && decision_queue[p].size() == 0
+          && codewords_closed[p] - decoder_base[p] < decoder_codewords) begin
+        script[p].push_back(stalling_weight(p));
+      end
+
       // LLR words
       if (llr_valid[p] === 1'b1 && llr_ready_q[p] && rst_n && !core_in_reset) begin
         note_progress();
@@ -818,6 +855,9 @@
           report_error($sformatf("decision on port %0d: code %0d, expected %0d", p, dec_code[p],
                                  decision_queue[p].peek(0).code));
         end
+        if (dec_valid[p] === 1'b1) begin
+          code_log[p].push_back(dec_code[p]);
+        end
         checked_decisions++;
         void'(decision_queue[p].pop_front());
       end else if (dec_valid[p] === 1'b1) begin
@@ -925,7 +965,7 @@
       case (op.address)
         REG_STOP_THRESHOLD: stop_threshold = op.data;
         REG_NBR_THRESHOLD: nbr_threshold = op.data;
-        REG_PASS_LIMIT: pass_limit = op.data & 16'h000F;
+        REG_PASS_LIMIT: pass_limit = op.data & register_write_mask(0, REG_PASS_LIMIT);
         default: ;
       endcase
     end else if (op.address < 16) begin
@@ -1736,9 +1776,9 @@
     check_value(0, REG_STOP_THRESHOLD, 16'h0077);
     check_value(2, REG_TABLE + 15, 16'h5555);
 
-    // pass limit keeps bits 3:0, read-only and unmapped registers ignore writes
+    // pass limit keeps bits 4:0, read-only and unmapped registers ignore writes
     ring_write(0, REG_PASS_LIMIT, 16'hFFF9);
-    check_value(0, REG_PASS_LIMIT, 16'h0009);
+    check_value(0, REG_PASS_LIMIT, 16'h0019);
     ring_write(0, REG_STRAY_WEIGHTS + 1, 16'h0033);
     ring_write(0, REG_FILL_DROPS + 2, 16'h0044);
     ring_write(0, 'h003, 16'h0055);
@@ -2134,6 +2174,299 @@
     check_all_registers();
   endtask
 
+  // release 1.1 stall row: directed codewords, each checked against the model and against the
+  // codes that Interface, Decisions gives them
+  task automatic check_codes(input int p, input string name, input logic [1:0] codes [$]);
+    string seen;
+    string expected;
+    bit same;
+    seen = "";
+    expected = "";
+    same = code_log[p].size() == codes.size();
+    for (int i = 0; i < code_log[p].size(); i++) begin
+      seen = {seen, $sformatf(" %0d", code_log[p].peek(i))};
+      if (i < codes.size() && code_log[p].peek(i) !== codes[i]) begin
+        same = 1'b0;
+      end
+    end
+    foreach (codes[i]) begin
+      expected = {expected, $sformatf(" %0d", codes[i])};
+    end
+    if (!same) begin
+      report_error($sformatf("%s on partition %0d: codes%s, expected%s", name, p, seen, expected));
+    end
+    code_log[p].clear();
+  endtask
+
+  // A partition counts as done when it is quiet in two cycles in a row, because a weight on its
+  // way to the port sits in neither queue for one cycle. One still busy after the time limit has
+  // its codes so far reported, since a decision that the model did not expect leaves it waiting.
+  task automatic run_codes(input int p, input string name, input logic [15:0] weights [$],
+                           input logic [1:0] codes [$]);
+    int unsigned start;
+    int quiet_cycles;
+    script[p].load(weights);
+    start = cycle;
+    quiet_cycles = 0;
+    while (quiet_cycles < 2) begin
+      @(posedge clk);
+      quiet_cycles = part_quiet(p) ? quiet_cycles + 1 : 0;
+      if (cycle - start > 30000) begin
+        check_codes(p, name, codes);
+        report_error($sformatf("partition %0d did not finish its weights in time", p));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+    check_codes(p, name, codes);
+  endtask
+
+  task automatic stray_during_pass(input int p, input logic [15:0] weight);
+    wait_llr_word(p, 200);
+    weight_queue[p].push_back(weight);
+  endtask
+
+  task automatic test_stall();
+    int strays [PARTS];
+
+    // single steps and both examples of Interface, Decisions
+    write_thresholds(16'd40, 16'd300, 16'h0018);
+    fork
+      run_codes(0, "first example", '{16'd250, 16'd320, 16'd330}, '{2'd1, 2'd2, 2'd3});
+      run_codes(1, "second example", '{16'd250, 16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
+      run_codes(2, "neighbor read ordered by the first weight", '{16'd320, 16'd320}, '{2'd2, 2'd3});
+      run_codes(3, "lower weights up to the pass limit",
+                '{16'd290, 16'd280, 16'd270, 16'd260, 16'd250, 16'd240, 16'd230, 16'd220, 16'd210},
+                '{2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd3});
+    join
+    fork
+      run_codes(0, "neighbor read after a stall, then a weight one higher", '{16'd331, 16'd100, 16'd101},
+                '{2'd2, 2'd1, 2'd3});
+      run_codes(1, "first weight equal to the last one of the codeword before, then one lower and one higher",
+                '{16'd200, 16'd199, 16'd200}, '{2'd1, 2'd1, 2'd3});
+      run_codes(2, "weights after a neighbor read", '{16'd320, 16'd319, 16'd319}, '{2'd2, 2'd1, 2'd3});
+      run_codes(3, "first weight after a close at the limit", '{16'd215, 16'd215}, '{2'd1, 2'd3});
+    join
+
+    // a stray weight between two decisions leaves the last weight as it was
+    for (int p = 0; p < PARTS; p++) begin
+      strays[p] = stray_count[p];
+    end
+    page_delay[2] = 400;
+    fork
+      begin
+        script[0].load('{16'd250});
+        stray_during_pass(0, 16'd100);
+        run_codes(0, "lower stray weight in a pass", '{16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
+      end
+      begin
+        script[1].load('{16'd250});
+        stray_during_pass(1, 16'd1000);
+        run_codes(1, "higher stray weight in a pass", '{16'd260}, '{2'd1, 2'd3});
+      end
+      begin
+        script[2].load('{16'd320});
+        while (slot_state[2] != SLOT_AWAITING) begin
+          @(posedge clk);
+        end
+        wait_cycles(100);
+        weight_queue[2].push_back(16'd50);
+        run_codes(2, "stray weight while the neighbor page fills", '{16'd319, 16'd319}, '{2'd2, 2'd1, 2'd3});
+      end
+      begin
+        command_block[6] = 1'b1;
+        script[3].load('{16'd250});
+        while (expected_commands[6].size() == 0) begin
+          @(posedge clk);
+        end
+        wait_cycles(12);
+        weight_queue[3].push_back(16'd100);
+        wait_cycles(30);
+        command_block[6] = 1'b0;
+        run_codes(3, "stray weight while a command waits", '{16'd240, 16'd240}, '{2'd1, 2'd1, 2'd3});
+      end
+    join
+    page_delay[2] = 0;
+    for (int p = 0; p < PARTS; p++) begin
+      if (stray_count[p] != strays[p] + 1) begin
+        report_error($sformatf("model counted %0d stray weights on partition %0d, expected %0d", stray_count[p], p,
+                               strays[p] + 1));
+      end
+    end
+    check_all_registers();
+
+    // STALL_STOP and the stop threshold written between two decisions of one codeword. The last
+    // weight is loaded while STALL_STOP is clear too.
+    write_thresholds(16'd40, 16'd300, 16'h0008);
+    fork
+      run_codes(0, "before a stop threshold change", '{16'd100}, '{2'd1});
+      run_codes(1, "before a stop threshold change", '{16'd100}, '{2'd1});
+      run_codes(2, "STALL_STOP clear", '{16'd250, 16'd200}, '{2'd1, 2'd1});
+      run_codes(3, "higher weight with STALL_STOP clear", '{16'd250, 16'd260}, '{2'd1, 2'd1});
+    join
+    write_thresholds(16'd150, 16'd300, 16'h0018);
+    fork
+      run_codes(0, "higher weight under the stop threshold", '{16'd120}, '{2'd0});
+      run_codes(1, "equal weight at the stop threshold", '{16'd100}, '{2'd0});
+      run_codes(2, "STALL_STOP set in mid-codeword", '{16'd220}, '{2'd3});
+      run_codes(3, "lower weight after STALL_STOP was set", '{16'd255}, '{2'd1});
+    join
+    write_thresholds(16'd40, 16'd300, 16'h0008);
+    fork
+      run_codes(3, "equal weight after STALL_STOP was cleared", '{16'd255, 16'd30}, '{2'd1, 2'd0});
+      run_codes(0, "equal weights with STALL_STOP clear", '{16'd250, 16'd250}, '{2'd1, 2'd1});
+    join
+    write_thresholds(16'd40, 16'd300, 16'h0018);
+    run_codes(0, "equal weight after STALL_STOP was set again", '{16'd250}, '{2'd3});
+
+    // the pass limit keeps its place above the neighbor and stall rows
+    write_thresholds(16'd40, 16'd300, 16'h0012);
+    fork
+      run_codes(0, "lower weight at the pass limit", '{16'd250, 16'd200, 16'd150}, '{2'd1, 2'd1, 2'd3});
+      run_codes(1, "equal weight at the pass limit", '{16'd250, 16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
+      run_codes(2, "neighbor read before the pass limit", '{16'd250, 16'd350, 16'd340}, '{2'd1, 2'd2, 2'd3});
+      run_codes(3, "higher weight at the pass limit", '{16'd250, 16'd240, 16'd350}, '{2'd1, 2'd1, 2'd3});
+    join
+    write_thresholds(16'd40, 16'd300, 16'h0010);
+    fork
+      run_codes(0, "pass limit 0", '{16'd250, 16'd30}, '{2'd3, 2'd0});
+      run_codes(1, "pass limit 0", '{16'd350}, '{2'd3});
+    join
+
+    // a core reset in a pass, in the wait for a weight and in a neighbor page's fill
+    write_thresholds(16'd40, 16'd300, 16'h0018);
+    page_delay[2] = 5000;
+    fork
+      run_codes(1, "before a core reset", '{16'd250, 16'd240}, '{2'd1, 2'd1});
+      begin
+        script[2].load('{16'd320});
+        while (slot_state[2] != SLOT_AWAITING) begin
+          @(posedge clk);
+        end
+      end
+    join
+    script[0].load('{16'd250});
+    wait_llr_word(0, 250);
+    check_codes(0, "before a core reset", '{2'd1});
+    check_codes(2, "before a core reset", '{2'd2});
+    core_reset_pulse(30);
+    page_delay[2] = 0;
+    wait_cycles(RESET_READY_CYCLES + 2);
+    for (int p = 0; p < PARTS; p++) begin
+      code_log[p].clear();
+    end
+    fork
+      run_codes(0, "after a core reset in a pass", '{16'd260, 16'd260}, '{2'd1, 2'd3});
+      run_codes(1, "after a core reset in the wait for a weight", '{16'd245, 16'd245}, '{2'd1, 2'd3});
+      run_codes(2, "after a core reset in a neighbor page's fill", '{16'd330, 16'd330}, '{2'd2, 2'd3});
+    join
+
+    // weights in consecutive cycles, a stall, a new codeword and a stray right behind it, with bits
+    // 15:5 of the limit write dropped
+    write_thresholds(16'd40, 16'd300, 16'hFFF8);
+    fork
+      run_codes(0, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
+      run_codes(1, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
+      run_codes(2, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
+      run_codes(3, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
+    join
+    for (int p = 0; p < PARTS; p++) begin
+      weight_queue[p].push_back(16'd260);
+      weight_queue[p].push_back(16'd270);
+      weight_queue[p].push_back(16'd77);
+    end
+    wait_cycles(8);
+    fork
+      run_codes(0, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
+      run_codes(1, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
+      run_codes(2, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
+      run_codes(3, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
+    join
+
+    // the compare is unsigned over all 16 bits
+    write_thresholds(16'd40, 16'hFFFF, 16'h0018);
+    fork
+      run_codes(0, "weights across bit 15", '{16'h9000, 16'h8FFF, 16'h7000, 16'h9000}, '{2'd1, 2'd1, 2'd1, 2'd3});
+      run_codes(1, "higher weight across bit 15", '{16'h7000, 16'h9000}, '{2'd1, 2'd3});
+      run_codes(2, "weights across bit 8", '{16'h0100, 16'h00FF, 16'h0100}, '{2'd1, 2'd1, 2'd3});
+      run_codes(3, "weights next to the neighbor threshold", '{16'hFFFE, 16'hFFFE}, '{2'd1, 2'd3});
+    join
+
+    // random weights, checked against the model only
+    write_thresholds(16'd40, 16'd600, 16'h0018);
+    for (int p = 0; p < PARTS; p++) begin
+      for (int i = 0; i < 10; i++) begin
+        script[p].push_back(16'($urandom_range(700, 41)));
+      end
+    end
+    wait_quiet(40000);
+    write_thresholds(16'd100, 16'd1000, 16'd4);
+    check_all_registers();
+  endtask
+
+  // The same codewords with STALL_STOP clear and then set. A codeword's weight depends only on
+  // its shape and the passes it has had, so the two halves see the same traffic.
+  task automatic stall_traffic(output int passes, output int decoded, output int given_up);
+    int passes_before [PARTS];
+    passes = 0;
+    decoded = 0;
+    given_up = 0;
+    for (int p = 0; p < PARTS; p++) begin
+      passes_before[p] = passes_checked[p];
+      decoder_base[p] = codewords_closed[p];
+      code_log[p].clear();
+    end
+    decoder_codewords = STALL_CODEWORDS;
+    for (int p = 0; p < PARTS; p++) begin
+      while (codewords_closed[p] - decoder_base[p] < STALL_CODEWORDS) begin
+        @(posedge clk);
+      end
+    end
+    wait_quiet(20000);
+    decoder_codewords = 0;
+    for (int p = 0; p < PARTS; p++) begin
+      passes += passes_checked[p] - passes_before[p];
+      for (int i = 0; i < code_log[p].size(); i++) begin
+        decoded += code_log[p].peek(i) == CODE_DECODED;
+        given_up += code_log[p].peek(i) == CODE_GIVEN_UP;
+      end
+      code_log[p].clear();
+    end
+  endtask
+
+  task automatic test_stall_workload();
+    int passes_clear;
+    int passes_stall;
+    int decoded_clear;
+    int decoded_stall;
+    int given_up_clear;
+    int given_up_stall;
+    measure_sense = 1'b1;
+    write_thresholds(16'd40, 16'd1000, 16'h0008);
+    stall_traffic(passes_clear, decoded_clear, given_up_clear);
+    write_thresholds(16'd40, 16'd1000, 16'h0018);
+    stall_traffic(passes_stall, decoded_stall, given_up_stall);
+    measure_sense = 1'b0;
+    $display("%0t soft passes %0d with STALL_STOP clear and %0d with it set; codewords decoded %0d and %0d, given up %0d and %0d",
+             $time, passes_clear, passes_stall, decoded_clear, decoded_stall, given_up_clear, given_up_stall);
+    if (decoded_clear + given_up_clear != PARTS * STALL_CODEWORDS
+        || decoded_stall + given_up_stall != PARTS * STALL_CODEWORDS) begin
+      report_error("the two halves did not close the same number of codewords");
+    end
+    if (passes_stall >= passes_clear) begin
+      report_error("STALL_STOP saved no soft pass");
+    end else begin
+      $display("FIGURE stall_passes_saved %0d", passes_clear - passes_stall);
+    end
+    if (sense_rate_count == 0) begin
+      report_error("no pass was measured");
+    end else begin
+      $display("FIGURE sense_bits_per_cycle %0.2f", sense_rate_sum / sense_rate_count);
+    end
+    write_thresholds(16'd100, 16'd1000, 16'd4);
+    check_all_registers();
+  endtask
+
   // queues and controls, before any clock edge
   initial begin
     for (int p = 0; p < PARTS; p++) begin
@@ -2147,11 +2480,15 @@
       hold_weights[p] = 1'b0;
       keep_weight_in_reset[p] = 1'b0;
       llr_mode[p] = 0;
+      decoder_base[p] = 0;
       llr_low_left[p] = 0;
       llr_high_left[p] = 0;
       script_wait[p] = -1;
       pass_queue[p] = new();
       decision_queue[p] = new();
+      code_log[p] = new();
+      passes_checked[p] = 0;
+      last_weight[p] = 16'h0000;
       fill_slot_queue[p] = new();
       page_requests[p] = new();
       weight_queue[p] = new();
@@ -2203,6 +2540,8 @@
       "table": test_table();
       "ring_release": test_ring_release();
       "commit_search": test_commit_search();
+      "stall": test_stall();
+      "stall_workload": test_stall_workload();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
diff -ruN a/tb/srp_tb_bound.sv b/tb/srp_tb_bound.sv
--- a/tb/srp_tb_bound.sv
+++ b/tb/srp_tb_bound.sv
@@ -2,7 +2,8 @@
 //
 // The sign-off bench judges the block only at its ports, and neither an idle macro enable nor a
 // ring access made twice shows there. These checkers sit on the macro models and the kit's clock
-// gate cells, whose names survive in netlists, and read the bench's model upward.
+// gate cells, whose names survive in netlists, and read the bench's model upward. The last weight
+// checker sits in the RTL's scheduler, so it runs on the RTL only.
 
 // model state that the checkers share, one instance in srp_tb
 module srp_tb_bound_context;
@@ -18,6 +19,8 @@
   int buffer_reads = 0;
   int bank_reads = 0;
   int table_writes [PARTS][16];
+  int last_weight_loads = 0;
+  int last_weight_strays = 0;
 
   // checkers that found their place, against the design's 32 buffer macros, 8 banks, and the 16
   // shadow word gates and one working table gate of each partition
@@ -25,6 +28,7 @@
   int bank_checkers = 0;
   int shadow_checkers = 0;
   int copy_checkers = 0;
+  int last_weight_checkers = 0;
 
   initial begin
     for (int p = 0; p < PARTS; p++) begin
@@ -163,12 +167,20 @@
         end
       end
     end
-    $display("%s: %0d buffer reads, %0d cache bank reads and %0d table writes checked at the pins",
-             srp_tb.test_name, buffer_reads, bank_reads, writes);
+    $display("%s: %0d buffer reads, %0d cache bank reads and %0d table writes checked at the pins, %s",
+             srp_tb.test_name, buffer_reads, bank_reads, writes,
+             $sformatf("and %0d last weight loads and %0d stray weights in the scheduler", last_weight_loads,
+                       last_weight_strays));
     if (buffer_checkers != 8 * PARTS || bank_checkers != 8 || shadow_checkers != 16 * PARTS
-        || copy_checkers != PARTS) begin
-      $display("BENCH ERROR [%s] pin checks on %0d buffer macros, %0d banks, %0d shadow gates and %0d copy gates",
-               srp_tb.test_name, buffer_checkers, bank_checkers, shadow_checkers, copy_checkers);
+        || copy_checkers != PARTS || last_weight_checkers != PARTS) begin
+      $display("BENCH ERROR [%s] pin checks on %0d buffer macros, %0d banks, %0d shadow gates, %s",
+               srp_tb.test_name, buffer_checkers, bank_checkers, shadow_checkers,
+               $sformatf("%0d copy gates and %0d schedulers", copy_checkers, last_weight_checkers));
+      misses++;
+    end
+    if (last_weight_loads != srp_tb.checked_decisions) begin
+      $display("BENCH ERROR [%s] %0d last weight loads checked for %0d decisions on the ports", srp_tb.test_name,
+               last_weight_loads, srp_tb.checked_decisions);
       misses++;
     end
     if (misses != 0) begin
@@ -299,6 +311,69 @@
 
 endmodule
 
+// The scheduler's last weight (Interface, Decisions). Every decided weight loads it, and a stray
+// weight leaves it as it was. A weight taken at the syndrome port is decided if a decision leaves
+// the port two cycles later, which the bench's own checks hold to the model. The register has no
+// reset, so from a core reset on it is judged again only after the next decision.
+module srp_tb_last_weight_check (
+  input logic        clk,
+  input logic [15:0] last_weight
+);
+
+  import srp_model_pkg::*;
+
+  string path;
+  int part = -1;
+  bit known = 1'b0;
+  logic [15:0] expected;
+  logic [15:0] seen_before;
+  bit [1:0] taken = 2'b00;
+  logic [15:0] taken_weight [2];
+
+  initial begin
+    path = $sformatf("%m");
+    part = srp_tb.u_bound.path_index(path, "g_part[");
+    if (part >= 0 && part < PARTS) begin
+      srp_tb.u_bound.last_weight_checkers++;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (srp_tb.core_in_reset || srp_tb.rst_n !== 1'b1) begin
+      known = 1'b0;
+      taken = 2'b00;
+    end else if (part >= 0 && part < PARTS) begin
+      if (taken[1] && srp_tb.dec_valid[part] === 1'b1) begin
+        srp_tb.u_bound.last_weight_loads++;
+        if (last_weight !== taken_weight[1]) begin
+          srp_tb.report_error($sformatf("%s: last weight %0d after the decided weight %0d", path, last_weight,
+                                        taken_weight[1]));
+        end
+        expected = taken_weight[1];
+        known = 1'b1;
+      end else if (taken[1]) begin
+        if (known) begin
+          srp_tb.u_bound.last_weight_strays++;
+          if (last_weight !== expected) begin
+            srp_tb.report_error($sformatf("%s: last weight %0d after the stray weight %0d, expected %0d", path,
+                                          last_weight, taken_weight[1], expected));
+          end
+        end
+      end else if (known && last_weight !== seen_before && last_weight !== expected) begin
+        srp_tb.report_error($sformatf("%s: last weight went from %0d to %0d with no weight taken", path,
+                                      seen_before, last_weight));
+      end
+
+      // weights taken at the port, two cycles deep
+      taken = {taken[0], srp_tb.syn_valid[part] === 1'b1 && srp_tb.syn_ready[part] === 1'b1};
+      taken_weight[1] = taken_weight[0];
+      taken_weight[0] = srp_tb.syn_weight[part];
+    end
+    seen_before = last_weight;
+  end
+
+endmodule
+
 bind srp_tb srp_tb_bound_context u_bound ();
 
 bind fakeram_256x64 srp_tb_buffer_check u_enable_check (
@@ -319,3 +394,8 @@
   .clk    (CLK),
   .enable (ENA)
 );
+
+bind srp_top_sched srp_tb_last_weight_check u_last_weight_check (
+  .clk         (clk),
+  .last_weight (last_weight)
+);
