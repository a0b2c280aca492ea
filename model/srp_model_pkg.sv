// Reference model of the LLR arithmetic, the pass scheduler's decision and the register map
package srp_model_pkg;

  localparam int PARTS = 4;
  localparam int CHANNELS = 8;
  localparam int WORDS = 512;
  localparam int LANES = 64;
  localparam int RING_NODES = 5;

  // ring timing, in ring cycles
  localparam int RING_LATENCY = 11;
  localparam int RING_RESET_QUIET = 16;

  // node 0 registers
  localparam int REG_STOP_THRESHOLD = 'h000;
  localparam int REG_NBR_THRESHOLD = 'h001;
  localparam int REG_PASS_LIMIT = 'h002;
  localparam int REG_NBR_SKIP = 'h003;
  localparam int REG_STRAY_WEIGHTS = 'h004;
  localparam int REG_FILL_DROPS = 'h008;

  // PASS_LIMIT fields
  localparam int PASS_LIMIT_BITS = 4;
  localparam int STALL_STOP_BIT = 4;

  // NBR_SKIP fields: a waiting bit for each partition in bits 3:0, and its 2-bit neighbor command
  // count in bits 2p+5:2p+4
  localparam int NBR_COUNT_BIT = 4;
  localparam int NBR_COUNT_WIDTH = 2;
  localparam logic [15:0] NBR_SKIP_BITS = 16'h0FFF;

  // partition registers
  localparam int REG_TABLE = 'h000;
  localparam int REG_TABLE_COMMIT = 'h010;
  localparam int REG_STATUS = 'h011;
  localparam int REG_AGG_LATENCY = 'h012;

  localparam logic [15:0] AGG_LATENCY_RESET = 16'h00F0;
  localparam int AGG_LATENCY_CYCLES = 5;

  // decision codes
  localparam logic [1:0] CODE_DECODED = 2'd0;
  localparam logic [1:0] CODE_SOFT_PASS = 2'd1;
  localparam logic [1:0] CODE_NEIGHBOR = 2'd2;
  localparam logic [1:0] CODE_GIVEN_UP = 2'd3;

  // command codes
  localparam logic [1:0] OP_SENSE = 2'd1;
  localparam logic [1:0] OP_NEIGHBOR = 2'd2;

  // Table word k holds pass k/2 and sense bit k mod 2, class c in bits 4c+3:4c
  typedef logic [15:0][15:0] table_t;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // stimulus data, reproducible from its coordinates
  function automatic logic [31:0] sense_word(input int part, input int stream, input int serial,
                                             input int word);
    logic [31:0] key;
    key = {part[1:0], stream[0], serial[19:0], word[8:0]};
    return mix32(key ^ 32'h5bd1e995);
  endfunction

  function automatic logic [127:0] class_word(input int part, input int page, input int word);
    logic [127:0] classes;
    for (int j = 0; j < 4; j++) begin
      classes[32*j +: 32] = mix32({part[1:0], j[1:0], page[18:0], word[8:0]} ^ 32'h27d4eb2f);
    end
    return classes;
  endfunction

  function automatic logic [63:0] sense_pair(input int part, input int serial, input int word);
    return {sense_word(part, 1, serial, word), sense_word(part, 0, serial, word)};
  endfunction

  // LLR arithmetic
  function automatic logic [3:0] saturate(input int sum);
    if (sum > 7) begin
      return 4'sd7;
    end
    if (sum < -7) begin
      return -4'sd7;
    end
    return sum[3:0];
  endfunction

  function automatic logic [255:0] llr_update(input logic [255:0] previous, input logic [63:0] sense,
                                              input logic [127:0] classes, input table_t table_words,
                                              input int pass, input bit use_neighbor);
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      int neighbor_class;
      int sense_bit;
      logic [15:0] entries;
      logic signed [3:0] correction;
      logic signed [3:0] stored;
      int base;
      sense_bit = sense[lane];
      neighbor_class = use_neighbor ? int'(classes[2*lane +: 2]) : 0;
      entries = table_words[2*pass + sense_bit];
      correction = entries[4*neighbor_class +: 4];
      stored = previous[4*lane +: 4];
      base = (pass == 0) ? 0 : int'(stored);
      result[4*lane +: 4] = saturate(base + int'(correction));
    end
    return result;
  endfunction

  function automatic bit llr_in_range(input logic [255:0] word);
    for (int lane = 0; lane < LANES; lane++) begin
      if (word[4*lane +: 4] === 4'b1000 || $isunknown(word[4*lane +: 4])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // pass scheduler decision, rows in the order 0, 3, 2, 3 (stalled), 1
  // The codeword holds a last weight once a decision has left it open, which is exactly when a pass
  // has started or a neighbor page was read, so the caller keeps no flag of its own.
  function automatic logic [1:0] decide(input logic [15:0] weight, input int passes, input bit neighbor_read,
                                        input logic [15:0] stop_threshold, input logic [15:0] nbr_threshold,
                                        input logic [15:0] pass_limit, input logic [15:0] last_weight);
    int limit;
    bit stall_stop;
    bit has_last;
    limit = int'(pass_limit[PASS_LIMIT_BITS-1:0]);
    stall_stop = pass_limit[STALL_STOP_BIT];
    has_last = passes != 0 || neighbor_read;
    if (limit > 8) begin
      limit = 8;
    end
    if (weight <= stop_threshold) begin
      return CODE_DECODED;
    end
    if (passes >= limit) begin
      return CODE_GIVEN_UP;
    end
    if (weight >= nbr_threshold && !neighbor_read) begin
      return CODE_NEIGHBOR;
    end
    if (stall_stop && has_last && weight >= last_weight) begin
      return CODE_GIVEN_UP;
    end
    return CODE_SOFT_PASS;
  endfunction

  // neighbor skip
  function automatic int next_nbr_count(input int count);
    return (count + 1) % (1 << NBR_COUNT_WIDTH);
  endfunction

  function automatic logic [15:0] nbr_skip_value(input logic [PARTS-1:0] waiting,
                                                 input logic [PARTS-1:0][NBR_COUNT_WIDTH-1:0] counts);
    logic [15:0] value;
    value = 16'h0000;
    for (int p = 0; p < PARTS; p++) begin
      value[p] = waiting[p];
      value[NBR_COUNT_BIT + NBR_COUNT_WIDTH*p +: NBR_COUNT_WIDTH] = counts[p];
    end
    return value;
  endfunction

  function automatic int nbr_skip_count(input logic [15:0] value, input int part);
    return int'(value[NBR_COUNT_BIT + NBR_COUNT_WIDTH*part +: NBR_COUNT_WIDTH]);
  endfunction

  // A skip of a partition is requested by its bit, and only with the count that the partition
  // holds when the write is performed.
  function automatic bit skip_requested(input logic [15:0] data, input int part, input int count);
    return data[part] && nbr_skip_count(data, part) == count;
  endfunction

  // A request is taken in the cycle after the write by a partition that waits for its page, unless
  // the slot is full in that cycle, and is forgotten otherwise.
  function automatic bit skip_taken(input bit requested, input bit waiting, input bit slot_full);
    return requested && waiting && !slot_full;
  endfunction

  // the host's write for one partition: the counts as read, with only that partition's bit set
  function automatic logic [15:0] skip_write_value(input logic [15:0] read_value, input int part);
    logic [15:0] value;
    value = read_value & NBR_SKIP_BITS;
    value[PARTS-1:0] = '0;
    value[part] = 1'b1;
    return value;
  endfunction

  // ring command word
  function automatic logic [15:0] ring_command(input int node, input bit write, input int address);
    logic [15:0] word;
    word = 16'h8000;
    word[12:10] = node[2:0];
    word[9] = write;
    word[8:0] = address[8:0];
    return word;
  endfunction

  // registers that exist and can be written
  function automatic bit register_writable(input int node, input int address);
    if (node == 0) begin
      return address <= REG_NBR_SKIP;
    end
    return address < 16;
  endfunction

  function automatic logic [15:0] register_write_mask(input int node, input int address);
    if (node == 0 && address == REG_PASS_LIMIT) begin
      return 16'h001F;
    end
    if (node == 0 && address == REG_NBR_SKIP) begin
      return NBR_SKIP_BITS;
    end
    return 16'hFFFF;
  endfunction

  function automatic bit register_mapped(input int node, input int address);
    if (node == 0) begin
      return address <= REG_NBR_SKIP || (address >= REG_STRAY_WEIGHTS && address < REG_FILL_DROPS + 4);
    end
    return address <= REG_AGG_LATENCY;
  endfunction

endpackage
