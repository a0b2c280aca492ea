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

  // The nodes in ring order. A node at position p takes a frame in ring cycle 2p + 1 after the
  // cycle in which the host sends its command word.
  localparam int RING_ORDER [RING_NODES] = '{0, 1, 2, 4, 3};

  // The write sweeps move rst_n's fall, as it reaches the core registers, from a ring cycle
  // before the edge at which a node's ring side samples it for the take to past the core's access
  // of the write. Offsets are in ns from that edge.
  localparam real SWEEP_FIRST_NS = -10.0;
  localparam real SWEEP_ACCESS_NS = 36.0;
  localparam real SWEEP_STEP_NS = 1.5;

  // writes of the slow core clock run
  localparam int SLOW_WRITES = 30;

  // core cycles that the read bound run waits before each round and each read-back, so that no
  // access of an earlier frame is left in the crossing
  localparam int READ_BOUND_SETTLE_CYCLES = 8;

  // Range of a race's delay after the skip's frame leaves the host, and the rounds swept on either
  // side of the boundary that a search finds in it.
  localparam int SKIP_RACE_CYCLES = 96;
  localparam int SKIP_RACE_SIDE = 3;
  localparam int SKIP_RACE_REPEATS = 4;

  // the skip workload: codewords per partition, and one neighbor read in this many given up
  localparam int SKIP_CODEWORDS = 8;
  localparam int SKIP_GIVE_UP_EVERY = 8;

  // The stalling decoder's weight after n passes of a codeword, by shape, for STOP_THRESHOLD 40,
  // NBR_THRESHOLD 1000 and a limit of 8. Past the last column the weight stays where it is.
  localparam int STALL_SHAPES = 5;
  localparam int STALL_STEPS = 6;
  localparam int STALL_CODEWORDS = 5;
  localparam logic [15:0] STALL_PROFILE [STALL_SHAPES][STALL_STEPS] = '{
    '{16'd700, 16'd400, 16'd200, 16'd30, 16'd30, 16'd30},
    '{16'd600, 16'd350, 16'd350, 16'd350, 16'd350, 16'd350},
    '{16'd1500, 16'd800, 16'd500, 16'd520, 16'd520, 16'd520},
    '{16'd900, 16'd650, 16'd700, 16'd300, 16'd20, 16'd20},
    '{16'd500, 16'd1200, 16'd900, 16'd900, 16'd900, 16'd900}
  };

  // scheduler states of the model
  localparam int STATE_IDLE = 0;
  localparam int STATE_BUSY = 1;
  localparam int STATE_WAIT_WEIGHT = 2;

  // slot states of the model
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_AWAITING = 1;
  localparam int SLOT_FULL = 2;

  // how a skip that met the page's last word ended
  localparam int RACE_NONE = 0;
  localparam int RACE_PAGE = 1;
  localparam int RACE_SKIP = 2;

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
    // A run may take the core clock slower than rated, so that the crossings are seen to hold
    // when an access lands in another ring cycle.
    void'($value$plusargs("core_period_ns=%f", clk_period_ns));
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
  logic [15:0] last_weight [PARTS];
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
    bit neighbor_either;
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
  fifo #(logic [1:0]) code_log [PARTS];
  int passes_checked [PARTS];
  fifo #(logic [4:0]) expected_commands [CHANNELS];

  // release 1.3 neighbor skip
  typedef struct {
    int unsigned at;
    logic [15:0] value;
  } register_change_t;

  int nbr_count [PARTS];
  bit nbr_command_sent [PARTS];
  int unsigned nbr_command_cycle [PARTS];
  bit skip_armed [PARTS];
  bit skip_sure [PARTS];
  bit skip_changed [PARTS];
  int skip_late_words [PARTS];
  int drop_slack [PARTS];
  int skips_taken [PARTS];
  int race_result [PARTS];
  logic [1:0] last_code [PARTS];
  fifo #(register_change_t) skip_history;

  function automatic void saturating_increment(inout int count);
    if (count < 16'hFFFF) begin
      count++;
    end
  endfunction

  function automatic void start_pass(input int part, input bit neighbor, input bit neighbor_either = 1'b0);
    pass_t pass;
    pass.index = pass_count[part];
    pass.neighbor = neighbor;
    pass.neighbor_either = neighbor_either;
    pass.serial = core_epoch * 4096 + pass_sequence[part];
    pass.table_words = working_table[part];
    pass.either = commit_racing[part];
    pass.other_table = shadow_table[part];
    pass_queue[part].push_back(pass);
    expected_commands[2*part].push_back({OP_SENSE, pass_count[part][2:0]});
    expected_commands[2*part+1].push_back({OP_SENSE, pass_count[part][2:0]});
    pass_count[part]++;
    pass_sequence[part]++;
    if (neighbor && !neighbor_either) begin
      neighbor_passes[part]++;
    end
  endfunction

  function automatic void weight_taken(input int part, input logic [15:0] weight);
    logic [1:0] code;
    if (sched_state[part] == STATE_BUSY) begin
      saturating_increment(stray_count[part]);
      return;
    end
    code = decide(weight, pass_count[part], neighbor_read[part], stop_threshold, nbr_threshold, pass_limit,
                  last_weight[part]);
    last_weight[part] = weight;
    last_code[part] = code;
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
        nbr_count[part] = next_nbr_count(nbr_count[part]);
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
      nbr_count[p] = 0;
      nbr_command_sent[p] = 1'b0;
      skip_armed[p] = 1'b0;
      skip_changed[p] = 1'b1;
      drop_slack[p] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expected_commands[c].clear();
    end
  endfunction

  // core reset and the checks of every port around it
  task automatic core_reset_enter();
    rst_n = 1'b0;
    reset_model();
    reset_assert_cycle = cycle;
    core_in_reset = 1'b1;
  endtask

  task automatic core_reset_leave();
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_enter();
    repeat (length) @(posedge clk);
    core_reset_leave();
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
  int sense_gap_word [CHANNELS];
  int sense_gap_cycles [CHANNELS];
  int sense_gap_left [CHANNELS];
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
  int fill_words [PARTS];
  int last_page [PARTS];
  int give_up_every = 0;
  int given_up = 0;
  bit skip_wanted [PARTS];
  int fill_gap_percent = 0;
  int fill_next_slot = 0;
  logic fill_valid_q = 1'b0;
  fill_beat_t fill_beat_q;

  assign fill_valid = fill_valid_q;
  assign fill_addr = fill_beat_q.address;
  assign fill_last = fill_beat_q.last;
  assign fill_data = fill_beat_q.data;

  // Words that must be dropped carry another page's classes, so writing one shows in the LLRs. A
  // page that the fabric gives up stops after fill_words of its words.
  function automatic void queue_page(input int slot, input int page, input int faults);
    int wrong;
    wrong = page + 100000;
    last_page[slot] = page;
    for (int w = 0; w < fill_words[slot]; w++) begin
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
    fill_words[slot] = WORDS;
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
    if (skip_armed[slot]) begin
      skip_late_words[slot]++;
      skip_changed[slot] = 1'b1;
    end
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
        // A skip on its way may still be taken before the design sees the slot full, so the
        // pass's LLRs tell whether it used the page.
        neighbor_pending[slot] = 1'b0;
        nbr_command_sent[slot] = 1'b0;
        start_pass(slot, 1'b1, skip_armed[slot]);
        skip_armed[slot] = 1'b0;
      end
    end
  endfunction

  // A skip taken acts as the page's arrival, with the pass started without it and u cleared.
  function automatic bit skip_applies(input int part);
    return skip_armed[part] && nbr_command_sent[part] && neighbor_pending[part] && slot_state[part] == SLOT_AWAITING;
  endfunction

  function automatic void take_skip(input int part);
    neighbor_pending[part] = 1'b0;
    nbr_command_sent[part] = 1'b0;
    neighbor_read[part] = 1'b0;
    slot_state[part] = SLOT_IDLE;
    skip_armed[part] = 1'b0;
    skips_taken[part]++;
    race_result[part] = RACE_SKIP;
    drop_slack[part] += skip_late_words[part];
    skip_late_words[part] = 0;
    start_pass(part, 1'b0);
  endfunction

  function automatic bit part_waiting(input int part);
    return nbr_command_sent[part] && cycle >= nbr_command_cycle[part] + 2;
  endfunction

  function automatic logic [15:0] nbr_skip_model();
    logic [PARTS-1:0] waiting;
    logic [PARTS-1:0][NBR_COUNT_WIDTH-1:0] counts;
    for (int p = 0; p < PARTS; p++) begin
      waiting[p] = part_waiting(p);
      counts[p] = nbr_count[p][NBR_COUNT_WIDTH-1:0];
    end
    return nbr_skip_value(waiting, counts);
  endfunction

  // NBR_SKIP as the model holds it, cycle by cycle, so that a read can be held to the values of
  // the cycles in which it may have been performed
  always @(posedge clk) begin
    logic [15:0] value;
    value = nbr_skip_model();
    if (skip_history.size() == 0 || skip_history.peek(skip_history.size() - 1).value !== value) begin
      skip_history.push_back('{at: cycle, value: value});
      if (skip_history.size() > 256) begin
        void'(skip_history.pop_front());
      end
    end
  end

  function automatic bit nbr_skip_seen(input int unsigned since, input logic [15:0] value);
    for (int i = skip_history.size() - 1; i >= 0; i--) begin
      if (skip_history.peek(i).value === value) begin
        return 1'b1;
      end
      if (skip_history.peek(i).at <= since) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // A skip frame leaving the host arms the skip of each partition whose bit and count it carries.
  // The skip is certain when the partition already waits for a page that gets no more words.
  function automatic void skip_frame_sent(input logic [15:0] data);
    for (int p = 0; p < PARTS; p++) begin
      if (data[p]) begin
        skip_armed[p] = skip_requested(data, p, nbr_count[p]);
        skip_changed[p] = 1'b0;
        skip_late_words[p] = 0;
        skip_sure[p] = skip_armed[p] && nbr_command_sent[p] && slot_state[p] == SLOT_AWAITING
                       && fill_slot_queue[p].size() == 0 && page_requests[p].size() == 0
                       && !(fill_valid_q && fill_beat_q.address[10:9] == 2'(p));
      end
    end
  endfunction

  // By the answer of a read behind the write, a skip has been taken or ignored.
  function automatic void skip_settle(input logic [15:0] data);
    for (int p = 0; p < PARTS; p++) begin
      if (data[p]) begin
        if (skip_armed[p] && skip_sure[p] && !skip_changed[p]) begin
          report_error($sformatf("the skip of partition %0d was not taken, with the page awaited", p));
        end
        skip_armed[p] = 1'b0;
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
        sense_gap_left[c] = 0;
        pass_span[c].clear();
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        int part;
        part = c / 2;

        // command taken
        if (cmd_valid[c] === 1'b1 && cmd_ready_q[c] && !core_in_reset) begin
          note_progress();
          if (cmd_op[c] === OP_SENSE && expected_commands[c].size() == 0 && skip_applies(part)) begin
            take_skip(part);
          end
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
            nbr_command_sent[part] = 1'b1;
            nbr_command_cycle[part] = cycle;
            if (skip_armed[part]) begin
              skip_changed[part] = 1'b1;
            end
            if (give_up_every > 0 && page_count % give_up_every == give_up_every - 1) begin
              fill_words[part] = $urandom_range(WORDS - 1, 0);
              skip_wanted[part] = 1'b1;
              given_up++;
            end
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
          if (sense_word_index[c] == sense_gap_word[c]) begin
            sense_gap_left[c] = sense_gap_cycles[c];
            sense_gap_word[c] = -1;
          end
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
          if (sense_gap_left[c] > 0) begin
            sense_gap_left[c]--;
            ch_valid_q[c] <= 1'b0;
          end else if (sense_jobs[c].size() > 0 && $urandom_range(99) >= sense_stall_percent[c]) begin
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
  int decoder_codewords = 0;
  bit skip_decoder = 1'b0;
  int decoder_base [PARTS];
  int llr_low_left [PARTS];
  int llr_high_left [PARTS];
  int llr_pause_word [PARTS];
  int llr_pause_cycles [PARTS];
  int llr_pause_left [PARTS];
  logic [3:0] syn_valid_q = '0;
  logic [15:0] syn_weight_q [PARTS];
  logic [3:0] llr_ready_q = '0;

  assign syn_valid = syn_valid_q;
  assign llr_ready = llr_ready_q & {4{rst_n}};

  for (genvar p = 0; p < PARTS; p++) begin : g_weight
    assign syn_weight[p] = syn_weight_q[p];
  end

  function automatic logic [15:0] stalling_weight(input int part);
    int shape;
    int step;
    shape = (part + codewords_closed[part] - decoder_base[part]) % STALL_SHAPES;
    step = pass_count[part] < STALL_STEPS ? pass_count[part] : STALL_STEPS - 1;
    return STALL_PROFILE[shape][step];
  endfunction

  // The skip workload's decoder wants the neighbor page, then needs one soft pass more.
  function automatic logic [15:0] skip_decoder_weight(input int part);
    if (!neighbor_read[part]) begin
      return 16'd2000;
    end
    if (last_code[part] == CODE_NEIGHBOR) begin
      return 16'd500;
    end
    return 16'd30;
  endfunction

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

    // A pass whose page met a skip starts with the page or without it.
    if (pass.neighbor_either) begin
      logic [255:0] plain;
      plain = llr_update(llr_state[part][word], sense, '0, pass.table_words, pass.index, 1'b0);
      if (llr_data[part] === plain && llr_data[part] !== expected) begin
        pass.neighbor = 1'b0;
        pass.neighbor_either = 1'b0;
        expected = plain;
        classes = '0;
        neighbor_read[part] = 1'b0;
        skips_taken[part]++;
        race_result[part] = RACE_SKIP;
        drop_slack[part] += skip_late_words[part];
        skip_late_words[part] = 0;
      end else if (llr_data[part] === expected && llr_data[part] !== plain) begin
        pass.neighbor_either = 1'b0;
        neighbor_passes[part]++;
        race_result[part] = RACE_PAGE;
        skip_late_words[part] = 0;
      end
      pass_queue[part].set_front(pass);
    end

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
      passes_checked[part]++;
      void'(pass_queue[part].pop_front());
      if (pass_queue[part].size() == 0) begin
        sched_state[part] = STATE_WAIT_WEIGHT;
      end
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      // The stalling decoder feeds the script one weight at a time. It looks before the weight
      // port's update below, so that a weight on its way to the port is never doubled.
      if (decoder_codewords > 0 && rst_n && !core_in_reset && script[p].size() == 0 && weight_queue[p].size() == 0
          && !syn_valid_q[p] && sched_state[p] != STATE_BUSY && decision_queue[p].size() == 0
          && codewords_closed[p] - decoder_base[p] < decoder_codewords) begin
        script[p].push_back(skip_decoder ? skip_decoder_weight(p) : stalling_weight(p));
      end

      // LLR words
      if (llr_valid[p] === 1'b1 && llr_ready_q[p] && rst_n && !core_in_reset) begin
        note_progress();
        check_llr_word(p);
        if (llr_word_index[p] == llr_pause_word[p]) begin
          llr_pause_left[p] = llr_pause_cycles[p];
          llr_pause_word[p] = -1;
        end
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
        default: begin
          if (llr_pause_left[p] > 0) begin
            llr_pause_left[p]--;
            llr_ready_q[p] <= 1'b0;
          end else begin
            llr_ready_q[p] <= 1'b1;
          end
        end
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
        if (dec_valid[p] === 1'b1) begin
          code_log[p].push_back(dec_code[p]);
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
  int ring_stray_answers = 0;
  int ring_refused [RING_NODES];
  bit ring_hold [RING_NODES];
  int unsigned ring_post_cycle [int];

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
        REG_PASS_LIMIT: pass_limit = op.data & register_write_mask(0, REG_PASS_LIMIT);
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
      ring_refused[node]++;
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
      ring_stray_answers++;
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
          if (ring_pending[n].size() > 0 && !ring_awaiting[n] && !ring_hold[n]) begin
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
        if (chosen == 0 && op.write && op.address == REG_NBR_SKIP) begin
          skip_frame_sent(op.data);
        end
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
    ring_post_cycle[op.tag] = cycle;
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
        REG_NBR_SKIP: value = nbr_skip_model();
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

  // A read of NBR_SKIP may have been performed in any cycle from its post to its answer, and a
  // FILL_DROPS read after a skip that met words of its page may count those words or not.
  function automatic void check_answer(input int node, input int address, input int tag, input logic [15:0] value);
    logic [15:0] expected;
    int slot;
    bit known;
    known = expected_register(node, address, expected);
    slot = address - REG_FILL_DROPS;
    if (node == 0 && address == REG_NBR_SKIP) begin
      if (!nbr_skip_seen(ring_post_cycle[tag], value)) begin
        report_error($sformatf("node 0 register %03h reads %04h, expected %04h", address, value, expected));
      end
    end else if (node == 0 && slot >= 0 && slot < PARTS && drop_slack[slot] > 0) begin
      if (value < drop_count[slot] || value > drop_count[slot] + drop_slack[slot]) begin
        report_error($sformatf("node 0 register %03h reads %04h, expected %04h to %04h", address, value,
                               drop_count[slot], drop_count[slot] + drop_slack[slot]));
      end else begin
        drop_count[slot] = value;
        drop_slack[slot] = 0;
      end
    end else if (known && value !== expected) begin
      report_error($sformatf("node %0d register %03h reads %04h, expected %04h", node, address, value, expected));
    end
    ring_post_cycle.delete(tag);
  endfunction

  task automatic check_register(input int node, input int address);
    logic [15:0] value;
    int tag;
    tag = ring_post(node, 1'b0, address, 16'h0000);
    ring_wait(tag, value);
    check_answer(node, address, tag, value);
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
      check_answer(nodes[i], addresses[i], tags[i], value);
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

  // Power-up holds both resets low together for at least 16 cycles of each clock (Integration,
  // Resets), because only that clears the crossings' requests, which start unknown.
  task automatic start_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    fork
      repeat (20) @(posedge clk);
      repeat (18) @(posedge ring_clk);
    join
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

    // a ring access sent as the reset begins, performed once it is over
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

  // Every node refuses a frame while its core is in reset and performs it after the reset
  // (Interface, Resets). The frames leave three ring cycles into the reset, when every node's ring
  // side sees it. The reset starts just after a ring edge and its length steps by one core cycle a
  // round, so over the rounds the release meets the host's resend in every phase of two ring cycles.
  task automatic ring_across_core_reset(input int rounds);
    int tags [$];
    int nodes [$];
    int addresses [$];
    int refused [RING_NODES];
    logic [15:0] value;
    logic [15:0] expected;
    for (int round = 0; round < rounds; round++) begin
      @(posedge ring_clk);
      #1.0;
      fork
        core_reset_pulse(300 + round);
        begin
          wait_ring_cycles(3);
          for (int n = 0; n < RING_NODES; n++) begin
            refused[n] = ring_refused[n];
          end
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
            while (ring_refused[nodes[i]] == refused[nodes[i]] && !ring_result.exists(tags[i])
                   && !ring_awaiting[nodes[i]]) begin
              @(posedge ring_clk);
            end
            if (ring_refused[nodes[i]] == refused[nodes[i]] && core_in_reset) begin
              report_error($sformatf("round %0d: node %0d took a frame during the core reset", round, nodes[i]));
            end
          end
          if (!core_in_reset) begin
            report_error($sformatf("round %0d: the frames did not all return during the core reset", round));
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

    // pass limit keeps bits 4:0, read-only and unmapped registers ignore writes
    ring_write(0, REG_PASS_LIMIT, 16'hFFF9);
    check_value(0, REG_PASS_LIMIT, 16'h0019);
    ring_write(0, REG_STRAY_WEIGHTS + 1, 16'h0033);
    ring_write(0, REG_FILL_DROPS + 2, 16'h0044);
    ring_write(0, 'h00C, 16'h0055);
    ring_write(3, REG_STATUS, 16'h001F);
    ring_write(3, REG_AGG_LATENCY, 16'h0011);
    ring_write(4, 'h0A0, 16'hBEEF);
    check_value(0, 'h00C, 16'h0000);
    check_register(0, REG_NBR_SKIP);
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

  // release 1.1 stall row: directed codewords, each checked against the model and against the
  // codes that Interface, Decisions gives them
  task automatic check_codes(input int p, input string name, input logic [1:0] codes [$]);
    string seen;
    string expected;
    bit same;
    seen = "";
    expected = "";
    same = code_log[p].size() == codes.size();
    for (int i = 0; i < code_log[p].size(); i++) begin
      seen = {seen, $sformatf(" %0d", code_log[p].peek(i))};
      if (i < codes.size() && code_log[p].peek(i) !== codes[i]) begin
        same = 1'b0;
      end
    end
    foreach (codes[i]) begin
      expected = {expected, $sformatf(" %0d", codes[i])};
    end
    if (!same) begin
      report_error($sformatf("%s on partition %0d: codes%s, expected%s", name, p, seen, expected));
    end
    code_log[p].clear();
  endtask

  // A partition counts as done when it is quiet in two cycles in a row, because a weight on its
  // way to the port sits in neither queue for one cycle. One still busy after the time limit has
  // its codes so far reported, since a decision that the model did not expect leaves it waiting.
  task automatic run_codes(input int p, input string name, input logic [15:0] weights [$],
                           input logic [1:0] codes [$]);
    int unsigned start;
    int quiet_cycles;
    script[p].load(weights);
    start = cycle;
    quiet_cycles = 0;
    while (quiet_cycles < 2) begin
      @(posedge clk);
      quiet_cycles = part_quiet(p) ? quiet_cycles + 1 : 0;
      if (cycle - start > 30000) begin
        check_codes(p, name, codes);
        report_error($sformatf("partition %0d did not finish its weights in time", p));
        $display("BENCH FAIL");
        $finish;
      end
    end
    check_codes(p, name, codes);
  endtask

  task automatic stray_during_pass(input int p, input logic [15:0] weight);
    wait_llr_word(p, 200);
    weight_queue[p].push_back(weight);
  endtask

  task automatic test_stall();
    int strays [PARTS];

    // single steps and both examples of Interface, Decisions
    write_thresholds(16'd40, 16'd300, 16'h0018);
    fork
      run_codes(0, "first example", '{16'd250, 16'd320, 16'd330}, '{2'd1, 2'd2, 2'd3});
      run_codes(1, "second example", '{16'd250, 16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
      run_codes(2, "neighbor read ordered by the first weight", '{16'd320, 16'd320}, '{2'd2, 2'd3});
      run_codes(3, "lower weights up to the pass limit",
                '{16'd290, 16'd280, 16'd270, 16'd260, 16'd250, 16'd240, 16'd230, 16'd220, 16'd210},
                '{2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd3});
    join
    fork
      run_codes(0, "neighbor read after a stall, then a weight one higher", '{16'd331, 16'd100, 16'd101},
                '{2'd2, 2'd1, 2'd3});
      run_codes(1, "first weight equal to the last one of the codeword before, then one lower and one higher",
                '{16'd200, 16'd199, 16'd200}, '{2'd1, 2'd1, 2'd3});
      run_codes(2, "weights after a neighbor read", '{16'd320, 16'd319, 16'd319}, '{2'd2, 2'd1, 2'd3});
      run_codes(3, "first weight after a close at the limit", '{16'd215, 16'd215}, '{2'd1, 2'd3});
    join

    // a stray weight between two decisions leaves the last weight as it was
    for (int p = 0; p < PARTS; p++) begin
      strays[p] = stray_count[p];
    end
    page_delay[2] = 400;
    fork
      begin
        script[0].load('{16'd250});
        stray_during_pass(0, 16'd100);
        run_codes(0, "lower stray weight in a pass", '{16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
      end
      begin
        script[1].load('{16'd250});
        stray_during_pass(1, 16'd1000);
        run_codes(1, "higher stray weight in a pass", '{16'd260}, '{2'd1, 2'd3});
      end
      begin
        script[2].load('{16'd320});
        while (slot_state[2] != SLOT_AWAITING) begin
          @(posedge clk);
        end
        wait_cycles(100);
        weight_queue[2].push_back(16'd50);
        run_codes(2, "stray weight while the neighbor page fills", '{16'd319, 16'd319}, '{2'd2, 2'd1, 2'd3});
      end
      begin
        command_block[6] = 1'b1;
        script[3].load('{16'd250});
        while (expected_commands[6].size() == 0) begin
          @(posedge clk);
        end
        wait_cycles(12);
        weight_queue[3].push_back(16'd100);
        wait_cycles(30);
        command_block[6] = 1'b0;
        run_codes(3, "stray weight while a command waits", '{16'd240, 16'd240}, '{2'd1, 2'd1, 2'd3});
      end
    join
    page_delay[2] = 0;
    for (int p = 0; p < PARTS; p++) begin
      if (stray_count[p] != strays[p] + 1) begin
        report_error($sformatf("model counted %0d stray weights on partition %0d, expected %0d", stray_count[p], p,
                               strays[p] + 1));
      end
    end
    check_all_registers();

    // STALL_STOP and the stop threshold written between two decisions of one codeword. The last
    // weight is loaded while STALL_STOP is clear too.
    write_thresholds(16'd40, 16'd300, 16'h0008);
    fork
      run_codes(0, "before a stop threshold change", '{16'd100}, '{2'd1});
      run_codes(1, "before a stop threshold change", '{16'd100}, '{2'd1});
      run_codes(2, "STALL_STOP clear", '{16'd250, 16'd200}, '{2'd1, 2'd1});
      run_codes(3, "higher weight with STALL_STOP clear", '{16'd250, 16'd260}, '{2'd1, 2'd1});
    join
    write_thresholds(16'd150, 16'd300, 16'h0018);
    fork
      run_codes(0, "higher weight under the stop threshold", '{16'd120}, '{2'd0});
      run_codes(1, "equal weight at the stop threshold", '{16'd100}, '{2'd0});
      run_codes(2, "STALL_STOP set in mid-codeword", '{16'd220}, '{2'd3});
      run_codes(3, "lower weight after STALL_STOP was set", '{16'd255}, '{2'd1});
    join
    write_thresholds(16'd40, 16'd300, 16'h0008);
    fork
      run_codes(3, "equal weight after STALL_STOP was cleared", '{16'd255, 16'd30}, '{2'd1, 2'd0});
      run_codes(0, "equal weights with STALL_STOP clear", '{16'd250, 16'd250}, '{2'd1, 2'd1});
    join
    write_thresholds(16'd40, 16'd300, 16'h0018);
    run_codes(0, "equal weight after STALL_STOP was set again", '{16'd250}, '{2'd3});

    // the pass limit keeps its place above the neighbor and stall rows
    write_thresholds(16'd40, 16'd300, 16'h0012);
    fork
      run_codes(0, "lower weight at the pass limit", '{16'd250, 16'd200, 16'd150}, '{2'd1, 2'd1, 2'd3});
      run_codes(1, "equal weight at the pass limit", '{16'd250, 16'd200, 16'd200}, '{2'd1, 2'd1, 2'd3});
      run_codes(2, "neighbor read before the pass limit", '{16'd250, 16'd350, 16'd340}, '{2'd1, 2'd2, 2'd3});
      run_codes(3, "higher weight at the pass limit", '{16'd250, 16'd240, 16'd350}, '{2'd1, 2'd1, 2'd3});
    join
    write_thresholds(16'd40, 16'd300, 16'h0010);
    fork
      run_codes(0, "pass limit 0", '{16'd250, 16'd30}, '{2'd3, 2'd0});
      run_codes(1, "pass limit 0", '{16'd350}, '{2'd3});
    join

    // a core reset in a pass, in the wait for a weight and in a neighbor page's fill
    write_thresholds(16'd40, 16'd300, 16'h0018);
    page_delay[2] = 5000;
    fork
      run_codes(1, "before a core reset", '{16'd250, 16'd240}, '{2'd1, 2'd1});
      begin
        script[2].load('{16'd320});
        while (slot_state[2] != SLOT_AWAITING) begin
          @(posedge clk);
        end
      end
    join
    script[0].load('{16'd250});
    wait_llr_word(0, 250);
    check_codes(0, "before a core reset", '{2'd1});
    check_codes(2, "before a core reset", '{2'd2});
    core_reset_pulse(30);
    page_delay[2] = 0;
    wait_cycles(RESET_READY_CYCLES + 2);
    for (int p = 0; p < PARTS; p++) begin
      code_log[p].clear();
    end
    fork
      run_codes(0, "after a core reset in a pass", '{16'd260, 16'd260}, '{2'd1, 2'd3});
      run_codes(1, "after a core reset in the wait for a weight", '{16'd245, 16'd245}, '{2'd1, 2'd3});
      run_codes(2, "after a core reset in a neighbor page's fill", '{16'd330, 16'd330}, '{2'd2, 2'd3});
    join

    // weights in consecutive cycles, a stall, a new codeword and a stray right behind it, with bits
    // 15:5 of the limit write dropped
    write_thresholds(16'd40, 16'd300, 16'hFFF8);
    fork
      run_codes(0, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
      run_codes(1, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
      run_codes(2, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
      run_codes(3, "before weights in consecutive cycles", '{16'd250}, '{2'd1});
    join
    for (int p = 0; p < PARTS; p++) begin
      weight_queue[p].push_back(16'd260);
      weight_queue[p].push_back(16'd270);
      weight_queue[p].push_back(16'd77);
    end
    wait_cycles(8);
    fork
      run_codes(0, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
      run_codes(1, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
      run_codes(2, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
      run_codes(3, "weights in consecutive cycles", '{16'd270}, '{2'd3, 2'd1, 2'd3});
    join

    // the compare is unsigned over all 16 bits
    write_thresholds(16'd40, 16'hFFFF, 16'h0018);
    fork
      run_codes(0, "weights across bit 15", '{16'h9000, 16'h8FFF, 16'h7000, 16'h9000}, '{2'd1, 2'd1, 2'd1, 2'd3});
      run_codes(1, "higher weight across bit 15", '{16'h7000, 16'h9000}, '{2'd1, 2'd3});
      run_codes(2, "weights across bit 8", '{16'h0100, 16'h00FF, 16'h0100}, '{2'd1, 2'd1, 2'd3});
      run_codes(3, "weights next to the neighbor threshold", '{16'hFFFE, 16'hFFFE}, '{2'd1, 2'd3});
    join

    // random weights, checked against the model only
    write_thresholds(16'd40, 16'd600, 16'h0018);
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 10; i++) begin
        script[p].push_back(16'($urandom_range(700, 41)));
      end
    end
    wait_quiet(40000);
    write_thresholds(16'd100, 16'd1000, 16'd4);
    check_all_registers();
  endtask

  // The same codewords with STALL_STOP clear and then set. A codeword's weight depends only on
  // its shape and the passes it has had, so the two halves see the same traffic.
  task automatic stall_traffic(output int passes, output int decoded, output int given_up);
    int passes_before [PARTS];
    passes = 0;
    decoded = 0;
    given_up = 0;
    for (int p = 0; p < PARTS; p++) begin
      passes_before[p] = passes_checked[p];
      decoder_base[p] = codewords_closed[p];
      code_log[p].clear();
    end
    decoder_codewords = STALL_CODEWORDS;
    for (int p = 0; p < PARTS; p++) begin
      while (codewords_closed[p] - decoder_base[p] < STALL_CODEWORDS) begin
        @(posedge clk);
      end
    end
    wait_quiet(20000);
    decoder_codewords = 0;
    for (int p = 0; p < PARTS; p++) begin
      passes += passes_checked[p] - passes_before[p];
      for (int i = 0; i < code_log[p].size(); i++) begin
        decoded += code_log[p].peek(i) == CODE_DECODED;
        given_up += code_log[p].peek(i) == CODE_GIVEN_UP;
      end
      code_log[p].clear();
    end
  endtask

  task automatic test_stall_workload();
    int passes_clear;
    int passes_stall;
    int decoded_clear;
    int decoded_stall;
    int given_up_clear;
    int given_up_stall;
    measure_sense = 1'b1;
    write_thresholds(16'd40, 16'd1000, 16'h0008);
    stall_traffic(passes_clear, decoded_clear, given_up_clear);
    write_thresholds(16'd40, 16'd1000, 16'h0018);
    stall_traffic(passes_stall, decoded_stall, given_up_stall);
    measure_sense = 1'b0;
    $display("%0t soft passes %0d with STALL_STOP clear and %0d with it set; codewords decoded %0d and %0d, given up %0d and %0d",
             $time, passes_clear, passes_stall, decoded_clear, decoded_stall, given_up_clear, given_up_stall);
    if (decoded_clear + given_up_clear != PARTS * STALL_CODEWORDS
        || decoded_stall + given_up_stall != PARTS * STALL_CODEWORDS) begin
      report_error("the two halves did not close the same number of codewords");
    end
    if (passes_stall >= passes_clear) begin
      report_error("STALL_STOP saved no soft pass");
    end else begin
      $display("FIGURE stall_passes_saved %0d", passes_clear - passes_stall);
    end
    if (sense_rate_count == 0) begin
      report_error("no pass was measured");
    end else begin
      $display("FIGURE sense_bits_per_cycle %0.2f", sense_rate_sum / sense_rate_count);
    end
    write_thresholds(16'd100, 16'd1000, 16'd4);
    check_all_registers();
  endtask

  // release 1.3 neighbor skip: the host's part, then the directed cases, each checked against the
  // model and against the codes and counts that Interface, Neighbor skip gives them
  task automatic wait_until_waiting(input int p);
    int unsigned start;
    start = cycle;
    while (!part_waiting(p)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        report_error($sformatf("partition %0d never waited for its neighbor page", p));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // every word that the fabric will send for the slot has been taken
  function automatic bit fabric_done(input int p);
    return fill_slot_queue[p].size() == 0 && page_requests[p].size() == 0
           && !(fill_valid_q && fill_beat_q.address[10:9] == 2'(p));
  endfunction

  task automatic wait_fabric_done(input int p);
    while (!fabric_done(p)) begin
      @(posedge clk);
    end
  endtask

  task automatic skip_read(output logic [15:0] value);
    int tag;
    tag = ring_post(0, 1'b0, REG_NBR_SKIP, 16'h0000);
    ring_wait(tag, value);
    check_answer(0, REG_NBR_SKIP, tag, value);
  endtask

  // A write of NBR_SKIP and a read behind it on the same crossing. By the read's answer the write
  // has been performed and each skip that it asked for taken or ignored.
  task automatic skip_write(input logic [15:0] data, output logic [15:0] after);
    ring_write(0, REG_NBR_SKIP, data);
    skip_read(after);
    skip_settle(data);
  endtask

  // The host reads NBR_SKIP until the partition's waiting bit is set, then writes back the counts
  // it read with that bit alone set.
  task automatic host_skip(input int p);
    logic [15:0] value;
    int reads;
    reads = 0;
    do begin
      skip_read(value);
      reads++;
      if (reads > 100) begin
        report_error($sformatf("NBR_SKIP never showed partition %0d waiting", p));
        return;
      end
    end while (value[p] !== 1'b1);
    skip_write(skip_write_value(value, p), value);
  endtask

  task automatic expect_skips(input int p, input int earlier, input int taken, input string name);
    if (skips_taken[p] != earlier + taken) begin
      report_error($sformatf("%s on partition %0d: %0d skips taken, expected %0d", name, p, skips_taken[p] - earlier,
                             taken));
    end
  endtask

  // A codeword whose neighbor page stops after some words. The host skips it once the fabric has
  // sent them, the pass runs without the page, and the next weight closes the codeword. Late words
  // of the page, in order and then word 511 with fill_last, must all be dropped.
  task automatic skip_codeword(input int p, input int words, input int late, input string name);
    int skips;
    int drops;
    skips = skips_taken[p];
    drops = drop_count[p];
    fill_words[p] = words;
    fork
      run_codes(p, name, '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      begin
        wait_until_waiting(p);
        wait_fabric_done(p);
        host_skip(p);
        if (late > 0) begin
          for (int w = words; w < words + late; w++) begin
            fill_slot_queue[p].push_back('{address: {2'(p), 9'(w)}, last: 1'b0, data: class_word(p, last_page[p], w)});
          end
          fill_slot_queue[p].push_back('{address: {2'(p), 9'd511}, last: 1'b1,
                                         data: class_word(p, last_page[p], 511)});
        end
      end
    join
    expect_skips(p, skips, 1, name);
    if (drop_count[p] != drops + (late > 0 ? late + 1 : 0)) begin
      report_error($sformatf("%s on partition %0d: model dropped %0d words, expected %0d", name, p,
                             drop_count[p] - drops, late > 0 ? late + 1 : 0));
    end
    check_register(0, REG_FILL_DROPS + p);
  endtask

  task automatic skip_when_waiting(input int p);
    wait_until_waiting(p);
    wait_fabric_done(p);
    host_skip(p);
  endtask

  // One round of the race between a skip and the page's last word: the page stops before word
  // 511, the skip's frame leaves the host, and word 511 follows after a delay. The pass's LLRs tell
  // whether the skip won, and FILL_DROPS whether it won before word 511 left the input register.
  // Outcome 0 is the page used, 1 the skip with word 511 written, 2 the skip with it dropped.
  task automatic race_last_word(input int p, input int delay, output int outcome);
    logic [15:0] value;
    logic [15:0] data;
    int tag;
    int drops;
    outcome = -1;
    fill_words[p] = WORDS - 1;
    race_result[p] = RACE_NONE;
    script[p].load('{16'd320});
    wait_until_waiting(p);
    wait_fabric_done(p);
    check_register(0, REG_FILL_DROPS + p);
    drops = drop_count[p];
    skip_read(value);
    data = skip_write_value(value, p);
    tag = ring_post(0, 1'b1, REG_NBR_SKIP, data);
    while (ring_inflight[0].size() == 0) begin
      @(posedge clk);
    end
    repeat (delay) @(posedge clk);
    fill_slot_queue[p].push_back('{address: {2'(p), 9'd511}, last: 1'b1, data: class_word(p, last_page[p], 511)});
    ring_wait(tag, value);
    skip_read(value);
    skip_settle(data);
    run_codes(p, $sformatf("race with the last word, %0d cycles behind the skip", delay), '{16'd30},
              '{CODE_NEIGHBOR, CODE_DECODED});
    check_register(0, REG_FILL_DROPS + p);
    if (race_result[p] == RACE_PAGE && drop_count[p] == drops) begin
      outcome = 0;
    end else if (race_result[p] == RACE_SKIP && drop_count[p] - drops <= 1) begin
      outcome = 1 + drop_count[p] - drops;
    end else begin
      report_error($sformatf("race with the last word on partition %0d, %0d cycles behind the skip: %s, %0d drops",
                             p, delay, race_result[p] == RACE_PAGE ? "page used" : race_result[p] == RACE_SKIP
                             ? "skip taken" : "no pass seen", drop_count[p] - drops));
    end
  endtask

  // One round of the race between a skip and a neighbor command held by cmd_ready: cmd_ready rises
  // a delay after the skip's frame left the host. Outcome 1 is the skip taken, 0 ignored, and an
  // ignored skip is followed by the host's own so that the codeword goes on.
  task automatic race_command(input int p, input int delay, output int outcome);
    logic [15:0] value;
    logic [15:0] data;
    int tag;
    int skips;
    fill_words[p] = 0;
    command_block[2*p] = 1'b1;
    script[p].load('{16'd320});
    while (!neighbor_pending[p]) begin
      @(posedge clk);
    end
    wait_cycles(8);
    skip_read(value);
    data = skip_write_value(value, p);
    skips = skips_taken[p];
    tag = ring_post(0, 1'b1, REG_NBR_SKIP, data);
    while (ring_inflight[0].size() == 0) begin
      @(posedge clk);
    end
    repeat (delay) @(posedge clk);
    command_block[2*p] = 1'b0;
    ring_wait(tag, value);
    skip_read(value);
    skip_settle(data);
    outcome = skips_taken[p] - skips;
    if (outcome == 0) begin
      host_skip(p);
    end
    run_codes(p, $sformatf("race with cmd_ready, %0d cycles behind the skip", delay), '{16'd30},
              '{CODE_NEIGHBOR, CODE_DECODED});
  endtask

  // A search over the delay finds where the race changes sides, and the rounds around it must
  // change once, in order, and show every outcome.
  task automatic race_search(input int p, input bit last_word, input string name);
    int early;
    int late;
    int middle;
    int outcome;
    int last;
    int seen;
    int previous;
    early = 0;
    late = SKIP_RACE_CYCLES;
    last = last_word ? 2 : 0;
    if (last_word) race_last_word(p, early, outcome); else race_command(p, early, outcome);
    if (outcome != (last_word ? 0 : 1)) begin
      report_error($sformatf("%s on partition %0d: outcome %0d with no delay", name, p, outcome));
      return;
    end
    if (last_word) race_last_word(p, late, outcome); else race_command(p, late, outcome);
    if (outcome != last) begin
      report_error($sformatf("%s on partition %0d: outcome %0d after %0d cycles", name, p, outcome, late));
      return;
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      if (last_word) race_last_word(p, middle, outcome); else race_command(p, middle, outcome);
      if (outcome == (last_word ? 0 : 1)) begin
        early = middle;
      end else begin
        late = middle;
      end
    end
    seen = 0;
    previous = last_word ? 0 : 1;
    for (int delay = late - SKIP_RACE_SIDE; delay <= late + SKIP_RACE_SIDE; delay++) begin
      if (last_word) race_last_word(p, delay, outcome); else race_command(p, delay, outcome);
      if (outcome < 0 || (last_word ? outcome < previous : outcome > previous)) begin
        report_error($sformatf("%s on partition %0d: outcome %0d after %0d cycles follows %0d", name, p, outcome,
                               delay, previous));
      end else begin
        previous = outcome;
        seen |= 1 << outcome;
      end
    end
    // More rounds either side of the change, because the skip meets the cycle in which the slot
    // turns full only where the cycle's parity lets word 511 into its bank.
    for (int round = 0; round < 2 * SKIP_RACE_REPEATS; round++) begin
      if (last_word) race_last_word(p, late - 1 + round % 2, outcome); else race_command(p, late - 1 + round % 2, outcome);
      if (outcome < 0) begin
        report_error($sformatf("%s on partition %0d: no outcome after %0d cycles", name, p, late - 1 + round % 2));
      end
    end
    if (seen != (last_word ? 7 : 3)) begin
      report_error($sformatf("%s on partition %0d: the rounds around %0d cycles showed outcomes %b", name, p, late,
                             seen));
    end
    $display("%0t %s on partition %0d: the outcome changes at %0d cycles behind the skip's frame", $time, name, p,
             late);
  endtask

  task automatic test_skip();
    logic [15:0] value;
    logic [15:0] data;
    logic [15:0] stale;
    int skips [PARTS];
    int drops;
    int strays;
    int tag;
    cycle_limit = cycle + 600000;
    write_thresholds(16'd40, 16'd300, 16'h0008);

    // a skip after 0, 1, 256 and 511 words of the page, with late words after the first two
    fork
      skip_codeword(0, 0, 4, "skip after no word of the page, then late words");
      skip_codeword(1, 1, 8, "skip after one word of the page, then late words");
      skip_codeword(2, 256, 0, "skip after 256 words of the page");
      skip_codeword(3, WORDS - 1, 0, "skip after 511 words of the page");
    join
    check_all_registers();

    // Writes of the other node 0 registers carrying a skip's bits and counts skip nothing, while
    // one write of NBR_SKIP with every bit set skips all four partitions.
    for (int p = 0; p < PARTS; p++) begin
      skips[p] = skips_taken[p];
      fill_words[p] = 0;
    end
    fork
      run_codes(0, "skip bits written to other registers", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(1, "skip bits written to other registers", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(2, "skip bits written to other registers", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(3, "skip bits written to other registers", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      begin
        for (int p = 0; p < PARTS; p++) begin
          wait_until_waiting(p);
          wait_fabric_done(p);
        end
        skip_read(value);
        data = value | 16'h000F;
        ring_write(0, REG_STOP_THRESHOLD, data);
        ring_write(0, REG_NBR_THRESHOLD, data);
        ring_write(0, REG_PASS_LIMIT, data);
        ring_write(0, REG_STRAY_WEIGHTS + 1, data);
        ring_write(0, REG_FILL_DROPS + 2, data);
        ring_write(0, 'h00C, data);
        skip_read(value);
        if (value[3:0] !== 4'hF) begin
          report_error($sformatf("NBR_SKIP reads %04h after writes of other registers", value));
        end
        for (int p = 0; p < PARTS; p++) begin
          expect_skips(p, skips[p], 0, "skip bits written to other registers");
        end
        write_thresholds(16'd40, 16'd300, 16'h0008);
        skip_write(data, value);
      end
    join
    for (int p = 0; p < PARTS; p++) begin
      expect_skips(p, skips[p], 1, "one write skipping all four partitions");
    end

    // A second neighbor read in the same codeword after a skip uses its page, which overwrites
    // the skipped page's words. One write skips two partitions, each by its own bit and count.
    for (int p = 0; p < PARTS; p++) begin
      skips[p] = skips_taken[p];
    end
    fill_words[3] = 200;
    fill_words[0] = 10;
    fill_words[2] = 0;
    fork
      run_codes(3, "second neighbor read after a skip", '{16'd320, 16'd330, 16'd30},
                '{CODE_NEIGHBOR, CODE_NEIGHBOR, CODE_DECODED});
      skip_when_waiting(3);
      run_codes(0, "skipped by one write with partition 2", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(2, "skipped by one write with partition 0", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      begin
        wait_until_waiting(0);
        wait_until_waiting(2);
        wait_fabric_done(0);
        wait_fabric_done(2);
        skip_read(value);
        if (value[3:0] !== 4'b0101 && value[3:0] !== 4'b1101) begin
          report_error($sformatf("NBR_SKIP reads %04h with partitions 0 and 2 waiting", value));
        end
        skip_write(skip_write_value(value, 0) | skip_write_value(value, 2), value);
      end
    join
    expect_skips(0, skips[0], 1, "one write skipping two partitions");
    expect_skips(2, skips[2], 1, "one write skipping two partitions");
    expect_skips(3, skips[3], 1, "second neighbor read after a skip");
    if (neighbor_read[3] || neighbor_passes[3] == 0) begin
      report_error("the second neighbor read after a skip did not use its page");
    end

    // a skip to one partition while the other three fill their slots
    for (int p = 0; p < PARTS; p++) begin
      skips[p] = skips_taken[p];
    end
    fill_gap_percent = 50;
    fill_words[1] = 0;
    fork
      run_codes(0, "page filled beside a skip", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(1, "skip while the other slots fill", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(2, "page filled beside a skip", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(3, "page filled beside a skip", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      begin
        wait_until_waiting(1);
        while (slot_expected[0] < 60 || slot_expected[2] < 60 || slot_expected[3] < 60) begin
          @(posedge clk);
        end
        host_skip(1);
        if (slot_state[0] != SLOT_AWAITING || slot_state[2] != SLOT_AWAITING || slot_state[3] != SLOT_AWAITING) begin
          report_error("the other pages were complete before the skip");
        end
      end
    join
    fill_gap_percent = 0;
    expect_skips(1, skips[1], 1, "skip while the other slots fill");
    expect_skips(0, skips[0], 0, "page filled beside a skip");
    expect_skips(2, skips[2], 0, "page filled beside a skip");
    expect_skips(3, skips[3], 0, "page filled beside a skip");
    check_all_registers();

    // Skips that meet no wait are ignored and forgotten: an idle partition, one that waits for a
    // weight after its neighbor pass (u stays set, so 330 gets code 1), one that runs a long pass,
    // and one whose neighbor command waits for cmd_ready (its count already counts the command).
    for (int p = 0; p < PARTS; p++) begin
      skips[p] = skips_taken[p];
    end
    sense_stall_percent[4] = 80;
    sense_stall_percent[5] = 80;
    command_block[6] = 1'b1;
    page_delay[3] = 200;
    fork
      begin
        skip_read(value);
        skip_write(skip_write_value(value, 0), value);
      end
      begin
        run_codes(1, "neighbor read before a skip in the wait for a weight", '{16'd320}, '{CODE_NEIGHBOR});
        skip_read(value);
        skip_write(skip_write_value(value, 1), value);
      end
      begin
        script[2].load('{16'd250});
        wait_llr_word(2, 20);
        skip_read(value);
        skip_write(skip_write_value(value, 2), value);
        if (pass_queue[2].size() == 0) begin
          report_error("the long pass ended before the skip to it");
        end
      end
      begin
        script[3].load('{16'd320});
        while (!neighbor_pending[3]) begin
          @(posedge clk);
        end
        wait_cycles(20);
        skip_read(value);
        if (value[3] !== 1'b0) begin
          report_error($sformatf("NBR_SKIP reads %04h with the neighbor command of partition 3 held", value));
        end
        skip_write(skip_write_value(value, 3), value);
      end
    join
    command_block[6] = 1'b0;
    sense_stall_percent[4] = 0;
    sense_stall_percent[5] = 0;
    fork
      run_codes(0, "neighbor page after a skip to an idle partition", '{16'd320, 16'd30},
                '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(1, "skip in the wait for a weight", '{16'd330, 16'd30}, '{CODE_SOFT_PASS, CODE_DECODED});
      run_codes(2, "skip in a pass", '{16'd30}, '{CODE_SOFT_PASS, CODE_DECODED});
      run_codes(3, "skip with the neighbor command held", '{16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
    join
    page_delay[3] = 0;
    for (int p = 0; p < PARTS; p++) begin
      expect_skips(p, skips[p], 0, "skip that meets no wait");
    end
    check_all_registers();

    // A weight while the page is awaited is stray, and so is one while the skipped pass runs. The
    // weight offered in the cycle after that pass's last LLR word is decided.
    skips[2] = skips_taken[2];
    strays = stray_count[2];
    fill_words[2] = 100;
    script[2].load('{16'd320});
    wait_until_waiting(2);
    wait_fabric_done(2);
    weight_queue[2].push_back(16'd50);
    host_skip(2);
    wait_llr_word(2, 100);
    weight_queue[2].push_back(16'd60);
    while (!(llr_word_index[2] == WORDS - 1)) begin
      @(posedge clk);
    end
    while (llr_word_index[2] != 0) begin
      @(posedge clk);
    end
    weight_queue[2].push_back(16'd30);
    while (!part_quiet(2)) begin
      @(posedge clk);
    end
    wait_cycles(2);
    check_codes(2, "weights around a skipped pass", '{CODE_NEIGHBOR, CODE_DECODED});
    expect_skips(2, skips[2], 1, "weights around a skipped pass");
    if (stray_count[2] != strays + 2) begin
      report_error($sformatf("model counted %0d stray weights around a skipped pass, expected 2", stray_count[2] - strays));
    end
    check_register(0, REG_STRAY_WEIGHTS + 2);

    // a skip with a stale count and one with a count ahead are ignored, as is a write with the
    // partition's count but its bit clear; then the count read is taken
    skips[1] = skips_taken[1];
    fill_words[1] = 0;
    fork
      run_codes(1, "stale counts, then the count read", '{16'd320, 16'd30}, '{CODE_NEIGHBOR, CODE_DECODED});
      begin
        wait_until_waiting(1);
        wait_fabric_done(1);
        skip_read(value);
        data = skip_write_value(value, 1);
        stale = data;
        stale[7:6] = data[7:6] - 2'd1;
        skip_write(stale, value);
        stale[7:6] = data[7:6] + 2'd1;
        skip_write(stale, value);
        stale = data;
        stale[1] = 1'b0;
        skip_write(stale, value);
        if (value[1] !== 1'b1) begin
          report_error($sformatf("NBR_SKIP reads %04h after skips with stale counts", value));
        end
        expect_skips(1, skips[1], 0, "skip with a stale count");
        skip_write(data, value);
      end
    join
    expect_skips(1, skips[1], 1, "skip with the count read");

    // a stall decision after a skip: the skipped pass counts, u is clear, and the weight that
    // ordered the skipped read stays the last weight
    write_thresholds(16'd40, 16'd300, 16'h0018);
    fill_words[0] = 0;
    fill_words[1] = 0;
    fork
      run_codes(0, "stall after a skip and a soft pass", '{16'd320, 16'd200, 16'd250},
                '{CODE_NEIGHBOR, CODE_SOFT_PASS, CODE_GIVEN_UP});
      skip_when_waiting(0);
      run_codes(1, "stall after a skip and a second neighbor read", '{16'd320, 16'd310, 16'd315},
                '{CODE_NEIGHBOR, CODE_NEIGHBOR, CODE_GIVEN_UP});
      skip_when_waiting(1);
    join
    fill_words[2] = 0;
    fill_words[3] = 0;
    fork
      run_codes(2, "neighbor read before a stall", '{16'd320}, '{CODE_NEIGHBOR});
      skip_when_waiting(2);
      run_codes(3, "neighbor read before a lower weight", '{16'd320}, '{CODE_NEIGHBOR});
      skip_when_waiting(3);
    join
    write_thresholds(16'd40, 16'd1000, 16'h0018);
    fork
      run_codes(2, "stall right after a skip", '{16'd330}, '{CODE_GIVEN_UP});
      run_codes(3, "lower weight right after a skip", '{16'd319, 16'd30}, '{CODE_SOFT_PASS, CODE_DECODED});
    join
    write_thresholds(16'd40, 16'd300, 16'h0008);

    // Review finding S1: the ring is reset with the skip's frame in flight, the crossing performs
    // it, and the host sends the same write again after the partition's next neighbor command,
    // which must be ignored so that the new page is used.
    skips[0] = skips_taken[0];
    drops = drop_count[0];
    fill_words[0] = 0;
    script[0].load('{16'd320, 16'd330, 16'd30});
    wait_until_waiting(0);
    wait_fabric_done(0);
    page_delay[0] = 600;
    skip_read(value);
    data = skip_write_value(value, 0);
    tag = ring_post(0, 1'b1, REG_NBR_SKIP, data);
    while (ring_inflight[0].size() == 0) begin
      @(posedge ring_clk);
    end
    wait_ring_cycles(6);
    #1.3;
    ring_hold[0] = 1'b1;
    ring_rst_n = 1'b0;
    ring_resets++;
    wait_ring_cycles(5);
    #3.3;
    ring_rst_n = 1'b1;
    begin
      int unsigned start;
      start = cycle;
      while (skips_taken[0] == skips[0]) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          report_error("the skip in flight at the ring reset was not performed");
          break;
        end
      end
    end
    while (nbr_count[0] == nbr_skip_count(data, 0)) begin
      @(posedge clk);
    end
    wait_until_waiting(0);
    ring_hold[0] = 1'b0;
    if (!part_waiting(0)) begin
      report_error("the page after the ring reset was complete before the skip was sent again");
    end
    ring_wait(tag, value);
    skip_read(value);
    skip_settle(data);
    while (!part_quiet(0)) begin
      @(posedge clk);
    end
    wait_cycles(2);
    check_codes(0, "skip across a ring reset, sent again after the next neighbor command",
                '{CODE_NEIGHBOR, CODE_NEIGHBOR, CODE_DECODED});
    page_delay[0] = 0;
    expect_skips(0, skips[0], 1, "skip across a ring reset");
    if (drop_count[0] != drops || neighbor_passes[0] == 0 || neighbor_read[0]) begin
      report_error("the page after the skip across a ring reset was not used");
    end
    check_all_registers();

    // A core reset meets the skip's frame at a delay swept over its crossing. Whatever the skip
    // did before the reset, nothing waits after it and the counts read 0.
    for (int round = 0; round < 12; round++) begin
      fill_words[0] = 0;
      fill_words[1] = 0;
      script[0].load('{16'd320});
      script[1].load('{16'd320});
      wait_until_waiting(0);
      wait_until_waiting(1);
      wait_fabric_done(0);
      wait_fabric_done(1);
      skip_read(value);
      data = skip_write_value(value, 0);
      tag = ring_post(0, 1'b1, REG_NBR_SKIP, data);
      while (ring_inflight[0].size() == 0) begin
        @(posedge clk);
      end
      repeat (5 * round) @(posedge clk);
      core_reset_pulse(30);
      wait_cycles(RESET_READY_CYCLES + 2);
      for (int p = 0; p < PARTS; p++) begin
        code_log[p].clear();
      end
      ring_wait(tag, value);
      skip_read(value);
      skip_settle(data);
      if (value !== 16'h0000) begin
        report_error($sformatf("NBR_SKIP reads %04h after a core reset in mid-skip (round %0d)", value, round));
      end
    end

    // A skip sent to node 0 during a core reset returns untaken until the reset is over, and is
    // then performed while every partition is idle, so it is ignored, and the next neighbor reads
    // use their pages. It leaves three ring cycles into the reset, when node 0's ring side sees it.
    for (int p = 0; p < PARTS; p++) begin
      skips[p] = skips_taken[p];
    end
    fork
      core_reset_pulse(300);
      begin
        wait_ring_cycles(3);
        tag = ring_post(0, 1'b1, REG_NBR_SKIP, 16'h000F);
        while (!ring_result.exists(tag)) begin
          @(posedge clk);
          if (ring_result.exists(tag) && core_in_reset) begin
            report_error("the skip's frame was taken during the core reset");
          end
        end
      end
    join
    ring_wait(tag, value);
    skip_read(value);
    skip_settle(16'h000F);
    fork
      run_codes(0, "neighbor page after a skip in the first cycle after a core reset", '{16'd320, 16'd30},
                '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(1, "neighbor page after a skip in the first cycle after a core reset", '{16'd320, 16'd30},
                '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(2, "neighbor page after a skip in the first cycle after a core reset", '{16'd320, 16'd30},
                '{CODE_NEIGHBOR, CODE_DECODED});
      run_codes(3, "neighbor page after a skip in the first cycle after a core reset", '{16'd320, 16'd30},
                '{CODE_NEIGHBOR, CODE_DECODED});
    join
    for (int p = 0; p < PARTS; p++) begin
      expect_skips(p, skips[p], 0, "skip in the first cycle after a core reset");
    end
    check_all_registers();

    // the skip against the page's last word and against a held neighbor command
    race_search(2, 1'b1, "race with the last word");
    race_search(3, 1'b0, "race with cmd_ready");

    wait_quiet(20000);
    check_all_registers();
    $display("%0t skips taken: %0d, %0d, %0d and %0d", $time, skips_taken[0], skips_taken[1], skips_taken[2],
             skips_taken[3]);
  endtask

  // The host's side of the skip workload: it skips each neighbor read that the fabric gave up,
  // once the partition waits and the fabric has sent what it will.
  bit skip_workload_done = 1'b0;

  task automatic skip_host(input int p);
    while (!skip_workload_done) begin
      if (skip_wanted[p] && part_waiting(p) && fabric_done(p)) begin
        skip_wanted[p] = 1'b0;
        host_skip(p);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic test_skip_workload();
    int passes_before [PARTS];
    int skips_before [PARTS];
    int reads_before;
    int passes;
    int skips;
    int closed;
    int decoded;
    int drops;
    write_thresholds(16'd40, 16'd1000, 16'h0008);
    reads_before = page_count;
    given_up = 0;
    for (int p = 0; p < PARTS; p++) begin
      passes_before[p] = passes_checked[p];
      skips_before[p] = skips_taken[p];
      decoder_base[p] = codewords_closed[p];
      code_log[p].clear();
    end
    measure_sense = 1'b1;
    give_up_every = SKIP_GIVE_UP_EVERY;
    skip_decoder = 1'b1;
    skip_workload_done = 1'b0;
    decoder_codewords = SKIP_CODEWORDS;
    fork
      skip_host(0);
      skip_host(1);
      skip_host(2);
      skip_host(3);
      begin
        for (int p = 0; p < PARTS; p++) begin
          while (codewords_closed[p] - decoder_base[p] < SKIP_CODEWORDS) begin
            @(posedge clk);
          end
        end
        wait_quiet(20000);
        skip_workload_done = 1'b1;
      end
    join
    decoder_codewords = 0;
    skip_decoder = 1'b0;
    give_up_every = 0;
    measure_sense = 1'b0;
    check_all_registers();

    passes = 0;
    skips = 0;
    closed = 0;
    decoded = 0;
    drops = 0;
    for (int p = 0; p < PARTS; p++) begin
      passes += passes_checked[p] - passes_before[p];
      skips += skips_taken[p] - skips_before[p];
      closed += codewords_closed[p] - decoder_base[p];
      drops += drop_count[p];
      for (int i = 0; i < code_log[p].size(); i++) begin
        decoded += code_log[p].peek(i) == CODE_DECODED;
      end
      code_log[p].clear();
    end
    $display("%0t skip workload: %0d codewords closed, %0d decoded, %0d neighbor reads of which %0d given up, %s",
             $time, closed, decoded, page_count - reads_before, given_up,
             $sformatf("%0d skips taken, %0d passes, %0d fill words dropped", skips, passes, drops));
    if (closed != PARTS * SKIP_CODEWORDS || decoded != closed) begin
      report_error($sformatf("%0d of %0d codewords decoded", decoded, PARTS * SKIP_CODEWORDS));
    end
    if (given_up == 0 || skips != given_up) begin
      report_error($sformatf("%0d skips taken for %0d neighbor reads given up", skips, given_up));
    end
    if (drops != 0) begin
      report_error($sformatf("%0d fill words dropped with no word sent after a skip", drops));
    end
    $display("FIGURE skip_codewords_closed %0d", closed);
    $display("FIGURE skips_taken %0d", skips);
    $display("FIGURE skip_workload_passes %0d", passes);
    $display("FIGURE skip_fill_drops %0d", drops);
    if (sense_rate_count == 0) begin
      report_error("no pass was measured");
    end else begin
      $display("FIGURE sense_bits_per_cycle %0.2f", sense_rate_sum / sense_rate_count);
    end
    write_thresholds(16'd100, 16'd1000, 16'd4);
    check_all_registers();
  endtask

  // Passes with a stall before one word, counted at the channel ports: the cycle in which each word
  // is taken on both streams, and the cycles from word 16 to word 511 in which both streams are
  // valid and llr_ready is high but no word is taken. Words 0 to 15 wait for the first class
  // words, so they are not counted.
  localparam int SPAN_FIRST_WORD = 16;
  localparam int SPAN_LOST_KEPT = 4;
  localparam int STALL_WORDS [PARTS] = '{20, 101, 256, 300};
  localparam int STALL_LENGTHS [21] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 21, 22, 29, 30,
                                        64};
  localparam int LLR_STALL_LENGTHS [2] = '{5, 6};

  bit span_armed [PARTS];
  int span_words [CHANNELS];
  int unsigned span_taken [PARTS][WORDS];
  int span_lost [PARTS];
  int unsigned span_lost_cycle [PARTS][SPAN_LOST_KEPT];
  int span_lost_word [PARTS][SPAN_LOST_KEPT];

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (span_armed[p] && rst_n && !core_in_reset) begin
        bit taken [2];
        int counted;
        for (int s = 0; s < 2; s++) begin
          taken[s] = ch_valid_q[2*p+s] && ch_ready[2*p+s] === 1'b1;
        end
        counted = span_words[2*p] < span_words[2*p+1] ? span_words[2*p] : span_words[2*p+1];
        if (counted > SPAN_FIRST_WORD && ch_valid_q[2*p] && ch_valid_q[2*p+1] && llr_ready_q[p]
            && !(taken[0] && taken[1])) begin
          if (span_lost[p] < SPAN_LOST_KEPT) begin
            span_lost_cycle[p][span_lost[p]] = cycle;
            span_lost_word[p][span_lost[p]] = counted;
          end
          span_lost[p]++;
        end
        for (int s = 0; s < 2; s++) begin
          span_words[2*p+s] += taken[s];
        end
        if ((span_words[2*p] < span_words[2*p+1] ? span_words[2*p] : span_words[2*p+1]) > counted) begin
          span_taken[p][counted] = cycle;
          if (counted == WORDS - 1) begin
            span_armed[p] = 1'b0;
          end
        end
      end
    end
  end

  // One pass of a codeword on partition p, with or without the neighbor page, whose streams both
  // go invalid for a number of cycles before one word, or whose llr_ready is held low for them
  // after the LLR word before it. The codeword is closed first if it has the other kind of pass or
  // no pass left (PASS_LIMIT is 8).
  task automatic stall_pass(input int p, input bit neighbor, input bit llr_stall, input int word, input int length,
                            output int span, output int lost);
    logic [15:0] weight;
    logic [1:0] code;
    string name;
    name = $sformatf("%s pass, %s %0d cycles before word %0d", neighbor ? "neighbor" : "plain",
                     llr_stall ? "llr_ready low for" : "both streams invalid for", length, word);
    if (sched_state[p] == STATE_WAIT_WEIGHT && (neighbor_read[p] != neighbor || pass_count[p] >= 8)) begin
      run_codes(p, "close before a stalled pass", '{16'd50}, '{CODE_DECODED});
    end
    weight = sched_state[p] == STATE_IDLE && neighbor ? 16'd2000 : 16'd500;
    code = sched_state[p] == STATE_IDLE && neighbor ? CODE_NEIGHBOR : CODE_SOFT_PASS;

    for (int s = 0; s < 2; s++) begin
      span_words[2*p+s] = 0;
      if (!llr_stall) begin
        sense_gap_word[2*p+s] = word;
        sense_gap_cycles[2*p+s] = length;
      end
    end
    if (llr_stall) begin
      llr_pause_word[p] = word;
      llr_pause_cycles[p] = length;
    end
    span_lost[p] = 0;
    span_armed[p] = 1'b1;
    run_codes(p, name, '{weight}, '{code});
    if (span_armed[p]) begin
      report_error($sformatf("%s on partition %0d: the pass ended before its words were counted", name, p));
      span_armed[p] = 1'b0;
    end
    span = span_taken[p][WORDS-1] - span_taken[p][SPAN_FIRST_WORD];
    lost = span_lost[p];
  endtask

  int stall_spans [PARTS][$size(STALL_LENGTHS)][2];
  int llr_stall_spans [PARTS][$size(LLR_STALL_LENGTHS)][2];

  // Every case of one stall word on partition p, first with the neighbor page and then without it,
  // so that a codeword runs up to eight passes. A sense stall of L cycles delays the words after it
  // by L cycles, and by one more for odd L, because the next word is then ready on the wrong read
  // parity (Specification, Read-modify-write). Where llr_ready is held low, the port's backpressure
  // costs what it costs, but the page must add nothing to it.
  task automatic stall_cases(input int p);
    int word;
    int span;
    int lost;
    int allowed;
    int expected;
    word = STALL_WORDS[p];
    for (int neighbor = 1; neighbor >= 0; neighbor--) begin
      foreach (STALL_LENGTHS[i]) begin
        stall_pass(p, neighbor, 1'b0, word, STALL_LENGTHS[i], span, lost);
        stall_spans[p][i][neighbor] = span;
        allowed = STALL_LENGTHS[i] % 2;
        expected = WORDS - 1 - SPAN_FIRST_WORD + STALL_LENGTHS[i] + allowed;
        if (lost > allowed || span != expected) begin
          report_error($sformatf("%s pass, both streams invalid for %0d cycles before word %0d on partition %0d: %s",
                                 neighbor ? "neighbor" : "plain", STALL_LENGTHS[i], word, p,
                                 lost_text(p, allowed, span, expected)));
        end
      end
      foreach (LLR_STALL_LENGTHS[i]) begin
        stall_pass(p, neighbor, 1'b1, word, LLR_STALL_LENGTHS[i], span, lost);
        llr_stall_spans[p][i][neighbor] = span;
      end
    end
    foreach (LLR_STALL_LENGTHS[i]) begin
      if (llr_stall_spans[p][i][1] != llr_stall_spans[p][i][0]) begin
        report_error($sformatf("neighbor pass, llr_ready low for %0d cycles before LLR word %0d on partition %0d: %s",
                               LLR_STALL_LENGTHS[i], word, p,
                               $sformatf("words %0d to %0d taken in %0d cycles, and in %0d without the page",
                                         SPAN_FIRST_WORD, WORDS - 1, llr_stall_spans[p][i][1],
                                         llr_stall_spans[p][i][0])));
      end
    end
    if (sched_state[p] == STATE_WAIT_WEIGHT) begin
      run_codes(p, "close after the stalled passes", '{16'd50}, '{CODE_DECODED});
    end
  endtask

  function automatic string lost_text(input int p, input int allowed, input int span, input int expected);
    string text;
    text = $sformatf("words %0d to %0d taken in %0d cycles, expected %0d", SPAN_FIRST_WORD, WORDS - 1, span,
                     expected);
    if (span_lost[p] > allowed) begin
      text = {text, $sformatf("; word %0d not taken in cycle %0d with both streams valid and llr_ready high",
                              span_lost_word[p][allowed], span_lost_cycle[p][allowed])};
    end
    return text;
  endfunction

  // Each partition stalls before its own word: 20, 101, 256 and 300.
  task automatic test_nbr_stall();
    write_thresholds(16'd100, 16'd1000, 16'd8);
    fork
      stall_cases(0);
      stall_cases(1);
      stall_cases(2);
      stall_cases(3);
    join
    foreach (STALL_LENGTHS[i]) begin
      $display("sense stall of %0d: words 16 to 511 in %0d %0d %0d %0d cycles with the page, %0d %0d %0d %0d without",
               STALL_LENGTHS[i], stall_spans[0][i][1], stall_spans[1][i][1], stall_spans[2][i][1],
               stall_spans[3][i][1], stall_spans[0][i][0], stall_spans[1][i][0], stall_spans[2][i][0],
               stall_spans[3][i][0]);
    end
    foreach (LLR_STALL_LENGTHS[i]) begin
      $display("llr_ready stall of %0d: words 16 to 511 in %0d %0d %0d %0d cycles with the page, %s",
               LLR_STALL_LENGTHS[i], llr_stall_spans[0][i][1], llr_stall_spans[1][i][1], llr_stall_spans[2][i][1],
               llr_stall_spans[3][i][1], $sformatf("%0d %0d %0d %0d without", llr_stall_spans[0][i][0],
                                                   llr_stall_spans[1][i][0], llr_stall_spans[2][i][0],
                                                   llr_stall_spans[3][i][0]));
    end
    wait_quiet(20000);
    write_thresholds(16'd100, 16'd1000, 16'd4);
    check_all_registers();
  endtask

  // A ring reset while the core is in reset, with writes to node 0 and to every partition sent
  // during that core reset. The writes come back untaken until the core reset is over, and a
  // frame in flight at the ring reset is sent again after the quiet time, so both must be
  // performed (Interface, Resets). Each round resets the ring for another 2 to 10 ring cycles.
  task automatic test_ring_core_reset();
    logic [15:0] stop;
    logic [15:0] old_stop;
    logic [15:0] words [PARTS];
    logic [15:0] old_words [PARTS];
    logic [15:0] value;
    int tags [RING_NODES];
    int refused [RING_NODES];
    int early;
    for (int length = 2; length <= 10; length++) begin
      old_stop = stop_threshold;
      stop = 16'd100 + 16'(20 * length);
      for (int p = 0; p < PARTS; p++) begin
        old_words[p] = shadow_table[p][0];
        words[p] = old_words[p] ^ (16'h1111 << (p + length % 4));
      end

      // writes 20 core cycles into the core reset
      @(posedge clk);
      core_reset_enter();
      wait_cycles(20);
      for (int n = 0; n < RING_NODES; n++) begin
        refused[n] = ring_refused[n];
      end
      tags[0] = ring_post(0, 1'b1, REG_STOP_THRESHOLD, stop);
      for (int p = 0; p < PARTS; p++) begin
        tags[p+1] = ring_post(p + 1, 1'b1, REG_TABLE, words[p]);
      end

      // the ring reset once every write has come back, taken or not
      for (int n = 0; n < RING_NODES; n++) begin
        while (ring_refused[n] == refused[n] && !ring_result.exists(tags[n])) begin
          @(posedge ring_clk);
        end
      end
      early = 0;
      #1.3;
      ring_rst_n = 1'b0;
      ring_resets++;
      wait_ring_cycles(length);
      #3.3;
      ring_rst_n = 1'b1;
      wait_ring_cycles(RING_RESET_QUIET);
      wait_cycles(200);
      for (int n = 0; n < RING_NODES; n++) begin
        early += ring_result.exists(tags[n]);
      end
      core_reset_leave();

      // every register written reads back its new value
      for (int n = 0; n < RING_NODES; n++) begin
        ring_wait(tags[n], value);
      end
      for (int n = 0; n < RING_NODES; n++) begin
        tags[n] = ring_post(n, 1'b0, n == 0 ? REG_STOP_THRESHOLD : REG_TABLE, 16'h0000);
      end
      for (int n = 0; n < RING_NODES; n++) begin
        logic [15:0] written;
        logic [15:0] previous;
        ring_wait(tags[n], value);
        written = n == 0 ? stop : words[n-1];
        previous = n == 0 ? old_stop : old_words[n-1];
        if (value !== written) begin
          report_error($sformatf("node %0d register %03h reads %04h%s after a write during a core reset %s, expected %04h",
                                 n, n == 0 ? REG_STOP_THRESHOLD : REG_TABLE, value,
                                 value === previous ? ", its old value," : "",
                                 $sformatf("and a ring reset of %0d ring cycles", length), written));
        end
      end
      if (early != 0) begin
        report_error($sformatf("%0d writes came back taken during the core reset (ring reset of %0d ring cycles)", early,
                               length));
      end

      // node 0 decides with the new STOP_THRESHOLD, which is above the old one
      run_codes(length % PARTS, "weight equal to the STOP_THRESHOLD written during a core reset", '{stop},
                '{CODE_DECODED});
    end
    write_thresholds(16'd100, 16'd1000, 16'd4);
    check_all_registers();
  endtask

  // until a frame comes back on ring_out, taken or not
  task automatic wait_frame_back(input int node, input int tag, input int refused, output bit taken);
    int unsigned start;
    start = ring_cycle;
    do begin
      @(posedge ring_clk);
      #0.1;
      if (ring_cycle - start > 4 * RING_LATENCY) begin
        report_error($sformatf("node %0d: frame %0d did not come back", node, tag));
        $display("BENCH FAIL");
        $finish;
      end
    end while (!ring_result.exists(tag) && ring_refused[node] == refused);
    taken = ring_result.exists(tag);
  endtask

  // A write around both resets. rst_n falls fall_ns after the ring edge that puts the command
  // word on ring_in. Once the frame is back, taken or not, the ring is reset after delay core
  // cycles for length ring cycles, and rst_n rises hold core cycles after the ring's quiet time.
  // Then the register is read back. A write that returned taken and reads its old value is lost.
  task automatic write_across_resets(input int node, input int address, input real fall_ns, input int delay,
                                     input int length, input int hold, output bit taken, output bit lost);
    logic [15:0] previous;
    logic [15:0] written;
    logic [15:0] value;
    real start;
    real edge_zero;
    int refused;
    int tag;
    void'(expected_register(node, address, previous));
    written = previous ^ (16'h0101 << (ring_cycle % 8));
    refused = ring_refused[node];

    // the command word leaves on edge_zero, after enough ring cycles to drop rst_n first
    @(posedge ring_clk);
    start = $realtime;
    edge_zero = start + 20.0;
    if (fall_ns < 0.0) begin
      edge_zero += 10.0 * $rtoi(-fall_ns / 10.0);
    end
    fork
      begin
        #(edge_zero - 9.5 - start);
        tag = ring_post(node, 1'b1, address, written);
        #9.6;
        if (ring_inflight[node].size() != 1) begin
          report_error($sformatf("node %0d: the write was not sent on the edge swept from", node));
        end
      end
      begin
        #(edge_zero + fall_ns - start);
        core_reset_enter();
      end
    join
    wait_frame_back(node, tag, refused, taken);

    // ring reset and the release of the core reset
    repeat (delay) @(posedge clk);
    #0.2;
    ring_rst_n = 1'b0;
    ring_resets++;
    wait_ring_cycles(length);
    #3.3;
    ring_rst_n = 1'b1;
    wait_ring_cycles(RING_RESET_QUIET);
    wait_cycles(hold);
    core_reset_leave();
    wait_cycles(RESET_READY_CYCLES + 2);

    // an untaken frame has been sent again, and the read goes behind the write
    ring_wait(tag, value);
    ring_read(node, address, value);
    lost = taken && value === previous;
    if (!lost && value !== written) begin
      report_error($sformatf("node %0d register %03h reads %04h after a write of %04h across both resets%s", node,
                             address, value, written, taken ? "" : ", sent again after it returned untaken"));
    end

    // the model takes what the block holds, so that later checks see only new faults
    if (node == 0) begin
      stop_threshold = value;
    end else begin
      shadow_table[node-1][address] = value;
    end
  endtask

  // rst_n's fall swept over every node's take of a write. The reset pin reaches the core
  // registers five clk edges after it falls, so the pin falls that much earlier, and the sweep
  // runs four clk cycles longer to cover the core's access. With early set the ring reset comes
  // in the first ring cycle after the frame's return, and otherwise within 20 core cycles.
  task automatic write_sweep(input bit early, input real step_ns, input int hold_max);
    int taken_count [RING_NODES];
    int lost_count [RING_NODES];
    int writes;
    int taken_total;
    int lost_total;
    real lag;
    real span;
    bit taken;
    bit lost;
    lag = 5.0 * clk_period_ns;
    span = SWEEP_ACCESS_NS + 4.0 * clk_period_ns - SWEEP_FIRST_NS;
    writes = 0;
    taken_total = 0;
    lost_total = 0;
    for (int position = 0; position < RING_NODES; position++) begin
      int node;
      node = RING_ORDER[position];
      taken_count[node] = 0;
      lost_count[node] = 0;
      for (int i = 0; i * step_ns <= span; i++) begin
        real offset;
        int address;
        offset = SWEEP_FIRST_NS + i * step_ns;
        address = node == 0 ? REG_STOP_THRESHOLD : REG_TABLE + (i + node) % 16;
        write_across_resets(node, address, 20.0 * position + offset - lag, early ? 0 : (i * 7) % 21,
                            2 + (i * 5 + node) % 9, 20 + (i * 13 + node * 29) % (hold_max - 19), taken, lost);
        writes++;
        taken_count[node] += taken;
        lost_count[node] += lost;
        if (lost && lost_count[node] == 1) begin
          report_error($sformatf("node %0d: a write taken with rst_n falling %0.1f ns after edge 0 was lost %s", node,
                                 20.0 * position + offset - lag, "across the ring reset"));
        end
      end
      taken_total += taken_count[node];
      lost_total += lost_count[node];
      $display("%s node %0d: %0d writes returned taken, %0d of them lost", test_name, node, taken_count[node],
               lost_count[node]);
    end
    $display("%s: %0d writes with clk at %0.3f ns, %0d returned taken, %0d of them lost", test_name, writes,
             clk_period_ns, taken_total, lost_total);
    if (lost_total != 0) begin
      report_error($sformatf("%0d of %0d writes that returned taken were lost", lost_total, taken_total));
    end
    if (taken_total == 0 || taken_total == writes) begin
      report_error($sformatf("the sweep of %0d writes did not cross the take (%0d taken)", writes, taken_total));
    end
  endtask

  // the sweep with both clocks at their rated frequencies
  task automatic test_ring_write_sweep();
    write_sweep(1'b0, SWEEP_STEP_NS, 100);
    check_all_registers();
  endtask

  // The sweep at the lowest core clock that Integration, Clocks allows, a third of the ring's
  // frequency, with the ring reset as early as the host may send it. +bound_period_ns takes
  // another core clock period for a look outside the bound.
  task automatic test_ring_write_bound();
    real period;
    real bound;
    period = clk_period_ns;
    bound = 30.0;
    void'($value$plusargs("bound_period_ns=%f", bound));
    clk_period_ns = bound;
    wait_cycles(2);
    write_sweep(1'b1, 3.0 * SWEEP_STEP_NS, 100);
    clk_period_ns = period;
    wait_cycles(2);
    check_all_registers();
  endtask

  // Writes with the core clock at 150 to 250 ns and no core reset, each met by a ring reset of 2
  // to 6 ring cycles within three ring cycles of its return. After the reset a node may return
  // frames untaken until its write has been made, and the host sends them again. The clock is
  // below the bound of Integration, Clocks, so the run drops no read before its writes.
  task automatic test_ring_write_slow();
    int taken_count [RING_NODES];
    int lost_count [RING_NODES];
    int taken_total;
    int lost_total;
    real period;
    period = clk_period_ns;
    lost_total = 0;
    for (int n = 0; n < RING_NODES; n++) begin
      taken_count[n] = 0;
      lost_count[n] = 0;
    end
    for (int i = 0; i < SLOW_WRITES; i++) begin
      int node;
      int address;
      int refused;
      int tag;
      bit taken;
      logic [15:0] previous;
      logic [15:0] written;
      logic [15:0] value;
      node = RING_ORDER[i % RING_NODES];
      address = node == 0 ? REG_STOP_THRESHOLD : REG_TABLE + (3 * i) % 16;
      clk_period_ns = 150.0 + (i * 37) % 101;
      wait_cycles(2);
      void'(expected_register(node, address, previous));
      written = previous ^ 16'(16'h3C71 + 16'(i));
      refused = ring_refused[node];
      tag = ring_post(node, 1'b1, address, written);
      wait_frame_back(node, tag, refused, taken);
      if (!taken) begin
        report_error($sformatf("node %0d returned a write untaken with no core reset", node));
      end
      taken_count[node] += taken;

      wait_ring_cycles((i / RING_NODES) % 3);
      #(1.2 + (i % 4) * 2.1);
      ring_rst_n = 1'b0;
      ring_resets++;
      wait_ring_cycles(2 + (i * 3) % 5);
      #3.3;
      ring_rst_n = 1'b1;
      wait_ring_cycles(RING_RESET_QUIET);

      ring_wait(tag, value);
      ring_read(node, address, value);
      if (taken && value === previous) begin
        lost_count[node]++;
        lost_total++;
        if (lost_count[node] == 1) begin
          report_error($sformatf("node %0d register %03h reads its old value %04h after a write of %04h %s", node,
                                 address, value, written,
                                 $sformatf("that returned taken, clk at %0.0f ns", clk_period_ns)));
        end
      end else if (value !== written) begin
        report_error($sformatf("node %0d register %03h reads %04h after a write of %04h", node, address, value,
                               written));
      end
      if (node == 0) begin
        stop_threshold = value;
      end else begin
        shadow_table[node-1][address] = value;
      end
    end
    taken_total = 0;
    for (int p = 0; p < RING_NODES; p++) begin
      $display("%s node %0d: %0d writes returned taken, %0d of them lost", test_name, RING_ORDER[p],
               taken_count[RING_ORDER[p]], lost_count[RING_ORDER[p]]);
      taken_total += taken_count[p];
    end
    $display("%s: %0d writes with clk at 150 to 250 ns, %0d returned taken, %0d of them lost", test_name,
             SLOW_WRITES, taken_total, lost_total);
    if (lost_total != 0) begin
      report_error($sformatf("%0d of %0d writes that returned taken were lost", lost_total, taken_total));
    end
    clk_period_ns = period;
    wait_cycles(2);
    check_all_registers();
  endtask

  // until the host has sent a frame posted for the node, with the ring cycle of its command word
  task automatic wait_sent(input int node, output int unsigned sent);
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (ring_inflight[node].size() == 0);
    sent = ring_cycle;
  endtask

  // Ring cycles from a read's command word to its return and to its answer, the latest of three
  // reads that start one ring cycle apart, so that each phase of a slow core clock is seen.
  task automatic measure_read(input int node, input int address, output int returned, output int answered);
    logic [15:0] expected;
    logic [15:0] value;
    int unsigned sent;
    int tag;
    void'(expected_register(node, address, expected));
    returned = 0;
    answered = 0;
    for (int k = 0; k < 3; k++) begin
      bit back;
      int refused;
      wait_cycles(READ_BOUND_SETTLE_CYCLES);
      wait_ring_cycles(k + 1);
      #0.2;
      refused = ring_refused[node];
      tag = ring_post(node, 1'b0, address, 16'h0000);
      wait_sent(node, sent);
      back = 1'b0;
      while (!ring_result.exists(tag) && ring_cycle - sent < 3000) begin
        @(posedge ring_clk);
        #0.1;
        if (ring_awaiting[node] && !back) begin
          back = 1'b1;
          if (ring_cycle - sent > returned) begin
            returned = ring_cycle - sent;
          end
        end
      end
      if (ring_cycle - sent > answered) begin
        answered = ring_cycle - sent;
      end
      ring_wait(tag, value);
      if (value !== expected) begin
        report_error($sformatf("node %0d register %03h reads %04h, expected %04h", node, address, value, expected));
      end
      if (ring_refused[node] != refused) begin
        report_error($sformatf("node %0d returned a read untaken with its crossing idle", node));
      end
    end
  endtask

  // One round of the read bound run. The read of the first word is sent, and the ring is reset for
  // length ring cycles from the edge fall ring cycles after its command word left. The host then
  // holds, at once, a read of the second word and a write of the third, in either order, and the
  // dropped read behind them. A read that was answered before the reset is sent again all the same.
  task automatic read_bound_round(input int node, input int align, input int fall, input int length,
                                  input bit write_first, input int round, output int wrong, output bit lost,
                                  output bit dropped, output string wrong_text, output string lost_text);
    int addresses [3];
    logic [15:0] expected [3];
    int tags [3];
    logic [15:0] written;
    logic [15:0] value;
    int unsigned sent;
    int refused;
    int stray;
    string reset_text;
    ring_op_t dropped_op;

    // the dropped word, the word read after the reset and the word written
    if (node == 0) begin
      addresses = '{REG_NBR_THRESHOLD, REG_STOP_THRESHOLD, REG_PASS_LIMIT};
    end else begin
      addresses = '{REG_TABLE + 13, REG_TABLE + 6, REG_TABLE + 10};
    end
    for (int i = 0; i < 3; i++) begin
      void'(expected_register(node, addresses[i], expected[i]));
    end
    if (node == 0) begin
      written = (expected[2] ^ 16'(1 + round % 31)) & 16'h001F;
    end else begin
      written = 16'h4192 ^ 16'(round % 4096);
      if (written == expected[2]) begin
        written ^= 16'h0800;
      end
    end
    reset_text = $sformatf("a ring reset of %0d ring cycles %0d ring cycles after the read of %03h, %s first, %s",
                           length, fall, addresses[0], write_first ? "write" : "read",
                           $sformatf("clk at %0.1f ns", clk_period_ns));
    stray = ring_stray_answers;
    wrong = 0;
    wrong_text = "";
    lost_text = "";

    // the read, and the ring reset after its return
    wait_cycles(READ_BOUND_SETTLE_CYCLES);
    wait_ring_cycles(align);
    #0.2;
    refused = ring_refused[node];
    tags[0] = ring_post(node, 1'b0, addresses[0], 16'h0000);
    wait_sent(node, sent);
    repeat (fall) @(posedge ring_clk);
    #1.2;
    dropped = !ring_result.exists(tags[0]);
    if (ring_refused[node] != refused || dropped && !ring_awaiting[node]) begin
      report_error($sformatf("node %0d: the read of %03h did not return taken before the ring reset", node,
                             addresses[0]));
    end
    ring_rst_n = 1'b0;
    ring_resets++;
    wait_ring_cycles(length);

    // the frames after the quiet time
    if (dropped) begin
      dropped_op = ring_pending[node].pop_front();
      if (dropped_op.tag != tags[0] || ring_pending[node].size() != 0) begin
        report_error($sformatf("node %0d: the host did not hold the dropped read alone", node));
      end
    end else begin
      ring_wait(tags[0], value);
      if (value !== expected[0]) begin
        wrong++;
        wrong_text = $sformatf("node %0d register %03h answers %04h, expected %04h, before %s", node, addresses[0],
                               value, expected[0], reset_text);
      end
    end
    if (write_first) begin
      tags[2] = ring_post(node, 1'b1, addresses[2], written);
      tags[1] = ring_post(node, 1'b0, addresses[1], 16'h0000);
    end else begin
      tags[1] = ring_post(node, 1'b0, addresses[1], 16'h0000);
      tags[2] = ring_post(node, 1'b1, addresses[2], written);
    end
    if (dropped) begin
      ring_pending[node].push_back(dropped_op);
    end else begin
      tags[0] = ring_post(node, 1'b0, addresses[0], 16'h0000);
    end
    #3.3;
    ring_rst_n = 1'b1;

    // every answer carries its own word
    for (int i = 0; i < 2; i++) begin
      ring_wait(tags[i], value);
      if (value !== expected[i]) begin
        wrong++;
        if (wrong_text == "") begin
          wrong_text = $sformatf("node %0d register %03h answers %04h, expected %04h, after %s", node, addresses[i],
                                 value, expected[i], reset_text);
        end
      end
    end
    ring_wait(tags[2], value);
    wrong += ring_stray_answers - stray;

    // the write, which returned taken, reads back once the crossing has settled
    wait_cycles(READ_BOUND_SETTLE_CYCLES);
    ring_read(node, addresses[2], value);
    lost = value !== written;
    if (lost) begin
      lost_text = $sformatf("node %0d register %03h reads %04h%s after a write of %04h that returned taken, after %s",
                            node, addresses[2], value, value === expected[2] ? ", its old value," : "", written,
                            reset_text);
    end
    if (node == 0) begin
      pass_limit = value;
    end else begin
      shadow_table[node-1][addresses[2]] = value;
    end

    // a round that went wrong leaves the next one its words as they were
    if (wrong != 0 || lost) begin
      ring_write(node, addresses[0], expected[0]);
      ring_write(node, addresses[1], expected[1]);
    end
  endtask

  // The case of a read dropped by a ring reset, at the lowest core clock that Integration, Clocks
  // allows where the ring may be reset, a third of the ring's frequency. The ring reset's fall is
  // swept over every ring cycle from the read's return to its answer, two of every three rounds
  // with the shortest reset. +bound_period_ns takes another core clock period.
  task automatic test_ring_read_bound();
    logic [15:0] old_stop;
    logic [15:0] old_nbr;
    logic [15:0] old_limit;
    int rounds [RING_NODES];
    int dropped_count [RING_NODES];
    int wrong_count [RING_NODES];
    int lost_count [RING_NODES];
    int untaken_count [RING_NODES];
    int returned_at [RING_NODES];
    int answered_at [RING_NODES];
    int rounds_total;
    int dropped_total;
    int wrong_total;
    int lost_total;
    int untaken_total;
    int round;
    real period;
    real bound;
    period = clk_period_ns;
    bound = 30.0;
    void'($value$plusargs("bound_period_ns=%f", bound));
    old_stop = stop_threshold;
    old_nbr = nbr_threshold;
    old_limit = pass_limit;
    clk_period_ns = bound;
    wait_cycles(2);

    round = 0;
    for (int position = 0; position < RING_NODES; position++) begin
      int node;
      int refused;
      node = RING_ORDER[position];
      rounds[node] = 0;
      dropped_count[node] = 0;
      wrong_count[node] = 0;
      lost_count[node] = 0;
      refused = ring_refused[node];

      // known words, and the read's timing at this clock
      ring_write(node, node == 0 ? REG_NBR_THRESHOLD : REG_TABLE + 13, 16'hDE15 + 16'(node));
      ring_write(node, node == 0 ? REG_STOP_THRESHOLD : REG_TABLE + 6, 16'hA0B2 + 16'(node));
      measure_read(node, node == 0 ? REG_NBR_THRESHOLD : REG_TABLE + 13, returned_at[node], answered_at[node]);

      for (int fall = returned_at[node]; fall <= answered_at[node] - 2; fall++) begin
        for (int k = 0; k < 3; k++) begin
          int wrong;
          bit lost;
          bit dropped;
          string wrong_text;
          string lost_text;
          read_bound_round(node, (fall + k) % 3, fall, k < 2 ? 2 : 3 + fall % 4,
                           k == 1 || (k == 2 && fall % 2 == 1), round, wrong, lost, dropped, wrong_text, lost_text);
          round++;
          rounds[node]++;
          dropped_count[node] += dropped;
          if (wrong != 0 && wrong_count[node] == 0) begin
            report_error(wrong_text);
          end
          if (lost && lost_count[node] == 0) begin
            report_error(lost_text);
          end
          wrong_count[node] += wrong;
          lost_count[node] += lost;
        end
      end
      untaken_count[node] = ring_refused[node] - refused;
    end

    rounds_total = 0;
    dropped_total = 0;
    wrong_total = 0;
    lost_total = 0;
    untaken_total = 0;
    for (int position = 0; position < RING_NODES; position++) begin
      int node;
      node = RING_ORDER[position];
      $display("%s node %0d: read back in %0d and answered in %0d ring cycles, %0d rounds, %s", test_name, node,
               returned_at[node], answered_at[node], rounds[node],
               $sformatf("%0d with the read dropped, %0d wrong answers, %0d lost writes, %0d frames returned untaken",
                         dropped_count[node], wrong_count[node], lost_count[node], untaken_count[node]));
      rounds_total += rounds[node];
      dropped_total += dropped_count[node];
      wrong_total += wrong_count[node];
      lost_total += lost_count[node];
      untaken_total += untaken_count[node];
    end
    $display("%s: %0d rounds with clk at %0.3f ns, %0d with the read dropped, %0d wrong answers, %0d lost writes, %s",
             test_name, rounds_total, clk_period_ns, dropped_total, wrong_total, lost_total,
             $sformatf("%0d frames returned untaken", untaken_total));
    if (wrong_total != 0 || lost_total != 0) begin
      report_error($sformatf("%0d wrong answers and %0d lost writes in %0d rounds", wrong_total, lost_total,
                             rounds_total));
    end
    if (dropped_total == 0) begin
      report_error($sformatf("no ring reset of %0d rounds dropped a read", rounds_total));
    end

    clk_period_ns = period;
    wait_cycles(2);
    write_thresholds(old_stop, old_nbr, old_limit);
    check_all_registers();
  endtask

  // A run may name several tests, comma separated. Each after the first starts from a core reset
  // and the configuration, with the stimulus settings back at their defaults, so that a design
  // description with a limit on its runs can hold every test.
  task automatic restart();
    ring_gap_random = 0;
    ring_min_gap = 0;
    fill_gap_percent = 0;
    measure_sense = 1'b0;
    sense_rate_sum = 0.0;
    sense_rate_count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      sense_stall_percent[c] = 0;
      command_stall_percent[c] = 0;
      command_block[c] = 1'b0;
      sense_gap_word[c] = -1;
    end
    for (int p = 0; p < PARTS; p++) begin
      llr_mode[p] = 0;
      llr_pause_word[p] = -1;
      span_armed[p] = 1'b0;
      page_delay[p] = 0;
      fill_fault[p] = 0;
      hold_weights[p] = 1'b0;
      code_log[p].clear();
    end
    for (int n = 0; n < RING_NODES; n++) begin
      ring_burst[n] = 1'b0;
      ring_hold[n] = 1'b0;
    end
    core_reset_pulse(20);
    wait_cycles(RESET_READY_CYCLES + 2);
    cycle_limit = cycle + 200000;
    configure();
  endtask

  task automatic run_test(input string name);
    $display("%0t configured, running %s", $time, name);
    case (name)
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
      "stall": test_stall();
      "stall_workload": test_stall_workload();
      "skip": test_skip();
      "skip_workload": test_skip_workload();
      "nbr_stall": test_nbr_stall();
      "ring_core_reset": test_ring_core_reset();
      "ring_write_sweep": test_ring_write_sweep();
      "ring_write_slow": test_ring_write_slow();
      "ring_write_bound": test_ring_write_bound();
      "ring_read_bound": test_ring_read_bound();
      default: report_error($sformatf("unknown test %s", name));
    endcase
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
      decoder_base[p] = 0;
      llr_low_left[p] = 0;
      llr_high_left[p] = 0;
      llr_pause_word[p] = -1;
      llr_pause_left[p] = 0;
      script_wait[p] = -1;
      pass_queue[p] = new();
      decision_queue[p] = new();
      code_log[p] = new();
      passes_checked[p] = 0;
      last_weight[p] = 16'h0000;
      last_code[p] = CODE_DECODED;
      fill_words[p] = WORDS;
      last_page[p] = 0;
      skip_wanted[p] = 1'b0;
      skips_taken[p] = 0;
      skip_late_words[p] = 0;
      race_result[p] = RACE_NONE;
      fill_slot_queue[p] = new();
      page_requests[p] = new();
      weight_queue[p] = new();
      script[p] = new();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      sense_stall_percent[c] = 0;
      command_stall_percent[c] = 0;
      command_block[c] = 1'b0;
      sense_gap_word[c] = -1;
      sense_gap_left[c] = 0;
      sense_word_index[c] = 0;
      sense_sequence[c] = 0;
      expected_commands[c] = new();
      sense_jobs[c] = new();
      pass_span[c] = new();
    end
    skip_history = new();
    for (int n = 0; n < RING_NODES; n++) begin
      ring_awaiting[n] = 1'b0;
      ring_refused[n] = 0;
      ring_burst[n] = 1'b0;
      ring_hold[n] = 1'b0;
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
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          if (first > 0) begin
            restart();
          end
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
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
