// Self-checking top-level testbench of srp_top
`timescale 1ns/1ps

module srp_tb;

  import srp_model_pkg::*;

  localparam int RESET_ENTRY_CYCLES = 8;
  localparam int RESET_READY_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int PROGRESS_LIMIT = 40000;

  // A pass takes one word a cycle while both streams stay valid and llr_ready stays high. The
  // slack covers one wait for the read parity and, in a neighbor pass, the first class words.
  localparam int PASS_SLACK_CYCLES = 16;

  // range of the weight's delay after a commit frame in which the table search looks
  localparam int COMMIT_SEARCH_CYCLES = 128;

  // scheduler states of the model
  localparam int STATE_IDLE = 0;
  localparam int STATE_BUSY = 1;
  localparam int STATE_WAIT_WEIGHT = 2;

  // slot states of the model
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_AWAITING = 1;
  localparam int SLOT_FULL = 2;

  // fill faults, applied to a slot's next page
  localparam int FAULT_EARLY_LAST = 1;
  localparam int FAULT_REPEAT = 2;
  localparam int FAULT_OUT_OF_ORDER = 4;
  localparam int FAULT_MISSING_LAST = 8;
  localparam int FAULT_TWICE = 16;

  // kinds of ring words sent
  localparam int SENT_IDLE = 0;
  localparam int SENT_COMMAND = 1;
  localparam int SENT_DATA = 2;
  localparam int SENT_UNCHECKED = 3;

  // ring receive states
  localparam int RECEIVE_ANY = 0;
  localparam int RECEIVE_FRAME_DATA = 1;
  localparam int RECEIVE_ANSWER_DATA = 2;

  // clocks and resets
  real clk_period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #0.3;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // ports
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic [31:0]  ch_data [CHANNELS];
  logic [7:0]   ch_valid;
  logic [7:0]   ch_ready;
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready;
  logic [1:0]   cmd_op [CHANNELS];
  logic [2:0]   cmd_pass [CHANNELS];
  logic [255:0] llr_data [PARTS];
  logic [3:0]   llr_valid;
  logic [3:0]   llr_last;
  logic [3:0]   llr_ready;
  logic [3:0]   syn_valid;
  logic [3:0]   syn_ready;
  logic [15:0]  syn_weight [PARTS];
  logic [3:0]   dec_valid;
  logic [1:0]   dec_code [PARTS];
  logic         fill_valid;
  logic         fill_ready;
  logic [10:0]  fill_addr;
  logic [127:0] fill_data;
  logic         fill_last;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;

  srp_top dut (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ch0_data    (ch_data[0]),
    .ch0_valid   (ch_valid[0]),
    .ch0_ready   (ch_ready[0]),
    .ch1_data    (ch_data[1]),
    .ch1_valid   (ch_valid[1]),
    .ch1_ready   (ch_ready[1]),
    .ch2_data    (ch_data[2]),
    .ch2_valid   (ch_valid[2]),
    .ch2_ready   (ch_ready[2]),
    .ch3_data    (ch_data[3]),
    .ch3_valid   (ch_valid[3]),
    .ch3_ready   (ch_ready[3]),
    .ch4_data    (ch_data[4]),
    .ch4_valid   (ch_valid[4]),
    .ch4_ready   (ch_ready[4]),
    .ch5_data    (ch_data[5]),
    .ch5_valid   (ch_valid[5]),
    .ch5_ready   (ch_ready[5]),
    .ch6_data    (ch_data[6]),
    .ch6_valid   (ch_valid[6]),
    .ch6_ready   (ch_ready[6]),
    .ch7_data    (ch_data[7]),
    .ch7_valid   (ch_valid[7]),
    .ch7_ready   (ch_ready[7]),
    .cmd0_valid  (cmd_valid[0]),
    .cmd0_ready  (cmd_ready[0]),
    .cmd0_op     (cmd_op[0]),
    .cmd0_pass   (cmd_pass[0]),
    .cmd1_valid  (cmd_valid[1]),
    .cmd1_ready  (cmd_ready[1]),
    .cmd1_op     (cmd_op[1]),
    .cmd1_pass   (cmd_pass[1]),
    .cmd2_valid  (cmd_valid[2]),
    .cmd2_ready  (cmd_ready[2]),
    .cmd2_op     (cmd_op[2]),
    .cmd2_pass   (cmd_pass[2]),
    .cmd3_valid  (cmd_valid[3]),
    .cmd3_ready  (cmd_ready[3]),
    .cmd3_op     (cmd_op[3]),
    .cmd3_pass   (cmd_pass[3]),
    .cmd4_valid  (cmd_valid[4]),
    .cmd4_ready  (cmd_ready[4]),
    .cmd4_op     (cmd_op[4]),
    .cmd4_pass   (cmd_pass[4]),
    .cmd5_valid  (cmd_valid[5]),
    .cmd5_ready  (cmd_ready[5]),
    .cmd5_op     (cmd_op[5]),
    .cmd5_pass   (cmd_pass[5]),
    .cmd6_valid  (cmd_valid[6]),
    .cmd6_ready  (cmd_ready[6]),
    .cmd6_op     (cmd_op[6]),
    .cmd6_pass   (cmd_pass[6]),
    .cmd7_valid  (cmd_valid[7]),
    .cmd7_ready  (cmd_ready[7]),
    .cmd7_op     (cmd_op[7]),
    .cmd7_pass   (cmd_pass[7]),
    .llr0_data   (llr_data[0]),
    .llr0_valid  (llr_valid[0]),
    .llr0_last   (llr_last[0]),
    .llr0_ready  (llr_ready[0]),
    .llr1_data   (llr_data[1]),
    .llr1_valid  (llr_valid[1]),
    .llr1_last   (llr_last[1]),
    .llr1_ready  (llr_ready[1]),
    .llr2_data   (llr_data[2]),
    .llr2_valid  (llr_valid[2]),
    .llr2_last   (llr_last[2]),
    .llr2_ready  (llr_ready[2]),
    .llr3_data   (llr_data[3]),
    .llr3_valid  (llr_valid[3]),
    .llr3_last   (llr_last[3]),
    .llr3_ready  (llr_ready[3]),
    .syn0_valid  (syn_valid[0]),
    .syn0_ready  (syn_ready[0]),
    .syn0_weight (syn_weight[0]),
    .syn1_valid  (syn_valid[1]),
    .syn1_ready  (syn_ready[1]),
    .syn1_weight (syn_weight[1]),
    .syn2_valid  (syn_valid[2]),
    .syn2_ready  (syn_ready[2]),
    .syn2_weight (syn_weight[2]),
    .syn3_valid  (syn_valid[3]),
    .syn3_ready  (syn_ready[3]),
    .syn3_weight (syn_weight[3]),
    .dec0_valid  (dec_valid[0]),
    .dec0_code   (dec_code[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_code   (dec_code[1]),
    .dec2_valid  (dec_valid[2]),
    .dec2_code   (dec_code[2]),
    .dec3_valid  (dec_valid[3]),
    .dec3_code   (dec_code[3]),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_last   (fill_last),
    .ring_in     (ring_in),
    .ring_out    (ring_out)
  );

  // Arrays of queues lose entries in Verilator when indexed by a variable, so every per-port queue
  // is one of these.
  class fifo #(type T = int);
    T items [$];

    function void push_back(input T item);
      items.push_back(item);
    endfunction

    function void push_front(input T item);
      items.push_front(item);
    endfunction

    function T pop_front();
      return items.pop_front();
    endfunction

    function T pop_back();
      return items.pop_back();
    endfunction

    function void set_front(input T item);
      items[0] = item;
    endfunction

    function T peek(input int index);
      return items[index];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void load(input T values [$]);
      items = values;
    endfunction
  endclass

  // run control
  string test_name = "workload";
  int unsigned cycle = 0;
  int unsigned cycle_limit = 200000;
  int unsigned last_progress = 0;
  int errors = 0;
  int checked_words = 0;
  int checked_decisions = 0;
  int checked_frames = 0;
  int commit_races_old = 0;
  int commit_races_new = 0;

  function automatic void report_error(input string message);
    $display("%0t BENCH ERROR [%s] %s", $time, test_name, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("%0t watchdog: run exceeded %0d cycles", $time, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      $display("%0t watchdog: no progress for %0d cycles", $time, PROGRESS_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // core reset tracking
  bit core_in_reset = 1'b1;
  int unsigned reset_assert_cycle = 0;
  int unsigned reset_release_cycle = 0;
  int core_epoch = 0;
  bit powered_up = 1'b0;

  // model state
  logic [15:0] stop_threshold;
  logic [15:0] nbr_threshold;
  logic [15:0] pass_limit;
  table_t shadow_table [PARTS];
  table_t working_table [PARTS];
  bit commit_written [PARTS];
  bit commit_racing [PARTS];
  bit race_took_new [PARTS];
  int stray_count [PARTS];
  int drop_count [PARTS];

  int sched_state [PARTS];
  int pass_count [PARTS];
  bit neighbor_read [PARTS];
  bit neighbor_pending [PARTS];
  int pass_sequence [PARTS];
  int codewords_closed [PARTS];
  int neighbor_passes [PARTS];

  typedef struct {
    int index;
    bit neighbor;
    int serial;
    table_t table_words;
    bit either;
    table_t other_table;
  } pass_t;

  fifo #(pass_t) pass_queue [PARTS];
  int llr_word_index [PARTS];
  logic [255:0] llr_state [PARTS][WORDS];

  int slot_state [PARTS];
  int slot_expected [PARTS];
  logic [127:0] slot_data [PARTS][WORDS];
  int page_count = 0;

  typedef struct {
    int unsigned due;
    logic [1:0] code;
  } decision_t;

  fifo #(decision_t) decision_queue [PARTS];
  fifo #(logic [4:0]) expected_commands [CHANNELS];

  function automatic void saturating_increment(inout int count);
    if (count < 16'hFFFF) begin
      count++;
    end
  endfunction

  function automatic void start_pass(input int part, input bit neighbor);
    pass_t pass;
    pass.index = pass_count[part];
    pass.neighbor = neighbor;
    pass.serial = core_epoch * 4096 + pass_sequence[part];
    pass.table_words = working_table[part];
    pass.either = commit_racing[part];
    pass.other_table = shadow_table[part];
    pass_queue[part].push_back(pass);
    expected_commands[2*part].push_back({OP_SENSE, pass_count[part][2:0]});
    expected_commands[2*part+1].push_back({OP_SENSE, pass_count[part][2:0]});
    pass_count[part]++;
    pass_sequence[part]++;
    if (neighbor) begin
      neighbor_passes[part]++;
    end
  endfunction

  function automatic void weight_taken(input int part, input logic [15:0] weight);
    logic [1:0] code;
    if (sched_state[part] == STATE_BUSY) begin
      saturating_increment(stray_count[part]);
      return;
    end
    code = decide(weight, pass_count[part], neighbor_read[part], stop_threshold, nbr_threshold, pass_limit);
    decision_queue[part].push_back('{due: cycle + 2, code: code});
    case (code)
      CODE_DECODED, CODE_GIVEN_UP: begin
        sched_state[part] = STATE_IDLE;
        pass_count[part] = 0;
        neighbor_read[part] = 1'b0;
        codewords_closed[part]++;
      end
      CODE_SOFT_PASS: begin
        sched_state[part] = STATE_BUSY;
        start_pass(part, neighbor_read[part]);
      end
      default: begin
        sched_state[part] = STATE_BUSY;
        neighbor_read[part] = 1'b1;
        neighbor_pending[part] = 1'b1;
        expected_commands[2*part].push_back({OP_NEIGHBOR, 3'd0});
      end
    endcase
  endfunction

  function automatic void reset_model();
    core_epoch++;
    for (int p = 0; p < PARTS; p++) begin
      sched_state[p] = STATE_IDLE;
      pass_count[p] = 0;
      neighbor_read[p] = 1'b0;
      neighbor_pending[p] = 1'b0;
      pass_sequence[p] = 0;
      pass_queue[p].clear();
      llr_word_index[p] = 0;
      decision_queue[p].clear();
      stray_count[p] = 0;
      drop_count[p] = 0;
      slot_state[p] = SLOT_IDLE;
      slot_expected[p] = 0;
      commit_written[p] = 1'b0;
      neighbor_passes[p] = 0;
      codewords_closed[p] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expected_commands[c].clear();
    end
  endfunction

  // core reset and the checks of every port around it
  task automatic core_reset_pulse(input int length);
    rst_n = 1'b0;
    reset_model();
    reset_assert_cycle = cycle;
    core_in_reset = 1'b1;
    repeat (length) @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_in_reset = 1'b0;
  endtask

  always @(posedge clk) begin
    if (core_in_reset && cycle - reset_assert_cycle >= RESET_ENTRY_CYCLES) begin
      if (ch_ready !== 8'd0 || syn_ready !== 4'd0 || fill_ready !== 1'b0) begin
        report_error($sformatf("a ready is not low during core reset (ch %b syn %b fill %b)", ch_ready,
                               syn_ready, fill_ready));
      end
      if (cmd_valid !== 8'd0 || llr_valid !== 4'd0 || dec_valid !== 4'd0) begin
        report_error($sformatf("a valid is not low during core reset (cmd %b llr %b dec %b)", cmd_valid,
                               llr_valid, dec_valid));
      end
    end
    if (!core_in_reset && powered_up) begin
      if ($isunknown({ch_ready, syn_ready, fill_ready, cmd_valid, llr_valid, dec_valid})) begin
        report_error("a control output is unknown after reset");
      end
      if (cycle - reset_release_cycle == RESET_READY_CYCLES) begin
        if (ch_ready !== 8'hFF || syn_ready !== 4'hF || fill_ready !== 1'b1) begin
          report_error($sformatf("readies not high %0d cycles after core reset (ch %b syn %b fill %b)",
                                 RESET_READY_CYCLES, ch_ready, syn_ready, fill_ready));
        end
      end
    end
  end

  // channel sequencers
  fifo #(int) sense_jobs [CHANNELS];
  int sense_word_index [CHANNELS];
  int sense_sequence [CHANNELS];
  int sense_stall_percent [CHANNELS];
  int command_stall_percent [CHANNELS];
  bit command_block [CHANNELS];
  logic [7:0] ch_valid_q = '0;
  logic [31:0] ch_data_q [CHANNELS];
  logic [7:0] cmd_ready_q = '0;
  int unsigned sense_first [CHANNELS];
  int unsigned sense_last [CHANNELS];
  fifo #(int unsigned) pass_span [CHANNELS];
  bit measure_sense = 1'b0;
  real sense_rate_sum = 0.0;
  int sense_rate_count = 0;

  assign ch_valid = ch_valid_q;
  assign cmd_ready = cmd_ready_q & {8{rst_n}};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign ch_data[c] = ch_data_q[c];
  end

  // read-data fabric
  typedef struct packed {
    logic [10:0]  address;
    logic         last;
    logic [127:0] data;
  } fill_beat_t;

  fifo #(fill_beat_t) fill_slot_queue [PARTS];
  fifo #(int) page_requests [PARTS];
  int unsigned page_due [PARTS];
  int page_delay [PARTS];
  int fill_fault [PARTS];
  int fill_gap_percent = 0;
  int fill_next_slot = 0;
  logic fill_valid_q = 1'b0;
  fill_beat_t fill_beat_q;

  assign fill_valid = fill_valid_q;
  assign fill_addr = fill_beat_q.address;
  assign fill_last = fill_beat_q.last;
  assign fill_data = fill_beat_q.data;

  // Words that must be dropped carry another page's classes, so writing one shows in the LLRs.
  function automatic void queue_page(input int slot, input int page, input int faults);
    int wrong;
    wrong = page + 100000;
    for (int w = 0; w < WORDS; w++) begin
      if ((faults & FAULT_EARLY_LAST) != 0 && w == 100) begin
        fill_slot_queue[slot].push_back('{address: {slot[1:0], w[8:0]}, last: 1'b1,
                                          data: class_word(slot, wrong, w)});
      end
      if ((faults & FAULT_OUT_OF_ORDER) != 0 && w == 300) begin
        fill_slot_queue[slot].push_back('{address: {slot[1:0], 9'd301}, last: 1'b0,
                                          data: class_word(slot, wrong, 301)});
      end
      if ((faults & FAULT_MISSING_LAST) != 0 && w == 511) begin
        fill_slot_queue[slot].push_back('{address: {slot[1:0], w[8:0]}, last: 1'b0,
                                          data: class_word(slot, wrong, w)});
      end
      fill_slot_queue[slot].push_back('{address: {slot[1:0], w[8:0]}, last: (w == 511),
                                        data: class_word(slot, page, w)});
      if ((faults & FAULT_REPEAT) != 0 && (w == 200 || w == 0)) begin
        fill_slot_queue[slot].push_back('{address: {slot[1:0], w[8:0]}, last: 1'b0,
                                          data: class_word(slot, wrong, w)});
      end
    end
    if ((faults & FAULT_TWICE) != 0) begin
      for (int w = 0; w < WORDS; w++) begin
        fill_slot_queue[slot].push_back('{address: {slot[1:0], w[8:0]}, last: (w == 511),
                                          data: class_word(slot, wrong, w)});
      end
    end
  endfunction

  // model of a slot, from the fill port's table
  function automatic void fill_taken(input fill_beat_t beat);
    int slot;
    int word;
    bit accepted;
    slot = beat.address[10:9];
    word = beat.address[8:0];
    accepted = 1'b0;
    if (slot_state[slot] == SLOT_AWAITING && word == slot_expected[slot]) begin
      if ((word < WORDS - 1 && !beat.last) || (word == WORDS - 1 && beat.last)) begin
        accepted = 1'b1;
      end
    end
    if (!accepted) begin
      saturating_increment(drop_count[slot]);
      return;
    end
    slot_data[slot][word] = beat.data;
    slot_expected[slot]++;
    if (word == WORDS - 1) begin
      slot_state[slot] = SLOT_FULL;
      if (neighbor_pending[slot]) begin
        neighbor_pending[slot] = 1'b0;
        start_pass(slot, 1'b1);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      for (int s = 0; s < PARTS; s++) begin
        fill_slot_queue[s].clear();
        page_requests[s].clear();
      end
    end else begin
      if (fill_valid_q && fill_ready === 1'b1) begin
        if (!core_in_reset) begin
          fill_taken(fill_beat_q);
          note_progress();
        end
        fill_valid_q <= 1'b0;
      end

      for (int s = 0; s < PARTS; s++) begin
        if (page_requests[s].size() > 0 && cycle >= page_due[s]) begin
          queue_page(s, page_requests[s].pop_front(), fill_fault[s]);
          fill_fault[s] = 0;
        end
      end

      if (!fill_valid_q || fill_ready === 1'b1) begin
        if ($urandom_range(99) >= fill_gap_percent) begin
          for (int i = 0; i < PARTS; i++) begin
            int s;
            s = (fill_next_slot + i) % PARTS;
            if (fill_slot_queue[s].size() > 0) begin
              fill_beat_q <= fill_slot_queue[s].pop_front();
              fill_valid_q <= 1'b1;
              fill_next_slot = (s + 1) % PARTS;
              break;
            end
          end
        end
      end
    end
  end

  // sense commands and streams
  always @(posedge clk) begin
    if (!rst_n) begin
      ch_valid_q <= '0;
      cmd_ready_q <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        sense_jobs[c].clear();
        sense_word_index[c] = 0;
        sense_sequence[c] = 0;
        pass_span[c].clear();
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        int part;
        part = c / 2;

        // command taken
        if (cmd_valid[c] === 1'b1 && cmd_ready_q[c] && !core_in_reset) begin
          note_progress();
          if (expected_commands[c].size() == 0) begin
            report_error($sformatf("unexpected command on channel %0d: op %0d pass %0d", c, cmd_op[c],
                                   cmd_pass[c]));
          end else if (expected_commands[c].peek(0) !== {cmd_op[c], cmd_pass[c]}) begin
            logic [4:0] expected;
            expected = expected_commands[c].peek(0);
            report_error($sformatf("command on channel %0d: op %0d pass %0d, expected op %0d pass %0d", c,
                                   cmd_op[c], cmd_pass[c], expected[4:3], expected[2:0]));
            void'(expected_commands[c].pop_front());
          end else begin
            void'(expected_commands[c].pop_front());
          end
          if (cmd_op[c] == OP_SENSE) begin
            sense_jobs[c].push_back(core_epoch * 4096 + sense_sequence[c]);
            sense_sequence[c]++;
          end else if (cmd_op[c] == OP_NEIGHBOR && c % 2 == 0) begin
            slot_state[part] = SLOT_AWAITING;
            slot_expected[part] = 0;
            page_requests[part].push_back(page_count);
            page_due[part] = cycle + page_delay[part];
            page_count++;
          end
        end

        if (command_block[c]) begin
          cmd_ready_q[c] <= 1'b0;
        end else begin
          cmd_ready_q[c] <= ($urandom_range(99) >= command_stall_percent[c]);
        end

        // sense word taken
        if (ch_valid_q[c] && ch_ready[c] === 1'b1) begin
          note_progress();
          if (sense_word_index[c] == 0) begin
            sense_first[c] = cycle;
          end
          sense_word_index[c]++;
          if (sense_word_index[c] == WORDS) begin
            sense_last[c] = cycle;
            pass_span[c].push_back(sense_first[c]);
            pass_span[c].push_back(sense_last[c]);
            void'(sense_jobs[c].pop_front());
            sense_word_index[c] = 0;
          end
          ch_valid_q[c] <= 1'b0;
        end

        if (!ch_valid_q[c] || ch_ready[c] === 1'b1) begin
          if (sense_jobs[c].size() > 0 && $urandom_range(99) >= sense_stall_percent[c]) begin
            ch_valid_q[c] <= 1'b1;
            ch_data_q[c] <= sense_word(part, c % 2, sense_jobs[c].peek(0), sense_word_index[c]);
          end else begin
            ch_valid_q[c] <= 1'b0;
          end
        end
      end

      // sense rate of each pass, from the first word on either stream to the last on both
      for (int p = 0; p < PARTS; p++) begin
        if (pass_span[2*p].size() >= 2 && pass_span[2*p+1].size() >= 2) begin
          int unsigned first;
          int unsigned last;
          first = pass_span[2*p].peek(0) < pass_span[2*p+1].peek(0) ? pass_span[2*p].peek(0) : pass_span[2*p+1].peek(0);
          last = pass_span[2*p].peek(1) > pass_span[2*p+1].peek(1) ? pass_span[2*p].peek(1) : pass_span[2*p+1].peek(1);
          if (measure_sense) begin
            sense_rate_sum += real'(WORDS * LANES) / real'(last - first + 1);
            sense_rate_count++;
            if (last - first + 1 > WORDS + PASS_SLACK_CYCLES) begin
              report_error($sformatf("partition %0d took a pass's %0d words in %0d cycles", p, WORDS,
                                     last - first + 1));
            end
          end
          repeat (2) void'(pass_span[2*p].pop_front());
          repeat (2) void'(pass_span[2*p+1].pop_front());
        end
      end
    end
  end

  // decoder: LLR words, weights and decisions
  fifo #(logic [15:0]) weight_queue [PARTS];
  fifo #(logic [15:0]) script [PARTS];
  bit hold_weights [PARTS];
  bit keep_weight_in_reset [PARTS];
  int script_delay_min = 2;
  int script_delay_max = 8;
  int script_wait [PARTS];
  int llr_mode [PARTS];
  int llr_low_left [PARTS];
  int llr_high_left [PARTS];
  logic [3:0] syn_valid_q = '0;
  logic [15:0] syn_weight_q [PARTS];
  logic [3:0] llr_ready_q = '0;

  assign syn_valid = syn_valid_q;
  assign llr_ready = llr_ready_q & {4{rst_n}};

  for (genvar p = 0; p < PARTS; p++) begin : g_weight
    assign syn_weight[p] = syn_weight_q[p];
  end

  function automatic void check_llr_word(input int part);
    pass_t pass;
    int word;
    logic [63:0] sense;
    logic [127:0] classes;
    logic [255:0] expected;
    if (pass_queue[part].size() == 0) begin
      report_error($sformatf("LLR word on port %0d with no pass running", part));
      return;
    end
    pass = pass_queue[part].peek(0);
    word = llr_word_index[part];
    sense = sense_pair(part, pass.serial, word);
    classes = pass.neighbor ? slot_data[part][word] : '0;
    expected = llr_update(llr_state[part][word], sense, classes, pass.table_words, pass.index, pass.neighbor);

    // A pass that started as a commit arrived may use either table, but only one of them throughout.
    if (pass.either) begin
      logic [255:0] other;
      other = llr_update(llr_state[part][word], sense, classes, pass.other_table, pass.index, pass.neighbor);
      if (llr_data[part] === other && llr_data[part] !== expected) begin
        pass.table_words = pass.other_table;
        pass.either = 1'b0;
        expected = other;
        commit_races_new++;
        race_took_new[part] = 1'b1;
      end else if (llr_data[part] === expected && llr_data[part] !== other) begin
        pass.either = 1'b0;
        commit_races_old++;
      end
      pass_queue[part].set_front(pass);
    end
    if (!llr_in_range(llr_data[part])) begin
      report_error($sformatf("LLR outside -7..+7 on port %0d, pass %0d word %0d", part, pass.index, word));
    end
    if (llr_data[part] !== expected) begin
      report_error($sformatf("LLR port %0d pass %0d%s word %0d: got %h expected %h", part, pass.index,
                             pass.neighbor ? " (neighbor)" : "", word, llr_data[part], expected));
    end
    if (llr_last[part] !== (word == WORDS - 1)) begin
      report_error($sformatf("llr_last on port %0d is %b at word %0d", part, llr_last[part], word));
    end
    llr_state[part][word] = expected;
    checked_words++;
    llr_word_index[part]++;
    if (llr_word_index[part] == WORDS) begin
      llr_word_index[part] = 0;
      void'(pass_queue[part].pop_front());
      if (pass_queue[part].size() == 0) begin
        sched_state[part] = STATE_WAIT_WEIGHT;
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      // LLR words
      if (llr_valid[p] === 1'b1 && llr_ready_q[p] && rst_n && !core_in_reset) begin
        note_progress();
        check_llr_word(p);
      end
      case (llr_mode[p])
        1: begin
          if (llr_high_left[p] > 0) begin
            llr_high_left[p]--;
            llr_ready_q[p] <= 1'b1;
          end else begin
            llr_high_left[p] = $urandom_range(8, 1);
            llr_ready_q[p] <= 1'b0;
          end
        end
        2: begin
          if (llr_low_left[p] > 0) begin
            llr_low_left[p]--;
            llr_ready_q[p] <= 1'b0;
          end else if (llr_high_left[p] > 0) begin
            llr_high_left[p]--;
            llr_ready_q[p] <= 1'b1;
          end else begin
            llr_low_left[p] = $urandom_range(20, 1);
            llr_high_left[p] = $urandom_range(20, 1);
            llr_ready_q[p] <= 1'b0;
          end
        end
        default: llr_ready_q[p] <= 1'b1;
      endcase

      // decisions
      if (!rst_n || core_in_reset) begin
        decision_queue[p].clear();
      end else if (decision_queue[p].size() > 0 && decision_queue[p].peek(0).due == cycle) begin
        if (dec_valid[p] !== 1'b1) begin
          report_error($sformatf("no decision on port %0d in the cycle after the weight's register", p));
        end else if (dec_code[p] !== decision_queue[p].peek(0).code) begin
          report_error($sformatf("decision on port %0d: code %0d, expected %0d", p, dec_code[p],
                                 decision_queue[p].peek(0).code));
        end
        checked_decisions++;
        void'(decision_queue[p].pop_front());
      end else if (dec_valid[p] === 1'b1) begin
        report_error($sformatf("decision on port %0d (code %0d) that no accepted weight asked for", p,
                               dec_code[p]));
      end

      // weights
      if (!rst_n && !keep_weight_in_reset[p]) begin
        syn_valid_q[p] <= 1'b0;
        weight_queue[p].clear();
        script[p].clear();
        script_wait[p] = -1;
      end else begin
        if (syn_valid_q[p] && syn_ready[p] === 1'b1) begin
          note_progress();
          if (core_in_reset) begin
            if (cycle - reset_assert_cycle >= RESET_ENTRY_CYCLES) begin
              report_error($sformatf("weight taken on port %0d during core reset", p));
            end
          end else begin
            weight_taken(p, syn_weight_q[p]);
          end
          syn_valid_q[p] <= 1'b0;
          if (weight_queue[p].size() > 0) begin
            syn_valid_q[p] <= 1'b1;
            syn_weight_q[p] <= weight_queue[p].pop_front();
          end
        end else if (!syn_valid_q[p] && weight_queue[p].size() > 0) begin
          syn_valid_q[p] <= 1'b1;
          syn_weight_q[p] <= weight_queue[p].pop_front();
        end

        // the decoder's next weight, once the partition waits for one
        if (rst_n && !core_in_reset && !hold_weights[p] && script[p].size() > 0 && weight_queue[p].size() == 0
            && !syn_valid_q[p] && sched_state[p] != STATE_BUSY && decision_queue[p].size() == 0) begin
          if (script_wait[p] < 0) begin
            script_wait[p] = $urandom_range(script_delay_max, script_delay_min);
          end
          if (script_wait[p] == 0) begin
            weight_queue[p].push_back(script[p].pop_front());
            script_wait[p] = -1;
          end else begin
            script_wait[p]--;
          end
        end else begin
          script_wait[p] = -1;
        end
      end
    end
  end

  // ring host
  typedef struct {
    bit write;
    int address;
    logic [15:0] data;
    int tag;
  } ring_op_t;

  fifo #(ring_op_t) ring_pending [RING_NODES];
  fifo #(ring_op_t) ring_inflight [RING_NODES];
  bit ring_awaiting [RING_NODES];
  ring_op_t ring_await_op [RING_NODES];
  bit ring_burst [RING_NODES];
  logic [15:0] ring_result [int];
  int ring_next_tag = 0;
  int ring_min_gap = 0;
  int ring_gap_random = 0;
  logic [15:0] ring_raw [$];
  logic [15:0] ring_sent_word [64];
  int ring_sent_kind [64];
  int ring_sent_node [64];
  int unsigned ring_cycle = 0;
  int ring_quiet = 0;
  int ring_receive_state = RECEIVE_ANY;
  int ring_receive_node;
  bit ring_receive_taken;
  int ring_answer_node;
  int ring_answer_address;
  bit ring_sending_data = 1'b0;
  logic [15:0] ring_sending_word;
  int ring_sending_node;
  int ring_gap = 0;
  int ring_gap_needed = 0;
  int ring_frames_in_row = 0;
  int ring_next_node = 0;
  int ring_resets = 0;

  // table write frames that came back taken, which the pin checks compare with the writes made
  int table_writes_taken [PARTS][16];

  logic [15:0] ring_in_q = '0;
  bit ring_trace = 1'b0;

  initial begin
    ring_trace = $test$plusargs("ring_trace");
  end

  assign ring_in = ring_in_q;

  // model registers follow writes once the node has taken them
  function automatic void ring_write_done(input int node, input ring_op_t op);
    if (node == 0) begin
      case (op.address)
        REG_STOP_THRESHOLD: stop_threshold = op.data;
        REG_NBR_THRESHOLD: nbr_threshold = op.data;
        REG_PASS_LIMIT: pass_limit = op.data & 16'h000F;
        default: ;
      endcase
    end else if (op.address < 16) begin
      shadow_table[node-1][op.address] = op.data;
      table_writes_taken[node-1][op.address]++;
    end else if (op.address == REG_TABLE_COMMIT) begin
      commit_written[node-1] = 1'b1;
    end
    ring_result[op.tag] = op.data;
  endfunction

  function automatic void ring_frame_returned(input int node, input bit taken);
    ring_op_t op;
    if (ring_inflight[node].size() == 0) begin
      report_error($sformatf("frame for node %0d returned that the host never sent", node));
      return;
    end
    op = ring_inflight[node].pop_front();
    checked_frames++;
    if (!taken) begin
      ring_pending[node].push_front(op);
    end else if (op.write) begin
      ring_write_done(node, op);
    end else begin
      ring_awaiting[node] = 1'b1;
      ring_await_op[node] = op;
    end
  endfunction

  function automatic void ring_answer(input int node, input int address, input logic [15:0] data);
    if (node >= RING_NODES || !ring_awaiting[node] || ring_await_op[node].address != address) begin
      report_error($sformatf("answer from node %0d address %03h that no read asked for", node, address));
      return;
    end
    ring_awaiting[node] = 1'b0;
    ring_result[ring_await_op[node].tag] = data;
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    int returned;
    int kind;
    logic [15:0] word;

    ring_cycle <= ring_cycle + 1;
    slot = ring_cycle % 64;
    word = ring_out;
    if (ring_trace) begin
      $display("%0t ring %0d in %04h out %04h", $time, ring_cycle, ring_in, ring_out);
    end

    if (!ring_rst_n) begin
      // frames in flight are lost; the host sends them again after the quiet time
      for (int n = 0; n < RING_NODES; n++) begin
        while (ring_inflight[n].size() > 0) begin
          ring_pending[n].push_front(ring_inflight[n].pop_back());
        end
        if (ring_awaiting[n]) begin
          ring_pending[n].push_front(ring_await_op[n]);
          ring_awaiting[n] = 1'b0;
        end
      end
      for (int i = 0; i < 64; i++) begin
        ring_sent_kind[i] = SENT_UNCHECKED;
      end
      ring_receive_state = RECEIVE_ANY;
      ring_sending_data = 1'b0;
      ring_quiet = 0;
    end else begin
      if (ring_quiet <= RING_RESET_QUIET) begin
        ring_quiet++;
      end

      // word returned on ring_out, sent RING_LATENCY cycles before the cycle just ended
      if (ring_cycle >= RING_LATENCY + 1) begin
        returned = (ring_cycle - RING_LATENCY - 1) % 64;
        kind = ring_sent_kind[returned];
        if (ring_receive_state == RECEIVE_ANSWER_DATA && kind != SENT_IDLE) begin
          report_error("an answer's data word replaced a word of the host's frame");
          ring_receive_state = RECEIVE_ANY;
        end
        case (kind)
          SENT_COMMAND: begin
            if ((word & ~16'h4000) !== ring_sent_word[returned]) begin
              report_error($sformatf("command word %04h returned as %04h", ring_sent_word[returned], word));
            end
            ring_receive_node = ring_sent_node[returned];
            ring_receive_taken = word[14];
            ring_receive_state = RECEIVE_FRAME_DATA;
          end
          SENT_DATA: begin
            if (word !== ring_sent_word[returned]) begin
              report_error($sformatf("data word %04h returned as %04h", ring_sent_word[returned], word));
            end
            if (ring_receive_state == RECEIVE_FRAME_DATA) begin
              ring_frame_returned(ring_receive_node, ring_receive_taken);
            end
            ring_receive_state = RECEIVE_ANY;
          end
          SENT_IDLE: begin
            if (ring_receive_state == RECEIVE_ANSWER_DATA) begin
              ring_answer(ring_answer_node, ring_answer_address, word);
              ring_receive_state = RECEIVE_ANY;
            end else if ($isunknown(word)) begin
              report_error($sformatf("ring_out is unknown (%04h)", word));
            end else if (word[15]) begin
              if (!word[13]) begin
                report_error($sformatf("frame %04h in place of an idle word is not an answer", word));
              end else begin
                ring_answer_node = word[12:10];
                ring_answer_address = word[8:0];
                ring_receive_state = RECEIVE_ANSWER_DATA;
              end
            end
          end
          default: ring_receive_state = RECEIVE_ANY;
        endcase
      end
    end

    // word for the next ring cycle
    ring_sent_kind[slot] = SENT_UNCHECKED;
    ring_sent_word[slot] = 16'h0000;
    if (ring_raw.size() > 0) begin
      ring_sent_word[slot] = ring_raw.pop_front();
    end else if (!ring_rst_n || ring_quiet <= RING_RESET_QUIET) begin
      ring_sending_data = 1'b0;
    end else if (ring_sending_data) begin
      ring_sent_word[slot] = ring_sending_word;
      ring_sent_kind[slot] = SENT_DATA;
      ring_sent_node[slot] = ring_sending_node;
      ring_sending_data = 1'b0;
      ring_gap = 0;
    end else begin
      int chosen;
      bit read_outstanding;
      chosen = -1;
      read_outstanding = 1'b0;
      for (int n = 0; n < RING_NODES; n++) begin
        read_outstanding |= ring_awaiting[n];
        for (int i = 0; i < ring_inflight[n].size(); i++) begin
          read_outstanding |= !ring_inflight[n].peek(i).write;
        end
      end
      // two idle words after at most eight frames, so that an answer can get in
      if (ring_gap >= 2) begin
        ring_frames_in_row = 0;
      end
      if (ring_gap >= ring_gap_needed && !(read_outstanding && ring_frames_in_row >= 8)) begin
        for (int i = 0; i < RING_NODES; i++) begin
          int n;
          n = (ring_next_node + i) % RING_NODES;
          if (ring_pending[n].size() > 0 && !ring_awaiting[n]) begin
            if (ring_inflight[n].size() == 0 || (ring_burst[n] && ring_pending[n].peek(0).write)) begin
              chosen = n;
              break;
            end
          end
        end
      end
      if (chosen >= 0) begin
        ring_op_t op;
        op = ring_pending[chosen].pop_front();
        ring_inflight[chosen].push_back(op);
        ring_sent_word[slot] = ring_command(chosen, op.write, op.address);
        ring_sent_kind[slot] = SENT_COMMAND;
        ring_sent_node[slot] = chosen;
        ring_sending_data = 1'b1;
        ring_sending_word = op.write ? op.data : 16'h0000;
        ring_sending_node = chosen;
        ring_next_node = (chosen + 1) % RING_NODES;
        ring_gap_needed = ring_min_gap + (ring_gap_random > 0 ? $urandom_range(ring_gap_random) : 0);
        ring_frames_in_row++;
      end else begin
        ring_sent_kind[slot] = SENT_IDLE;
        ring_gap++;
      end
    end
    ring_in_q <= ring_sent_word[slot];
  end

  // ring access tasks
  function automatic int ring_post(input int node, input bit write, input int address, input logic [15:0] data);
    ring_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.tag = ring_next_tag;
    ring_next_tag++;
    ring_pending[node].push_back(op);
    return op.tag;
  endfunction

  task automatic ring_wait(input int tag, output logic [15:0] data);
    int unsigned start;
    start = ring_cycle;
    while (!ring_result.exists(tag)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 3000) begin
        report_error($sformatf("ring access %0d did not finish", tag));
        $display("BENCH FAIL");
        $finish;
      end
    end
    data = ring_result[tag];
    ring_result.delete(tag);
    note_progress();
  endtask

  task automatic ring_write(input int node, input int address, input logic [15:0] data);
    logic [15:0] ignored;
    ring_wait(ring_post(node, 1'b1, address, data), ignored);
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] data);
    ring_wait(ring_post(node, 1'b0, address, 16'h0000), data);
  endtask

  function automatic bit expected_register(input int node, input int address, output logic [15:0] value);
    value = 16'h0000;
    if (!register_mapped(node, address)) begin
      return 1'b1;
    end
    if (node == 0) begin
      case (address)
        REG_STOP_THRESHOLD: value = stop_threshold;
        REG_NBR_THRESHOLD: value = nbr_threshold;
        REG_PASS_LIMIT: value = pass_limit;
        default: begin
          if (address >= REG_FILL_DROPS) begin
            value = drop_count[address - REG_FILL_DROPS];
          end else begin
            value = stray_count[address - REG_STRAY_WEIGHTS];
          end
        end
      endcase
      return 1'b1;
    end
    if (address < 16) begin
      value = shadow_table[node-1][address];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_register(input int node, input int address);
    logic [15:0] value;
    logic [15:0] expected;
    ring_read(node, address, value);
    if (expected_register(node, address, expected) && value !== expected) begin
      report_error($sformatf("node %0d register %03h reads %04h, expected %04h", node, address, value, expected));
    end
  endtask

  task automatic check_value(input int node, input int address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(node, address, value);
    if (value !== expected) begin
      report_error($sformatf("node %0d register %03h reads %04h, expected %04h", node, address, value, expected));
    end
  endtask

  // every register of every node, all reads in flight together
  task automatic check_all_registers();
    int tags [$];
    int nodes [$];
    int addresses [$];
    logic [15:0] value;
    logic [15:0] expected;
    for (int a = 0; a < 12; a++) begin
      tags.push_back(ring_post(0, 1'b0, a, 16'h0));
      nodes.push_back(0);
      addresses.push_back(a);
    end
    for (int n = 1; n < RING_NODES; n++) begin
      for (int a = 0; a < 16; a++) begin
        tags.push_back(ring_post(n, 1'b0, a, 16'h0));
        nodes.push_back(n);
        addresses.push_back(a);
      end
      tags.push_back(ring_post(n, 1'b0, 'h013, 16'h0));
      nodes.push_back(n);
      addresses.push_back('h013);
    end
    tags.push_back(ring_post(0, 1'b0, 'h1FF, 16'h0));
    nodes.push_back(0);
    addresses.push_back('h1FF);
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
      if (expected_register(nodes[i], addresses[i], expected) && value !== expected) begin
        report_error($sformatf("node %0d register %03h reads %04h, expected %04h", nodes[i], addresses[i], value,
                               expected));
      end
    end
  endtask

  // test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit part_quiet(input int p);
    return script[p].size() == 0 && weight_queue[p].size() == 0 && !syn_valid_q[p] && sched_state[p] != STATE_BUSY
           && decision_queue[p].size() == 0 && pass_queue[p].size() == 0 && fill_slot_queue[p].size() == 0
           && page_requests[p].size() == 0 && sense_jobs[2*p].size() == 0 && sense_jobs[2*p+1].size() == 0;
  endfunction

  task automatic wait_quiet(input int limit);
    int unsigned start;
    bit quiet;
    start = cycle;
    do begin
      @(posedge clk);
      quiet = fill_valid_q == 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        quiet &= part_quiet(p);
      end
      if (cycle - start > limit) begin
        for (int p = 0; p < PARTS; p++) begin
          $display("partition %0d: state %0d script %0d passes %0d word %0d fill %0d jobs %0d/%0d", p,
                   sched_state[p], script[p].size(), pass_queue[p].size(), llr_word_index[p],
                   fill_slot_queue[p].size(), sense_jobs[2*p].size(), sense_jobs[2*p+1].size());
        end
        report_error("traffic did not finish in time");
        $display("BENCH FAIL");
        $finish;
      end
    end while (!quiet);
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected_commands[c].size() != 0) begin
        report_error($sformatf("channel %0d still expects %0d commands", c, expected_commands[c].size()));
      end
    end
  endtask

  task automatic wait_llr_word(input int p, input int word);
    while (!(pass_queue[p].size() > 0 && llr_word_index[p] >= word)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pass_word(input int p, input int index, input int word);
    while (!(pass_queue[p].size() > 0 && pass_queue[p].peek(0).index == index && llr_word_index[p] >= word)) begin
      @(posedge clk);
    end
  endtask

  function automatic table_t random_table(input bit minus_eight_in_pass_zero);
    table_t table_words;
    for (int k = 0; k < 16; k++) begin
      table_words[k] = $urandom();
    end
    if (minus_eight_in_pass_zero) begin
      table_words[0] = 16'h8888;
      table_words[1][3:0] = 4'h8;
      table_words[1][11:8] = 4'h8;
    end
    return table_words;
  endfunction

  task automatic write_table(input int p, input table_t table_words);
    int tags [16];
    logic [15:0] ignored;
    for (int k = 0; k < 16; k++) begin
      tags[k] = ring_post(p + 1, 1'b1, REG_TABLE + k, table_words[k]);
    end
    for (int k = 0; k < 16; k++) begin
      ring_wait(tags[k], ignored);
    end
  endtask

  // Weights are held while a commit is outstanding, so the model knows which table each pass uses.
  task automatic commit_table(input int p, input bit expect_busy);
    logic [15:0] value;
    int reads;
    bit seen_busy;
    while (neighbor_pending[p]) begin
      @(posedge clk);
    end
    hold_weights[p] = 1'b1;
    ring_write(p + 1, REG_TABLE_COMMIT, 16'h0001);
    reads = 0;
    seen_busy = 1'b0;
    do begin
      ring_read(p + 1, REG_TABLE_COMMIT, value);
      reads++;
      if (value[0]) begin
        seen_busy = 1'b1;
      end
      if (value[15:1] !== 15'd0) begin
        report_error($sformatf("TABLE_COMMIT of partition %0d reads %04h", p, value));
      end
      if (reads > 400) begin
        report_error($sformatf("TABLE_COMMIT of partition %0d never cleared", p));
        break;
      end
    end while (value[0] !== 1'b0);
    if (expect_busy && !seen_busy) begin
      report_error($sformatf("TABLE_COMMIT of partition %0d read 0 while a pass was running", p));
    end
    working_table[p] = shadow_table[p];
    commit_written[p] = 1'b0;
    hold_weights[p] = 1'b0;
  endtask

  // The weight follows the commit's command word by a chosen number of cycles, so that the copy
  // and the pass start meet in some round.
  task automatic commit_race(input int p, input int delay);
    logic [15:0] value;
    logic [15:0] word;
    int tag;
    int busy_reads;
    for (int k = 0; k < 2; k++) begin
      word = $urandom();
      word[3:0] = working_table[p][k][3:0] ^ 4'h5;
      ring_write(p + 1, REG_TABLE + k, word);
    end
    commit_racing[p] = 1'b1;
    race_took_new[p] = 1'b0;
    tag = ring_post(p + 1, 1'b1, REG_TABLE_COMMIT, 16'h0001);
    while (ring_inflight[p + 1].size() == 0) begin
      @(posedge clk);
    end
    repeat (delay) @(posedge clk);
    weight_queue[p].push_back(16'd500);
    ring_wait(tag, value);
    busy_reads = 0;
    do begin
      ring_read(p + 1, REG_TABLE_COMMIT, value);
      if (value[0] === 1'b1) begin
        busy_reads++;
      end
    end while (value[0] !== 1'b0);
    working_table[p] = shadow_table[p];
    commit_racing[p] = 1'b0;
    while (sched_state[p] != STATE_WAIT_WEIGHT) begin
      @(posedge clk);
    end

    // A pass on the new table means that the copy was made by its start, and every read that
    // follows the commit's access finds it done.
    if (race_took_new[p] && busy_reads > 0) begin
      report_error($sformatf("TABLE_COMMIT of partition %0d read 1 after the copy that its pass used", p));
    end
    weight_queue[p].push_back(16'd20);
    while (sched_state[p] != STATE_IDLE || decision_queue[p].size() > 0) begin
      @(posedge clk);
    end
  endtask

  // The earliest pass start that takes the new table is the one in the cycle after the commit's
  // access. A search over the weight's delay finds that start on each partition, wherever the
  // clocks' phase puts it, and races it again until the races on either side of it agree.
  task automatic commit_boundary(input int p, output int boundary);
    int early;
    int late;
    int middle;
    int tries;
    boundary = -1;
    early = 0;
    late = COMMIT_SEARCH_CYCLES;
    commit_race(p, early);
    if (race_took_new[p]) begin
      report_error($sformatf("partition %0d took the new table with the weight sent beside its commit", p));
      return;
    end
    commit_race(p, late);
    if (!race_took_new[p]) begin
      report_error($sformatf("partition %0d kept the old table with the weight %0d cycles after its commit", p,
                             late));
      return;
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      commit_race(p, middle);
      if (race_took_new[p]) begin
        late = middle;
      end else begin
        early = middle;
      end
    end
    for (tries = 0; tries < 4; tries++) begin
      commit_race(p, late);
      if (!race_took_new[p]) begin
        early = late;
        late++;
        continue;
      end
      commit_race(p, early);
      if (race_took_new[p]) begin
        late = early;
        early--;
        continue;
      end
      boundary = late;
      return;
    end
    report_error($sformatf("the first pass start on the new table of partition %0d did not settle", p));
  endtask

  task automatic write_thresholds(input logic [15:0] stop, input logic [15:0] nbr, input logic [15:0] limit);
    int tags [3];
    logic [15:0] ignored;
    tags[0] = ring_post(0, 1'b1, REG_STOP_THRESHOLD, stop);
    tags[1] = ring_post(0, 1'b1, REG_NBR_THRESHOLD, nbr);
    tags[2] = ring_post(0, 1'b1, REG_PASS_LIMIT, limit);
    for (int i = 0; i < 3; i++) begin
      ring_wait(tags[i], ignored);
    end
    // a read behind the writes on the same crossing makes sure that the core holds them
    check_register(0, REG_PASS_LIMIT);
  endtask

  task automatic configure();
    write_thresholds(16'd100, 16'd1000, 16'd4);
    for (int p = 0; p < PARTS; p++) begin
      write_table(p, random_table(1'b1));
    end
    for (int p = 0; p < PARTS; p++) begin
      commit_table(p, 1'b0);
    end
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    repeat (20) @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_in_reset = 1'b0;
    powered_up = 1'b1;
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(RING_RESET_QUIET + 2);
  endtask

  // workload codewords: a neighbor read first, then soft passes and a late neighbor read
  task automatic load_workload_scripts();
    for (int p = 0; p < PARTS; p++) begin
      script[p].load('{16'd2000, 16'd500, 16'd50, 16'd500, 16'd500, 16'd2000, 16'd50});
    end
  endtask

  task automatic read_latency_figures(input bit print_figures);
    logic [15:0] value;
    int longest;
    int shortest;
    longest = -1;
    shortest = 99;
    for (int p = 0; p < PARTS; p++) begin
      ring_read(p + 1, REG_AGG_LATENCY, value);
      if (neighbor_passes[p] == 0) begin
        if (value !== AGG_LATENCY_RESET) begin
          report_error($sformatf("AGG_LATENCY of partition %0d reads %04h with no neighbor pass", p, value));
        end
      end else begin
        if (value[15:8] !== 8'd0 || value[7:4] > value[3:0]) begin
          report_error($sformatf("AGG_LATENCY of partition %0d reads %04h", p, value));
        end
        if (value[3:0] != AGG_LATENCY_CYCLES || value[7:4] != AGG_LATENCY_CYCLES) begin
          report_error($sformatf("aggressor latency of partition %0d is %0d to %0d cycles, expected %0d", p,
                                 value[7:4], value[3:0], AGG_LATENCY_CYCLES));
        end
        if (int'(value[3:0]) > longest) begin
          longest = value[3:0];
        end
        if (int'(value[7:4]) < shortest) begin
          shortest = value[7:4];
        end
      end
    end
    if (print_figures) begin
      if (longest < 0) begin
        report_error("no partition measured an aggressor latency");
      end else begin
        $display("FIGURE agg_latency_cycles %0d", longest);
        $display("FIGURE agg_latency_spread_cycles %0d", longest - shortest);
      end
    end
  endtask

  // tests
  task automatic test_workload();
    load_workload_scripts();
    measure_sense = 1'b1;
    wait_quiet(60000);
    measure_sense = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if (codewords_closed[p] != 2 || neighbor_passes[p] != 3) begin
        report_error($sformatf("partition %0d closed %0d codewords with %0d neighbor passes", p,
                               codewords_closed[p], neighbor_passes[p]));
      end
    end
    if (sense_rate_count == 0) begin
      report_error("no pass was measured");
    end else begin
      $display("FIGURE sense_bits_per_cycle %0.2f", sense_rate_sum / sense_rate_count);
    end
    read_latency_figures(1'b1);
    check_all_registers();
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    int tag;
    load_workload_scripts();
    wait_llr_word(0, 250);
    while (page_requests[1].size() == 0 && fill_slot_queue[1].size() == 0 && !neighbor_pending[1]) begin
      @(posedge clk);
    end
    wait_cycles(40);

    // ring accesses that are taken during the reset and performed after it
    tag = ring_post(1, 1'b1, REG_TABLE + 5, shadow_table[0][5]);
    core_reset_pulse(30);

    // an access in the first cycle after the reset on the weight and fill ports
    weight_queue[0].push_back(16'd500);
    fill_slot_queue[2].push_back('{address: {2'd2, 9'd0}, last: 1'b0, data: 128'h1});
    wait_cycles(RESET_READY_CYCLES + 4);
    ring_wait(tag, value);
    if (syn_valid_q[0] || fill_valid_q) begin
      report_error("a transfer offered after the core reset was not taken");
    end
    check_value(1, REG_AGG_LATENCY, AGG_LATENCY_RESET);
    script[0].load('{16'd2000, 16'd50});
    for (int p = 1; p < PARTS; p++) begin
      script[p].load('{16'd500, 16'd2000, 16'd50});
    end
    wait_quiet(30000);
    check_all_registers();
    read_latency_figures(1'b0);
    if (codewords_closed[0] != 1) begin
      report_error($sformatf("partition 0 closed %0d codewords after the reset", codewords_closed[0]));
    end

    ring_across_core_reset(40);
    check_all_registers();
  endtask

  // Every node takes a frame during a core reset and performs it after the reset. The reset starts
  // just after a ring edge and its length steps by one core cycle a round, so over the rounds the
  // access meets the ring side's request in every phase of two ring cycles.
  task automatic ring_across_core_reset(input int rounds);
    int tags [$];
    int nodes [$];
    int addresses [$];
    logic [15:0] value;
    logic [15:0] expected;
    for (int round = 0; round < rounds; round++) begin
      @(posedge ring_clk);
      #1.0;
      fork
        core_reset_pulse(300 + round);
        begin
          for (int n = 0; n < RING_NODES; n++) begin
            int address;
            address = n == 0 ? REG_NBR_THRESHOLD : REG_TABLE + (round + n) % 16;
            nodes.push_back(n);
            addresses.push_back(address);
            if ((round + n) % 2 == 0) begin
              void'(expected_register(n, address, expected));
              tags.push_back(ring_post(n, 1'b1, address, expected ^ (16'h0101 << (round % 8))));
            end else begin
              tags.push_back(ring_post(n, 1'b0, address, 16'h0000));
            end
          end
          foreach (tags[i]) begin
            while (!ring_result.exists(tags[i]) && !ring_awaiting[nodes[i]]) begin
              @(posedge ring_clk);
            end
          end
          if (!core_in_reset) begin
            report_error($sformatf("round %0d: the frames were not all taken during the core reset", round));
          end
        end
      join
      foreach (tags[i]) begin
        ring_wait(tags[i], value);
        if ((round + nodes[i]) % 2 == 1 && expected_register(nodes[i], addresses[i], expected)
            && value !== expected) begin
          report_error($sformatf("node %0d register %03h answered %04h across a core reset, expected %04h",
                                 nodes[i], addresses[i], value, expected));
        end
      end
      foreach (nodes[i]) begin
        check_register(nodes[i], addresses[i]);
      end
      tags.delete();
      nodes.delete();
      addresses.delete();
    end
  endtask

  task automatic test_ring_reset();
    int tags [$];
    logic [15:0] value;
    load_workload_scripts();
    wait_llr_word(2, 100);

    // reads and writes in flight when the ring reset comes
    for (int n = 0; n < RING_NODES; n++) begin
      tags.push_back(ring_post(n, 1'b0, REG_TABLE + 3, 16'h0));
      tags.push_back(ring_post(n, 1'b1, n == 0 ? REG_STOP_THRESHOLD : REG_TABLE + 7,
                               n == 0 ? stop_threshold : shadow_table[n-1][7]));
    end
    wait_ring_cycles(7);
    #1.3;
    ring_rst_n = 1'b0;
    ring_resets++;
    wait_ring_cycles(5);
    #3.3;
    ring_rst_n = 1'b1;

    // the first allowed cycle after the release carries a frame
    tags.push_back(ring_post(3, 1'b0, REG_TABLE + 9, 16'h0));
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
    end
    wait_quiet(40000);
    check_all_registers();
    read_latency_figures(1'b0);
    for (int p = 0; p < PARTS; p++) begin
      if (codewords_closed[p] != 2) begin
        report_error($sformatf("partition %0d closed %0d codewords across the ring reset", p, codewords_closed[p]));
      end
    end
  endtask

  task automatic test_backpressure();
    ring_gap_random = 3;
    for (int c = 0; c < CHANNELS; c++) begin
      sense_stall_percent[c] = 30;
      command_stall_percent[c] = 50;
    end
    fill_gap_percent = 30;
    for (int p = 0; p < PARTS; p++) begin
      llr_mode[p] = 1;
      script[p].load('{16'd2000, 16'd500, 16'd50});
    end
    wait_quiet(60000);
    for (int p = 0; p < PARTS; p++) begin
      llr_mode[p] = 2;
      script[p].load('{16'd500, 16'd2000, 16'd500, 16'd50});
    end
    wait_quiet(80000);
    check_all_registers();
  endtask

  task automatic test_registers();
    logic [15:0] value;
    int tags [$];

    // frames separated by single idle words, a read of a register in every node
    ring_min_gap = 1;
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < RING_NODES; n++) begin
        tags.push_back(ring_post(n, 1'b1, n == 0 ? REG_NBR_THRESHOLD : REG_TABLE + round,
                                 16'h9F21 ^ (16'(n) << 4) ^ 16'(round)));
        tags.push_back(ring_post(n, 1'b0, n == 0 ? REG_NBR_THRESHOLD : REG_TABLE + round, 16'h0));
        tags.push_back(ring_post(n, 1'b0, n == 0 ? REG_STRAY_WEIGHTS + round : REG_STATUS, 16'h0));
      end
      foreach (tags[i]) begin
        ring_wait(tags[i], value);
        if (i % 3 == 1 && value !== (16'h9F21 ^ (16'(i / 3) << 4) ^ 16'(round))) begin
          report_error($sformatf("read-back of frame %0d in round %0d gave %04h", i, round, value));
        end
      end
      tags.delete();
    end
    ring_min_gap = 0;

    // sixteen back-to-back table writes to every partition at once, then a read-back
    for (int n = 1; n < RING_NODES; n++) begin
      table_t burst_table;
      burst_table = random_table(1'b0);
      ring_burst[n] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        tags.push_back(ring_post(n, 1'b1, REG_TABLE + k, burst_table[k]));
      end
    end
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
    end
    tags.delete();
    for (int n = 1; n < RING_NODES; n++) begin
      ring_burst[n] = 1'b0;
    end
    check_all_registers();

    // two writes to one register in a row end with the later value
    tags.push_back(ring_post(0, 1'b1, REG_STOP_THRESHOLD, 16'h1234));
    tags.push_back(ring_post(0, 1'b1, REG_STOP_THRESHOLD, 16'h0077));
    tags.push_back(ring_post(2, 1'b1, REG_TABLE + 15, 16'hAAAA));
    tags.push_back(ring_post(2, 1'b1, REG_TABLE + 15, 16'h5555));
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
    end
    tags.delete();
    check_value(0, REG_STOP_THRESHOLD, 16'h0077);
    check_value(2, REG_TABLE + 15, 16'h5555);

    // pass limit keeps bits 3:0, read-only and unmapped registers ignore writes
    ring_write(0, REG_PASS_LIMIT, 16'hFFF9);
    check_value(0, REG_PASS_LIMIT, 16'h0009);
    ring_write(0, REG_STRAY_WEIGHTS + 1, 16'h0033);
    ring_write(0, REG_FILL_DROPS + 2, 16'h0044);
    ring_write(0, 'h003, 16'h0055);
    ring_write(3, REG_STATUS, 16'h001F);
    ring_write(3, REG_AGG_LATENCY, 16'h0011);
    ring_write(4, 'h0A0, 16'hBEEF);
    check_value(0, 'h003, 16'h0000);
    check_value(3, REG_STATUS, 16'h0000);
    check_value(3, REG_AGG_LATENCY, AGG_LATENCY_RESET);
    check_value(4, 'h0A0, 16'h0000);
    check_value(4, REG_TABLE_COMMIT, 16'h0000);

    // random values everywhere, then a read-back of every register
    ring_gap_random = 2;
    for (int n = 1; n < RING_NODES; n++) begin
      write_table(n - 1, random_table(1'b0));
    end
    write_thresholds(16'd90, 16'd900, 16'd3);
    check_all_registers();
    ring_gap_random = 0;

    // one neighbor codeword on the south-east partition, then its status and latency
    for (int p = 0; p < PARTS; p++) begin
      commit_table(p, 1'b0);
    end
    script[3].load('{16'd2000, 16'd500, 16'd20});
    wait_quiet(20000);
    ring_read(4, REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      report_error($sformatf("STATUS of partition 3 reads %04h with no pass running", value));
    end
    read_latency_figures(1'b0);
    check_all_registers();
  endtask

  task automatic test_decisions();
    logic [15:0] value;

    // pass limit with a weight under the stop threshold, weights at both thresholds
    write_thresholds(16'd100, 16'd1000, 16'd2);
    script[0].load('{16'd500, 16'd500, 16'd50, 16'd500, 16'd500, 16'd500, 16'd1000, 16'd1000, 16'd100});
    // eight passes when the limit reads above 8
    script[1].load('{16'd101});
    // strays come later on partition 2
    script[3].load('{16'd999, 16'hFFFF, 16'd101});
    wait_quiet(30000);
    write_thresholds(16'd100, 16'd1000, 16'd12);
    script[1].load('{16'd101, 16'd101, 16'd101, 16'd101, 16'd101, 16'd101, 16'd101, 16'd101, 16'd101});
    script[0].load('{16'd1000, 16'd1000, 16'd1000, 16'd0});

    // a weight while a pass runs
    script[2].load('{16'd500});
    wait_llr_word(2, 200);
    weight_queue[2].push_back(16'd60);
    wait_quiet(40000);

    // a weight while a command waits for cmd_ready
    command_block[4] = 1'b1;
    script[2].load('{16'd20, 16'd700});
    while (expected_commands[4].size() == 0) begin
      @(posedge clk);
    end
    wait_cycles(12);
    weight_queue[2].push_back(16'd61);
    wait_cycles(30);
    command_block[4] = 1'b0;
    wait_quiet(20000);

    // a weight while the neighbor page is awaited, and one the cycle after the last LLR word
    page_delay[2] = 300;
    script[2].load('{16'd5000});
    while (slot_state[2] != SLOT_AWAITING) begin
      @(posedge clk);
    end
    wait_cycles(100);
    weight_queue[2].push_back(16'd62);
    while (!(llr_word_index[2] == WORDS - 1)) begin
      @(posedge clk);
    end
    while (llr_word_index[2] != 0) begin
      @(posedge clk);
    end
    weight_queue[2].push_back(16'd3);
    page_delay[2] = 0;
    wait_quiet(20000);
    check_all_registers();
    if (stray_count[2] != 3) begin
      report_error($sformatf("model counted %0d stray weights on partition 2", stray_count[2]));
    end

    // threshold changes take effect from the next decision
    script[3].load('{16'd500});
    wait_quiet(20000);
    write_thresholds(16'd600, 16'd1000, 16'd4);
    script[3].load('{16'd550});
    wait_quiet(20000);
    write_thresholds(16'd100, 16'd1000, 16'd0);
    script[3].load('{16'd550, 16'd80});
    wait_quiet(20000);
    write_thresholds(16'd100, 16'd1000, 16'd1);
    script[3].load('{16'd550, 16'd550});
    wait_quiet(20000);
    write_thresholds(16'd100, 16'd1000, 16'd4);

    // weights in consecutive cycles: a close, a new codeword, and a stray right behind it
    for (int p = 0; p < PARTS; p++) begin
      weight_queue[p].push_back(16'd20);
      weight_queue[p].push_back(16'd500);
      weight_queue[p].push_back(16'd77);
    end
    wait_quiet(20000);
    check_all_registers();

    // a weight during a core reset, taken only once the reset is over
    fork
      core_reset_pulse(40);
      begin
        wait_cycles(RESET_ENTRY_CYCLES + 2);
        keep_weight_in_reset[3] = 1'b1;
        weight_queue[3].push_back(16'd400);
      end
    join
    wait_cycles(RESET_READY_CYCLES + 2);
    keep_weight_in_reset[3] = 1'b0;
    if (syn_valid_q[3]) begin
      report_error("the weight held across the core reset was not taken");
    end

    // a weight in the first cycle after a core reset
    wait_quiet(20000);
    core_reset_pulse(25);
    weight_queue[1].push_back(16'd450);
    wait_cycles(RESET_READY_CYCLES + 2);
    if (syn_valid_q[1]) begin
      report_error("the weight offered in the first cycle after the core reset was not taken");
    end
    script[1].load('{16'd20});
    script[3].load('{16'd20});
    wait_quiet(20000);
    check_all_registers();
  endtask

  task automatic test_neighbor();
    logic [15:0] value;

    // two neighbor codewords in a row with different pages, the second page sent with faults
    script[0].load('{16'd2000, 16'd50, 16'd2000, 16'd500, 16'd50});
    while (neighbor_passes[0] == 0) begin
      @(posedge clk);
    end
    fill_fault[0] = FAULT_EARLY_LAST | FAULT_REPEAT | FAULT_OUT_OF_ORDER | FAULT_MISSING_LAST | FAULT_TWICE;

    // pages for three slots at once, interleaved on the fill port
    script[1].load('{16'd3000, 16'd30});
    script[2].load('{16'd3000, 16'd40});
    fill_fault[2] = FAULT_TWICE;

    // words for a slot with no neighbor read outstanding
    for (int w = 0; w < 8; w++) begin
      fill_slot_queue[3].push_back('{address: {2'd3, 9'(w)}, last: (w == 7), data: class_word(3, 999, w)});
    end
    fill_slot_queue[3].push_back('{address: {2'd3, 9'd511}, last: 1'b1, data: class_word(3, 999, 511)});

    // status of a running neighbor pass: pass 1, neighbor use
    wait_pass_word(0, 1, 40);
    check_value(1, REG_STATUS, 16'h0013);
    wait_quiet(60000);
    check_all_registers();

    // a page for the slot that waits, then the earlier page again while it is full
    script[3].load('{16'd1500, 16'd50});
    fill_fault[3] = FAULT_TWICE;
    wait_quiet(30000);
    for (int w = 0; w < 4; w++) begin
      fill_slot_queue[3].push_back('{address: {2'd3, 9'(w)}, last: 1'b0, data: class_word(3, 998, w)});
    end
    wait_quiet(2000);
    check_all_registers();
    read_latency_figures(1'b0);
  endtask

  task automatic test_table();
    table_t next_table;
    int tags [$];
    logic [15:0] value;

    // a long pass, with sixteen back-to-back table writes to its partition
    sense_stall_percent[0] = 90;
    sense_stall_percent[1] = 90;
    script[0].load('{16'd500});
    wait_llr_word(0, 20);
    check_value(1, REG_STATUS, 16'h0001);
    next_table = random_table(1'b0);
    ring_burst[1] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      tags.push_back(ring_post(1, 1'b1, REG_TABLE + k, next_table[k]));
    end
    foreach (tags[i]) begin
      ring_wait(tags[i], value);
    end
    tags.delete();
    ring_burst[1] = 1'b0;
    if (pass_queue[0].size() == 0) begin
      report_error("the long pass ended before the table writes finished");
    end
    for (int k = 0; k < 16; k++) begin
      check_register(1, REG_TABLE + k);
    end

    // the pass ends on the old table, and so does the next one without a commit
    while (sched_state[0] != STATE_WAIT_WEIGHT) begin
      @(posedge clk);
    end
    script[0].load('{16'd500});
    wait_pass_word(0, 1, 30);
    check_value(1, REG_STATUS, 16'h0003);

    // a commit during a pass waits for its end
    commit_table(0, 1'b1);
    script[0].load('{16'd500, 16'd20});
    sense_stall_percent[0] = 0;
    sense_stall_percent[1] = 0;
    wait_quiet(60000);

    // a pass started between table writes uses the whole old table
    next_table = random_table(1'b1);
    for (int k = 0; k < 8; k++) begin
      ring_write(2, REG_TABLE + k, next_table[k]);
    end
    sense_stall_percent[2] = 90;
    sense_stall_percent[3] = 90;
    script[1].load('{16'd500});
    wait_llr_word(1, 1);
    for (int k = 8; k < 16; k++) begin
      ring_write(2, REG_TABLE + k, next_table[k]);
    end
    commit_table(1, 1'b1);
    sense_stall_percent[2] = 0;
    sense_stall_percent[3] = 0;
    script[1].load('{16'd500, 16'd10});
    wait_quiet(20000);

    // a commit that meets a pass start, swept over the cycle of the pass start
    for (int round = 0; round < 32; round++) begin
      fork
        commit_race(0, 16 + round);
        commit_race(1, 34 + round);
        commit_race(2, 70 + round);
        commit_race(3, 52 + round);
      join
    end
    wait_quiet(20000);
    $display("%0t commit races: %0d passes on the old table, %0d on the new", $time, commit_races_old,
             commit_races_new);

    // sixteen back-to-back table writes during a core reset
    script[2].load('{16'd500, 16'd500, 16'd10});
    wait_llr_word(2, 300);
    next_table = random_table(1'b1);
    ring_burst[3] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      tags.push_back(ring_post(3, 1'b1, REG_TABLE + k, next_table[k]));
    end
    fork
      core_reset_pulse(200);
      foreach (tags[i]) begin
        ring_wait(tags[i], value);
      end
    join
    ring_burst[3] = 1'b0;
    tags.delete();
    for (int k = 0; k < 16; k++) begin
      check_register(3, REG_TABLE + k);
    end
    check_value(3, REG_TABLE_COMMIT, 16'h0000);
    commit_table(2, 1'b0);
    script[2].load('{16'd500, 16'd500, 16'd10});
    wait_quiet(20000);
    check_all_registers();
  endtask

  // A commit met by the first pass start that takes it, on every partition. Only a commit
  // performed twice keeps the copy pending through that pass.
  task automatic test_commit_search();
    int boundaries [PARTS];
    fork
      commit_boundary(0, boundaries[0]);
      commit_boundary(1, boundaries[1]);
      commit_boundary(2, boundaries[2]);
      commit_boundary(3, boundaries[3]);
    join
    wait_quiet(20000);
    $display("%0t first pass start on the new table: weight %0d, %0d, %0d and %0d cycles after the commit", $time,
             boundaries[0], boundaries[1], boundaries[2], boundaries[3]);
    check_all_registers();
  endtask

  // Frames run back to back across the release of ring_rst_n, and each data word could pass for a
  // command. A register may only hold its old value or one that a whole frame wrote to it.
  task automatic test_ring_release();
    logic [15:0] old_stop;
    logic [15:0] old_nbr;
    logic [15:0] old_limit;
    table_t old_table [PARTS];
    logic [15:0] frame_data [6];
    logic [15:0] value;

    script[0].load('{16'd500, 16'd500, 16'd50});
    wait_llr_word(0, 10);
    for (int p = 0; p < PARTS; p++) begin
      hold_weights[p] = 1'b1;
    end
    old_stop = stop_threshold;
    old_nbr = nbr_threshold;
    old_limit = pass_limit;
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        old_table[p][k] = shadow_table[p][k];
      end
    end

    // data words that decode as writes: 8202 to PASS_LIMIT, 860F and 8A0E to table words 15 and 14
    frame_data = '{16'h8202, 16'h9F21, 16'h860F, 16'h8A0E, 16'hC60F, 16'hA20E};
    for (int phase = 0; phase < 2; phase++) begin
      while (ring_sending_data || ring_inflight[0].size() > 0 || ring_inflight[1].size() > 0
             || ring_inflight[2].size() > 0) begin
        @(posedge ring_clk);
      end
      wait_ring_cycles(15);
      for (int i = 0; i < 6; i++) begin
        ring_raw.push_back(ring_command(0, 1'b1, REG_STOP_THRESHOLD));
        ring_raw.push_back(frame_data[0]);
        ring_raw.push_back(ring_command(0, 1'b1, REG_NBR_THRESHOLD));
        ring_raw.push_back(frame_data[1]);
        ring_raw.push_back(ring_command(1, 1'b1, REG_TABLE + 3));
        ring_raw.push_back(frame_data[2]);
        ring_raw.push_back(ring_command(2, 1'b1, REG_TABLE + 5));
        ring_raw.push_back(frame_data[3]);
        ring_raw.push_back(ring_command(1, 1'b1, REG_TABLE + 4));
        ring_raw.push_back(frame_data[4]);
        ring_raw.push_back(ring_command(2, 1'b1, REG_TABLE + 6));
        ring_raw.push_back(frame_data[5]);
      end
      wait_ring_cycles(20);
      #2.7;
      ring_rst_n = 1'b0;
      ring_resets++;
      wait_ring_cycles(4 + phase);
      #1.1;
      ring_rst_n = 1'b1;
      while (ring_raw.size() > 0) begin
        @(posedge ring_clk);
      end
      wait_ring_cycles(RING_LATENCY + 4);

      // every register holds its old value or a whole frame's
      ring_read(0, REG_STOP_THRESHOLD, value);
      if (value !== old_stop && value !== frame_data[0]) begin
        report_error($sformatf("STOP_THRESHOLD changed to %04h across the ring release", value));
      end
      stop_threshold = value;
      ring_read(0, REG_NBR_THRESHOLD, value);
      if (value !== old_nbr && value !== frame_data[1]) begin
        report_error($sformatf("NBR_THRESHOLD changed to %04h across the ring release", value));
      end
      nbr_threshold = value;
      check_value(0, REG_PASS_LIMIT, old_limit);
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 16; k++) begin
          ring_read(p + 1, REG_TABLE + k, value);
          if (value !== old_table[p][k] && !(p == 0 && k == 3 && value === frame_data[2])
              && !(p == 1 && k == 5 && value === frame_data[3]) && !(p == 0 && k == 4 && value === frame_data[4])
              && !(p == 1 && k == 6 && value === frame_data[5])) begin
            report_error($sformatf("table word %0d of partition %0d changed to %04h across the ring release", k,
                                   p, value));
          end
          shadow_table[p][k] = value;
        end
      end
    end

    // whole frames after the quiet time are performed
    for (int p = 0; p < 2; p++) begin
      write_table(p, old_table[p]);
    end
    write_thresholds(old_stop, old_nbr, old_limit);
    check_all_registers();
    for (int p = 0; p < PARTS; p++) begin
      hold_weights[p] = 1'b0;
    end
    script[1].load('{16'd500, 16'd30});
    wait_quiet(30000);
    check_all_registers();
  endtask

  // queues and controls, before any clock edge
  initial begin
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        table_writes_taken[p][k] = 0;
      end
      commit_racing[p] = 1'b0;
      race_took_new[p] = 1'b0;
      page_delay[p] = 0;
      fill_fault[p] = 0;
      hold_weights[p] = 1'b0;
      keep_weight_in_reset[p] = 1'b0;
      llr_mode[p] = 0;
      llr_low_left[p] = 0;
      llr_high_left[p] = 0;
      script_wait[p] = -1;
      pass_queue[p] = new();
      decision_queue[p] = new();
      fill_slot_queue[p] = new();
      page_requests[p] = new();
      weight_queue[p] = new();
      script[p] = new();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      sense_stall_percent[c] = 0;
      command_stall_percent[c] = 0;
      command_block[c] = 1'b0;
      sense_word_index[c] = 0;
      sense_sequence[c] = 0;
      expected_commands[c] = new();
      sense_jobs[c] = new();
      pass_span[c] = new();
    end
    for (int n = 0; n < RING_NODES; n++) begin
      ring_awaiting[n] = 1'b0;
      ring_burst[n] = 1'b0;
      ring_pending[n] = new();
      ring_inflight[n] = new();
    end
    reset_model();
    core_epoch = 0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    for (int i = 0; i < 64; i++) begin
      ring_sent_kind[i] = SENT_UNCHECKED;
      ring_sent_word[i] = 16'h0000;
    end
    start_reset();
    configure();
    $display("%0t configured, running %s", $time, test_name);
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "decisions": test_decisions();
      "neighbor": test_neighbor();
      "table": test_table();
      "ring_release": test_ring_release();
      "commit_search": test_commit_search();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    $display("%0t %s: %0d LLR words, %0d decisions, %0d ring frames checked, %0d errors", $time, test_name,
             checked_words, checked_decisions, checked_frames, errors);
    if (errors == 0 && checked_words + checked_frames > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
