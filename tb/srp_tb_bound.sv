// Pin-level checks bound into srp_tb for the bench's own run (tb/bound.mk)
//
// The sign-off bench judges the block only at its ports, and neither an idle macro enable nor a
// ring access made twice shows there. These checkers sit on the macro models and the kit's clock
// gate cells, whose names survive in netlists, and read the bench's model upward.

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

  // checkers that found their place, against the design's 32 buffer macros, 8 banks, and the 16
  // shadow word gates and one working table gate of each partition
  int buffer_checkers = 0;
  int bank_checkers = 0;
  int shadow_checkers = 0;
  int copy_checkers = 0;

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
    $display("%s: %0d buffer reads, %0d cache bank reads and %0d table writes checked at the pins",
             srp_tb.test_name, buffer_reads, bank_reads, writes);
    if (buffer_checkers != 8 * PARTS || bank_checkers != 8 || shadow_checkers != 16 * PARTS
        || copy_checkers != PARTS) begin
      $display("BENCH ERROR [%s] pin checks on %0d buffer macros, %0d banks, %0d shadow gates and %0d copy gates",
               srp_tb.test_name, buffer_checkers, bank_checkers, shadow_checkers, copy_checkers);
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
