// Pin-level checks bound into srp_tb for the bench's own run (tb/bound.mk)
//
// The sign-off bench judges the block only at its ports, and neither an idle macro enable nor a
// ring access made twice shows there. These checkers sit on the macro models and the kit's clock
// gate cells, whose names survive in netlists, and read the bench's model upward. The last weight
// and neighbor skip checkers sit in the RTL's scheduler, so they run on the RTL only.

// model state that the checkers share, one instance in srp_tb
module srp_tb_bound_context;

  import srp_model_pkg::*;

  // readies are high by the eighth edge after the reset pin rises (Interface, Resets)
  localparam int RESET_SETTLE_CYCLES = 8;

  bit armed = 1'b0;
  bit class_word_read [PARTS][WORDS];
  int marked_serial [PARTS];
  int buffer_reads = 0;
  int bank_reads = 0;
  int table_writes [PARTS][16];
  int last_weight_loads = 0;
  int last_weight_strays = 0;
  int skips_taken = 0;
  int skips_ignored = 0;
  int page_orders = 0;
  int skip_reads = 0;
  int skips_at_full = 0;
  int skips_at_wait_start = 0;

  // checkers that found their place, against the design's 32 buffer macros, 8 banks, and the 16
  // shadow word gates and one working table gate of each partition
  int buffer_checkers = 0;
  int bank_checkers = 0;
  int shadow_checkers = 0;
  int copy_checkers = 0;
  int last_weight_checkers = 0;
  int skip_checkers = 0;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      marked_serial[p] = -1;
      for (int w = 0; w < WORDS; w++) begin
        class_word_read[p][w] = 1'b0;
      end
      for (int k = 0; k < 16; k++) begin
        table_writes[p][k] = 0;
      end
    end
  end

  // The checks start once both resets of power-up are over, because registers start unknown.
  always @(posedge srp_tb.clk) begin
    if (srp_tb.powered_up && srp_tb.ring_rst_n && srp_tb.ring_quiet > RING_RESET_QUIET) begin
      armed = 1'b1;
    end
  end

  // Enables are not judged from the fall of a core reset until its release has reached every
  // register, because reads in flight then are dropped.
  function automatic bit enables_judged();
    return armed && !srp_tb.core_in_reset && srp_tb.cycle - srp_tb.reset_release_cycle > RESET_SETTLE_CYCLES;
  endfunction

  // where a checker sits, from its instance path
  function automatic int path_find(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return i + name.len();
      end
    end
    return -1;
  endfunction

  function automatic int path_index(input string path, input string name);
    int position;
    int value;
    position = path_find(path, name);
    if (position < 0 || position >= path.len() || path.getc(position) < "0" || path.getc(position) > "9") begin
      return -1;
    end
    value = 0;
    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
      value = value * 10 + (path.getc(position) - "0");
      position++;
    end
    return value;
  endfunction

  function automatic int path_part(input string path);
    string names [PARTS];
    names = '{"u_part_nw", "u_part_sw", "u_part_ne", "u_part_se"};
    for (int p = 0; p < PARTS; p++) begin
      if (path_find(path, names[p]) >= 0) begin
        return p;
      end
    end
    return -1;
  endfunction

  // A buffer read is used only by a pass after pass 0, which updates the word it reads.
  function automatic void buffer_read(input string path, input int part, input logic [7:0] row);
    buffer_reads++;
    if (part < 0) begin
      srp_tb.report_error($sformatf("%s: no partition in the path of an LLR buffer macro", path));
    end else if (srp_tb.pass_queue[part].size() == 0) begin
      srp_tb.report_error($sformatf("%s: row %0d read with no pass running on partition %0d", path, row, part));
    end else if (srp_tb.pass_queue[part].peek(0).index == 0) begin
      srp_tb.report_error($sformatf("%s: row %0d read in pass 0 of partition %0d, which adds to zero", path,
                                    row, part));
    end else if ($isunknown(row)) begin
      srp_tb.report_error($sformatf("%s: row %0d read in a pass of partition %0d", path, row, part));
    end
  endfunction

  // A bank read is used only for a class word of a running neighbor pass, once in that pass.
  function automatic void bank_read(input string path, input int bank, input logic [7:0] row);
    int slot;
    int word;
    bit any_neighbor;
    bank_reads++;
    any_neighbor = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      any_neighbor |= srp_tb.pass_queue[p].size() > 0 && srp_tb.pass_queue[p].peek(0).neighbor;
    end
    if (bank < 0) begin
      srp_tb.report_error($sformatf("%s: no bank number in the path of a cache bank", path));
      return;
    end
    if (!any_neighbor || $isunknown(row)) begin
      srp_tb.report_error($sformatf("%s: row %0d read with no neighbor pass that could use it", path, row));
      return;
    end
    slot = row[7:6];
    word = {row[5:0], bank[2:0]};
    if (srp_tb.pass_queue[slot].size() == 0 || !srp_tb.pass_queue[slot].peek(0).neighbor) begin
      srp_tb.report_error($sformatf("%s: class word %0d of slot %0d read with no neighbor pass on partition %0d",
                                    path, word, slot, slot));
    end else if (class_word_read[slot][word]) begin
      srp_tb.report_error($sformatf("%s: class word %0d of slot %0d read twice in one pass", path, word, slot));
    end else begin
      class_word_read[slot][word] = 1'b1;
    end
  endfunction

  // class word marks follow the pass at the head of each partition's queue
  always @(posedge srp_tb.clk) begin
    for (int p = 0; p < PARTS; p++) begin
      int serial;
      serial = srp_tb.pass_queue[p].size() > 0 ? srp_tb.pass_queue[p].peek(0).serial : -1;
      if (serial != marked_serial[p]) begin
        for (int w = 0; w < WORDS; w++) begin
          class_word_read[p][w] = 1'b0;
        end
        marked_serial[p] = serial;
      end
    end
  end

  // Each table write frame that came back taken was performed exactly once. A ring reset can
  // drop a frame that was taken, so the count is compared only in runs without one.
  final begin
    int writes;
    int misses;
    writes = 0;
    misses = 0;
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        writes += table_writes[p][k];
        if (srp_tb.ring_resets == 0 && table_writes[p][k] != srp_tb.table_writes_taken[p][k]) begin
          $display("BENCH ERROR [%s] partition %0d wrote table word %0d %0d times for %0d frames taken",
                   srp_tb.test_name, p, k, table_writes[p][k], srp_tb.table_writes_taken[p][k]);
          misses++;
        end
      end
    end
    $display("%s: %0d buffer reads, %0d cache bank reads and %0d table writes checked at the pins, %s",
             srp_tb.test_name, buffer_reads, bank_reads, writes,
             $sformatf("and %0d last weight loads and %0d stray weights in the scheduler", last_weight_loads,
                       last_weight_strays));
    $display("%s: %0d skips taken, %0d ignored, %0d page arrivals and %0d NBR_SKIP reads checked by cycle, %s",
             srp_tb.test_name, skips_taken, skips_ignored, page_orders, skip_reads,
             $sformatf("with %0d skips in the cycle the slot was full and %0d as the wait began", skips_at_full,
                       skips_at_wait_start));
    if (buffer_checkers != 8 * PARTS || bank_checkers != 8 || shadow_checkers != 16 * PARTS
        || copy_checkers != PARTS || last_weight_checkers != PARTS || skip_checkers != PARTS) begin
      $display("BENCH ERROR [%s] pin checks on %0d buffer macros, %0d banks, %0d shadow gates, %s",
               srp_tb.test_name, buffer_checkers, bank_checkers, shadow_checkers,
               $sformatf("%0d copy gates, %0d and %0d schedulers", copy_checkers, last_weight_checkers,
                         skip_checkers));
      misses++;
    end
    if (last_weight_loads != srp_tb.checked_decisions) begin
      $display("BENCH ERROR [%s] %0d last weight loads checked for %0d decisions on the ports", srp_tb.test_name,
               last_weight_loads, srp_tb.checked_decisions);
      misses++;
    end
    if (misses != 0) begin
      $display("BENCH FAIL");
    end
  end

endmodule

// Chip enable of an LLR buffer macro. A read is paired with the write of its row three cycles
// later, which only a read-modify-write makes.
module srp_tb_buffer_check (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  string path;
  int part = -1;
  bit [2:0] pending = 3'b000;
  logic [7:0] pending_row [3];

  initial begin
    path = $sformatf("%m");
    part = srp_tb.u_bound.path_part(path);
    srp_tb.u_bound.buffer_checkers++;
  end

  always @(posedge clk) begin
    if (!srp_tb.u_bound.enables_judged()) begin
      pending = 3'b000;
    end else begin
      if (pending[2] && !(ce === 1'b1 && we === 1'b1 && addr === pending_row[2])) begin
        srp_tb.report_error($sformatf("%s: row %0d read with no write-back three cycles later", path,
                                      pending_row[2]));
      end
      pending = {pending[1:0], 1'b0};
      pending_row[2] = pending_row[1];
      pending_row[1] = pending_row[0];
      if (ce !== 1'b0 && (ce !== 1'b1 || $isunknown(we))) begin
        srp_tb.report_error($sformatf("%s: enable %b with write enable %b", path, ce, we));
      end else if (ce === 1'b1 && we === 1'b0) begin
        srp_tb.u_bound.buffer_read(path, part, addr);
        pending[0] = !$isunknown(addr);
        pending_row[0] = addr;
      end
    end
  end

endmodule

// chip enable of a cache bank
module srp_tb_bank_check (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr
);

  string path;
  int bank = -1;

  initial begin
    path = $sformatf("%m");
    bank = srp_tb.u_bound.path_index(path, "g_bank[");
    srp_tb.u_bound.bank_checkers++;
  end

  always @(posedge clk) begin
    if (srp_tb.u_bound.enables_judged()) begin
      if (ce !== 1'b0 && (ce !== 1'b1 || $isunknown(we))) begin
        srp_tb.report_error($sformatf("%s: enable %b with write enable %b", path, ce, we));
      end else if (ce === 1'b1 && we === 1'b0) begin
        srp_tb.u_bound.bank_read(path, bank, addr);
      end
    end
  end

endmodule

// Every table write that a partition's ring node performs opens the clock gate of one shadow word
// for one cycle, and a commit opens the working table's gate for one cycle. Accesses of one node
// are a whole handshake apart, so neither gate is ever enabled in two cycles in a row.
module srp_tb_gate_check (
  input logic clk,
  input logic enable
);

  localparam int ROLE_NONE = 0;
  localparam int ROLE_SHADOW = 1;
  localparam int ROLE_COPY = 2;

  string path;
  int role = ROLE_NONE;
  int part = -1;
  int word = -1;
  bit enabled_before = 1'b0;

  initial begin
    path = $sformatf("%m");
    part = srp_tb.u_bound.path_part(path);
    word = srp_tb.u_bound.path_index(path, "g_shadow[");
    if (part >= 0 && word >= 0) begin
      role = ROLE_SHADOW;
      srp_tb.u_bound.shadow_checkers++;
    end else if (part >= 0 && srp_tb.u_bound.path_find(path, "u_working_gate") >= 0) begin
      role = ROLE_COPY;
      srp_tb.u_bound.copy_checkers++;
    end
  end

  always @(posedge clk) begin
    if (role != ROLE_NONE && srp_tb.u_bound.armed) begin
      if (enable !== 1'b0 && enable !== 1'b1) begin
        srp_tb.report_error($sformatf("%s: enable is %b", path, enable));
      end else if (enable) begin
        if (enabled_before) begin
          srp_tb.report_error($sformatf("%s: enabled in two cycles in a row", path));
        end
        if (role == ROLE_SHADOW) begin
          srp_tb.u_bound.table_writes[part][word]++;
        end
      end
      enabled_before = enable === 1'b1;
    end
  end

endmodule

// The scheduler's last weight (Interface, Decisions). Every decided weight loads it, and a stray
// weight leaves it as it was. A weight taken at the syndrome port is decided if a decision leaves
// the port two cycles later, which the bench's own checks hold to the model. The register has no
// reset, so from a core reset on it is judged again only after the next decision.
module srp_tb_last_weight_check (
  input logic        clk,
  input logic [15:0] last_weight
);

  import srp_model_pkg::*;

  string path;
  int part = -1;
  bit known = 1'b0;
  logic [15:0] expected;
  logic [15:0] seen_before;
  bit [1:0] taken = 2'b00;
  logic [15:0] taken_weight [2];

  initial begin
    path = $sformatf("%m");
    part = srp_tb.u_bound.path_index(path, "g_part[");
    if (part >= 0 && part < PARTS) begin
      srp_tb.u_bound.last_weight_checkers++;
    end
  end

  always @(posedge clk) begin
    if (srp_tb.core_in_reset || srp_tb.rst_n !== 1'b1) begin
      known = 1'b0;
      taken = 2'b00;
    end else if (part >= 0 && part < PARTS) begin
      if (taken[1] && srp_tb.dec_valid[part] === 1'b1) begin
        srp_tb.u_bound.last_weight_loads++;
        if (last_weight !== taken_weight[1]) begin
          srp_tb.report_error($sformatf("%s: last weight %0d after the decided weight %0d", path, last_weight,
                                        taken_weight[1]));
        end
        expected = taken_weight[1];
        known = 1'b1;
      end else if (taken[1]) begin
        if (known) begin
          srp_tb.u_bound.last_weight_strays++;
          if (last_weight !== expected) begin
            srp_tb.report_error($sformatf("%s: last weight %0d after the stray weight %0d, expected %0d", path,
                                          last_weight, taken_weight[1], expected));
          end
        end
      end else if (known && last_weight !== seen_before && last_weight !== expected) begin
        srp_tb.report_error($sformatf("%s: last weight went from %0d to %0d with no weight taken", path,
                                      seen_before, last_weight));
      end

      // weights taken at the port, two cycles deep
      taken = {taken[0], srp_tb.syn_valid[part] === 1'b1 && srp_tb.syn_ready[part] === 1'b1};
      taken_weight[1] = taken_weight[0];
      taken_weight[0] = srp_tb.syn_weight[part];
    end
    seen_before = last_weight;
  end

endmodule

// The neighbor skip's cycle rules (Interface, Neighbor skip), from node 0's access to NBR_SKIP in
// cycle A+1 to the skip taken or ignored in A+2, the pass that it orders and the words that the
// slot drops from A+3 on. A pass ordered by a skip must start as one ordered by the full slot does,
// two cycles to its commands, but without the page. Reads of NBR_SKIP are held to the waiting bit
// and count of the cycle in which node 0 performs them.
module srp_tb_skip_check (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0]      cmd_valid,
  input logic [1:0]      cmd_ready,
  input logic [1:0][1:0] cmd_op,
  input logic            dec_valid,
  input logic [1:0]      dec_code,
  input logic            slot_full
);

  import srp_model_pkg::*;

  string path;
  int part = -1;
  int count = 0;
  bit sent = 1'b0;
  int unsigned sent_at;
  bit requested = 1'b0;
  bit ordered = 1'b0;
  bit ordered_by_skip;
  int unsigned ordered_at;
  bit pass_awaited = 1'b0;
  bit pass_with_page;
  bit slot_closed = 1'b0;
  int unsigned closed_from;
  bit [1:0] waited = 2'b00;
  logic [1:0] cmd_valid_before = 2'b00;
  logic part_pass_valid;
  logic part_pass_nbr;

  initial begin
    path = $sformatf("%m");
    part = srp_tb.u_bound.path_index(path, "g_part[");
    if (part >= 0 && part < PARTS) begin
      srp_tb.u_bound.skip_checkers++;
    end
  end

  function automatic bit waiting(input int unsigned now);
    return sent && now >= sent_at + 2;
  endfunction

  always @(posedge clk) begin
    int unsigned now;
    bit waits;
    bit skip;
    logic write;
    logic read;
    logic [15:0] data;
    now = srp_tb.cycle;
    if (part < 0 || part >= PARTS || !srp_tb.u_bound.armed || rst_n !== 1'b1) begin
      count = 0;
      sent = 1'b0;
      requested = 1'b0;
      ordered = 1'b0;
      pass_awaited = 1'b0;
      slot_closed = 1'b0;
      waited = 2'b00;
    end else begin
      waits = waiting(now);

      // a request of the cycle before is taken or ignored
      skip = 1'b0;
      if (requested) begin
        skip = skip_taken(1'b1, waits, slot_full === 1'b1);
        if (waits && slot_full === 1'b1) begin
          srp_tb.u_bound.skips_at_full++;
        end
        if (sent && (now == sent_at + 1 || now == sent_at + 2)) begin
          srp_tb.u_bound.skips_at_wait_start++;
        end
        if (skip) begin
          srp_tb.u_bound.skips_taken++;
        end else begin
          srp_tb.u_bound.skips_ignored++;
        end
        requested = 1'b0;
      end

      // the next pass is ordered by the skip or by the slot seen full
      if (waits && (skip || slot_full === 1'b1)) begin
        ordered = 1'b1;
        ordered_by_skip = skip;
        ordered_at = now;
        pass_awaited = 1'b1;
        pass_with_page = !skip;
        sent = 1'b0;
        if (skip) begin
          slot_closed = 1'b1;
          closed_from = now + 1;
        end else begin
          srp_tb.u_bound.page_orders++;
        end
      end

      // node 0's access in this cycle
      write = srp_tb.dut.u_regs.reg_valid === 1'b1 && srp_tb.dut.u_regs.reg_write === 1'b1
              && srp_tb.dut.u_regs.reg_addr === 9'(REG_NBR_SKIP);
      read = srp_tb.dut.u_regs.reg_valid === 1'b1 && srp_tb.dut.u_regs.reg_write === 1'b0
             && srp_tb.dut.u_regs.reg_addr === 9'(REG_NBR_SKIP);
      if (write) begin
        data = srp_tb.dut.u_regs.reg_wdata;
        requested = skip_requested(data, part, count);
      end
      if (read) begin
        data = srp_tb.dut.u_regs.reg_rdata;
        srp_tb.u_bound.skip_reads += part == 0;
        if (data[part] !== waits || nbr_skip_count(data, part) != count || data[15:12] !== 4'h0) begin
          srp_tb.report_error($sformatf("%s: NBR_SKIP read %04h in cycle %0d, with partition %0d %s and count %0d",
                                        path, data, now, part, waits ? "waiting" : "not waiting", count));
        end
      end

      // sense commands of an ordered pass, two cycles after its order
      if (ordered && now == ordered_at + 2) begin
        if (cmd_valid !== 2'b11 || cmd_valid_before !== 2'b00 || cmd_op[0] !== OP_SENSE) begin
          srp_tb.report_error($sformatf("%s: pass ordered %s in cycle %0d, commands %b (%b before, op %0d) in cycle %0d",
                                        path, ordered_by_skip ? "by a skip" : "by the full slot", ordered_at, cmd_valid,
                                        cmd_valid_before, cmd_op[0], now));
        end
        ordered = 1'b0;
      end else if (cmd_valid[0] === 1'b1 && cmd_valid_before[0] !== 1'b1 && cmd_op[0] === OP_SENSE && waited[1]) begin
        srp_tb.report_error($sformatf("%s: sense command in cycle %0d, with the page awaited and neither a skip %s",
                                      path, now, "nor the slot full two cycles before"));
      end
      // the pass start at the partition's port
      case (part)
        0: {part_pass_valid, part_pass_nbr} = {srp_tb.dut.u_part_nw.pass_valid, srp_tb.dut.u_part_nw.pass_nbr};
        1: {part_pass_valid, part_pass_nbr} = {srp_tb.dut.u_part_sw.pass_valid, srp_tb.dut.u_part_sw.pass_nbr};
        2: {part_pass_valid, part_pass_nbr} = {srp_tb.dut.u_part_ne.pass_valid, srp_tb.dut.u_part_ne.pass_nbr};
        default: {part_pass_valid, part_pass_nbr} = {srp_tb.dut.u_part_se.pass_valid, srp_tb.dut.u_part_se.pass_nbr};
      endcase
      if (part_pass_valid === 1'b1 && pass_awaited && now > ordered_at) begin
        if (part_pass_nbr !== pass_with_page) begin
          srp_tb.report_error($sformatf("%s: pass started with pass_nbr %b in cycle %0d, after %s in cycle %0d", path,
                                        part_pass_nbr, now, pass_with_page ? "its page" : "a skip", ordered_at));
        end
        pass_awaited = 1'b0;
      end

      // no word is written into a slot that a skip closed
      if (slot_closed && now >= closed_from && srp_tb.dut.u_fill.take === 1'b1
          && srp_tb.dut.u_fill.word_slot === 2'(part) && srp_tb.dut.u_fill.keep !== 1'b0) begin
        srp_tb.report_error($sformatf("%s: fill word for slot %0d kept in cycle %0d, after the skip of cycle %0d", path,
                                      part, now, closed_from - 1));
      end

      // neighbor decisions count from the next cycle, and the command sets the wait going
      if (dec_valid === 1'b1 && dec_code === CODE_NEIGHBOR) begin
        count = next_nbr_count(count);
        slot_closed = 1'b0;
      end
      if (cmd_valid[0] === 1'b1 && cmd_ready[0] === 1'b1 && cmd_op[0] === OP_NEIGHBOR) begin
        sent = 1'b1;
        sent_at = now;
      end
      waited = {waited[0], waits};
    end
    cmd_valid_before = cmd_valid;
  end

endmodule

bind srp_tb srp_tb_bound_context u_bound ();

bind fakeram_256x64 srp_tb_buffer_check u_enable_check (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind fakeram_256x128 srp_tb_bank_check u_enable_check (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind ICGx1_ASAP7_75t_R srp_tb_gate_check u_access_check (
  .clk    (CLK),
  .enable (ENA)
);

bind srp_top_sched srp_tb_last_weight_check u_last_weight_check (
  .clk         (clk),
  .last_weight (last_weight)
);

bind srp_top_sched srp_tb_skip_check u_skip_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .cmd_valid  (cmd_valid),
  .cmd_ready  (cmd_ready),
  .cmd_op     (cmd_op),
  .dec_valid  (dec_valid),
  .dec_code   (dec_code),
  .slot_full  (slot_full)
);
