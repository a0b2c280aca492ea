// Pass control, stream join and read-modify-write sequencing
// A pass starts from the registered pass start and takes words 0 to 511 in order, each when both
// sense streams hold one and, in a neighbor pass, its class word is in the class FIFO. A taken word
// waits in the join stage for its group's read parity and for room in the LLR output buffer, is
// read, and is written back three cycles later. The pass ends when word 511 leaves on the LLR port.
module srp_part_control #(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // pass ports
  input  logic       pass_valid,
  input  logic [2:0] pass_index,
  input  logic       pass_nbr,
  output logic       pass_done,

  // pass state
  output logic       pass_start,
  output logic [2:0] start_index,
  output logic       running,
  output logic [2:0] index,
  output logic       nbr,
  output logic       pass_zero,

  // join
  input  logic       sense0_valid,
  input  logic       sense1_valid,
  input  logic       class_available,
  output logic       take,

  // buffer groups
  output logic [1:0] group_ce,
  output logic [1:0] group_we,
  output logic [7:0] even_addr,
  output logic [7:0] odd_addr,
  output logic       read_group,

  // output buffer
  output logic       push,
  output logic       push_last,
  input  logic       pop,
  input  logic       last_sent
);

  localparam logic [8:0] LAST_WORD = 9'd511;
  localparam logic [2:0] DEPTH     = 3'(BUFFER_DEPTH);

  logic       start_valid;
  logic       start_nbr;
  logic       issue;
  logic       parity;
  logic [8:0] join_count;
  logic       join_done;
  logic       join_valid;
  logic [8:0] join_word;
  logic       read_valid;
  logic [8:0] read_word;
  logic       data_valid;
  logic [8:0] data_word;
  logic       write_valid;
  logic [8:0] write_word;
  logic [2:0] buffer_used;
  logic       buffer_room;
  logic [1:0] read_enable;
  logic [1:0] write_enable;

  // pass input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_index <= pass_index;
    start_nbr   <= pass_nbr;
  end

  // A pass start is only expected while idle. One that arrives during a pass is ignored so
  // that the pass in progress keeps its table and word count.
  assign pass_start = start_valid & ~running;

  // pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      index     <= 3'd0;
      nbr       <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (pass_start) begin
        running <= 1'b1;
        index   <= start_index;
        nbr     <= start_nbr;
      end else if (last_sent) begin
        running <= 1'b0;
      end
      pass_done <= last_sent;
    end
  end

  assign pass_zero = (index == 3'd0);

  // read parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // join
  assign buffer_room = (buffer_used != DEPTH) | pop;
  assign issue       = join_valid & (parity == join_word[0]) & buffer_room;
  assign take        = sense0_valid & sense1_valid & running & ~join_done
                     & (~nbr | class_available) & (~join_valid | issue);

  // word counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_count <= 9'd0;
      join_done  <= 1'b0;
    end else if (pass_start) begin
      join_count <= 9'd0;
      join_done  <= 1'b0;
    end else if (take) begin
      join_count <= join_count + 9'd1;
      join_done  <= (join_count == LAST_WORD);
    end
  end

  // pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid  <= 1'b0;
      read_valid  <= 1'b0;
      data_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (take) begin
        join_valid <= 1'b1;
      end else if (issue) begin
        join_valid <= 1'b0;
      end
      read_valid  <= issue;
      data_valid  <= read_valid;
      write_valid <= data_valid;
    end
  end

  // pipeline words
  always_ff @(posedge clk) begin
    if (take) begin
      join_word <= join_count;
    end
    read_word  <= join_word;
    data_word  <= read_word;
    write_word <= data_word;
  end

  assign read_group = read_word[0];

  // Group g reads on cycles of parity g and writes on the others, so a read and a write never
  // meet on one group. Pass 0 adds to zero and skips the read.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      read_enable[g]  = issue & (join_word[0] == g[0]) & ~pass_zero;
      write_enable[g] = write_valid & (write_word[0] == g[0]);
    end
  end

  assign group_ce  = read_enable | write_enable;
  assign group_we  = write_enable;
  assign even_addr = write_enable[0] ? write_word[8:1] : join_word[8:1];
  assign odd_addr  = write_enable[1] ? write_word[8:1] : join_word[8:1];

  // output buffer
  assign push      = write_valid;
  assign push_last = (write_word == LAST_WORD);

  // Every issued word holds a place in the output buffer until it moves into the LLR slice,
  // so the words in flight never overrun the buffer when llr_ready drops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_used <= 3'd0;
    end else if (issue && !pop) begin
      buffer_used <= buffer_used + 3'd1;
    end else if (!issue && pop) begin
      buffer_used <= buffer_used - 3'd1;
    end
  end

  // buffer checks
  // Registers start random in gate-level runs, where this reset may read high before it has
  // acted, so the checks wait until it has been released for eight cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 |-> buffer_used <= DEPTH);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && take |-> !join_done);

endmodule
