// Pass scheduler of one partition. A weight is decided in the cycle after it is taken, from flags
// kept in registers at the east edge, and the decision register then drives the spine state,
// which sends the sense commands through the west-edge slices and the pass start to the
// partition. A weight that arrives while a pass, a neighbor fill or a command is outstanding is
// only counted.
module srp_top_sched (
  input  logic             clk,
  input  logic             rst_n,
  // The reset pin, read only by the assertions. Registers start random in gate-level runs, so
  // the assertions stay off until the pin has been released after a reset.
  input  logic             rst_pin_n,

  // syndrome weight and decision
  input  logic             syn_valid,
  output logic             syn_ready,
  input  logic [15:0]      syn_weight,
  output logic             dec_valid,
  output logic [1:0]       dec_code,

  // thresholds and limit
  input  logic [15:0]      stop_threshold,
  input  logic [15:0]      nbr_threshold,
  input  logic [3:0]       pass_limit_next,
  input  logic             stall_stop,

  // sense commands, even and odd channel
  output logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_ready,
  output logic [1:0][1:0]  cmd_op,
  output logic [1:0][2:0]  cmd_pass,

  // partition
  output logic             pass_valid,
  output logic [2:0]       pass_index,
  output logic             pass_nbr,
  input  logic             pass_done,

  // neighbor slot
  output logic             nbr_start,
  input  logic             slot_full,

  // NBR_SKIP (node 0, address 0x003): a write performed in this cycle, its bit for this
  // partition and the count field that the skip must carry; the waiting bit and the count that
  // the register reads back; the skip taken, which ends the slot's wait
  input  logic             skip_write,
  input  logic             skip_bit,
  input  logic [1:0]       skip_count,
  output logic             nbr_waiting,
  output logic [1:0]       nbr_count,
  output logic             nbr_skip,

  output logic [15:0]      stray_weights
);

  localparam logic [1:0] CodeStop    = 2'd0;
  localparam logic [1:0] CodeSoft    = 2'd1;
  localparam logic [1:0] CodeNbr     = 2'd2;
  localparam logic [1:0] CodeGiveUp  = 2'd3;
  localparam logic [1:0] OpSoft      = 2'd1;
  localparam logic [1:0] OpNbr       = 2'd2;

  logic             weight_valid;
  logic [15:0]      weight;
  logic [15:0]      last_weight;
  logic             accepts;
  logic [3:0]       pass_count;
  logic             nbr_used;
  logic             limit_reached;
  logic             row_stop;
  logic             row_nbr;
  logic             row_stall;
  logic             accepted;
  logic             stray;
  logic [1:0]       code;
  logic             closes;
  logic [2:0]       dec_pass;
  logic             dec_nbr;
  logic             soft_now;
  logic             fill_pass;
  logic             issue_soft;
  logic [2:0]       issue_index;
  logic             issue_nbr;
  logic [1:0]       cmd_busy;
  logic [1:0]       cmd_busy_next;
  logic             pass_running;
  logic             pass_running_next;
  logic             fill_wait;
  logic             fill_wait_next;
  logic [1:0]       spine_valid;
  logic [1:0]       spine_op;
  logic [1:0][2:0]  spine_pass;
  logic [1:0]       slice_ready;
  logic [4:0]       even_out;
  logic [1:0]       cmd_sent;
  logic             done_seen;
  logic             zero_reached;
  logic             inc_reached;
  logic             same_reached;
  logic             skip_request;

  // weight input register, east edge
  always_ff @(posedge clk) begin
    syn_ready    <= rst_n;
    weight_valid <= rst_n & syn_valid & syn_ready;
    weight       <= syn_weight;
  end

  // last decided weight, east edge
  always_ff @(posedge clk) begin
    if (accepted) begin
      last_weight <= weight;
    end
  end

  // decision
  assign row_stop = weight <= stop_threshold;
  assign row_nbr  = (weight >= nbr_threshold) & ~nbr_used;
  assign accepted = weight_valid & accepts;
  assign stray    = weight_valid & ~accepts;

  // A codeword holds a last weight once a decision has left it open, which is exactly when a pass
  // has been counted or the neighbor page read, so no flag is kept for it. The stall row comes
  // after the neighbor row, so a rising weight still gets its neighbor read.
  assign row_stall = stall_stop & ((pass_count != 4'd0) | nbr_used) & (weight >= last_weight);

  always_comb begin
    if (row_stop) begin
      code = CodeStop;
    end else if (limit_reached) begin
      code = CodeGiveUp;
    end else if (row_nbr) begin
      code = CodeNbr;
    end else if (row_stall) begin
      code = CodeGiveUp;
    end else begin
      code = CodeSoft;
    end
  end

  assign closes = (code == CodeStop) | (code == CodeGiveUp);

  // decision register, east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_code  <= CodeStop;
    end else begin
      dec_valid <= accepted;
      dec_code  <= code;
    end
    dec_pass <= pass_count[2:0];
    dec_nbr  <= nbr_used;
  end

  // codeword state, east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 4'd0;
      nbr_used   <= 1'b0;
    end else if (accepted && closes) begin
      pass_count <= 4'd0;
      nbr_used   <= 1'b0;
    end else if ((accepted && code == CodeSoft) || fill_pass) begin
      pass_count <= pass_count + 4'd1;
    end else if (accepted && code == CodeNbr) begin
      nbr_used <= 1'b1;
    end
    // A skip starts the pass without the neighbor page, so the codeword may order it again.
    if (nbr_skip) begin
      nbr_used <= 1'b0;
    end
  end

  // The limit compare is kept one cycle ahead, for the pass count and limit of the next cycle.
  assign zero_reached = pass_limit_next == 4'd0;
  assign inc_reached  = pass_count + 4'd1 >= pass_limit_next;
  assign same_reached = pass_count >= pass_limit_next;

  always_ff @(posedge clk) begin
    if (!rst_n || (accepted && closes)) begin
      limit_reached <= zero_reached;
    end else if ((accepted && code == CodeSoft) || fill_pass) begin
      limit_reached <= inc_reached;
    end else begin
      limit_reached <= same_reached;
    end
  end

  // A weight is taken only with nothing outstanding, including a decision on its way to the
  // spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepts <= 1'b1;
    end else begin
      accepts <= (cmd_busy_next == 2'd0)
               & ~pass_running_next
               & ~fill_wait_next
               & ~(accepted & ~closes);
    end
  end

  // ignored weights, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_weights <= 16'd0;
    end else if (stray && stray_weights != 16'hFFFF) begin
      stray_weights <= stray_weights + 16'd1;
    end
  end

  // spine events
  assign soft_now    = dec_valid & (dec_code == CodeSoft);
  assign nbr_start   = dec_valid & (dec_code == CodeNbr);
  assign fill_pass   = fill_wait & (slot_full | skip_request) & ~cmd_busy[0];
  assign issue_soft  = soft_now | fill_pass;
  assign issue_index = soft_now ? dec_pass : pass_count[2:0];
  assign issue_nbr   = soft_now ? dec_nbr : 1'b1;

  always_comb begin
    cmd_busy_next     = cmd_busy & ~cmd_sent;
    pass_running_next = pass_running & ~done_seen;
    fill_wait_next    = fill_wait & ~fill_pass;
    if (issue_soft) begin
      cmd_busy_next     = 2'b11;
      pass_running_next = 1'b1;
    end
    if (nbr_start) begin
      cmd_busy_next[0] = 1'b1;
      fill_wait_next   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy     <= 2'b00;
      pass_running <= 1'b0;
      fill_wait    <= 1'b0;
    end else begin
      cmd_busy     <= cmd_busy_next;
      pass_running <= pass_running_next;
      fill_wait    <= fill_wait_next;
    end
  end

  // command registers, spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 2'b00;
    end else if (issue_soft) begin
      spine_valid <= 2'b11;
    end else if (nbr_start) begin
      spine_valid <= 2'b01;
    end else begin
      spine_valid <= spine_valid & ~slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_soft || nbr_start) begin
      spine_op      <= nbr_start ? OpNbr : OpSoft;
      spine_pass[0] <= nbr_start ? 3'd0 : issue_index;
      spine_pass[1] <= issue_index;
    end
  end

  // command slices, west edge
  srp_skid #(
    .WIDTH (5),
    .FLAGS (2)
  ) u_even_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (spine_valid[0]),
    .in_ready  (slice_ready[0]),
    .in_data   ({spine_op, spine_pass[0]}),
    .out_valid (cmd_valid[0]),
    .out_ready (cmd_ready[0]),
    .out_data  (even_out)
  );

  assign cmd_op[0]   = even_out[4:3];
  assign cmd_pass[0] = even_out[2:0];

  // The odd channel only ever gets soft pass commands, so its slice carries the pass alone.
  srp_skid #(
    .WIDTH (3)
  ) u_odd_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (spine_valid[1]),
    .in_ready  (slice_ready[1]),
    .in_data   (spine_pass[1]),
    .out_valid (cmd_valid[1]),
    .out_ready (cmd_ready[1]),
    .out_data  (cmd_pass[1])
  );

  assign cmd_op[1] = OpSoft;

  always_ff @(posedge clk) begin
    cmd_sent <= {2{rst_n}} & cmd_valid & cmd_ready;
  end

  // pass start and pass done, beside the partition
  always_ff @(posedge clk) begin
    pass_valid <= rst_n & issue_soft;
    pass_index <= issue_index;
    pass_nbr   <= issue_nbr & ~nbr_skip;
    done_seen  <= rst_n & pass_done;
  end

  // Neighbor skip (NBR_SKIP). The partition waits for its page in state fill once the neighbor
  // command has left (cmd_busy[0] clear). A skip write for it is registered here in the cycle
  // after it is performed, and only if it carries the partition's neighbor command count as it
  // stands in that cycle. The registered request is taken in the next cycle if the partition
  // waits for its page and the slot is not full; it then enters the fill pass without the page.
  // Otherwise it is dropped.
  always_ff @(posedge clk) begin
    skip_request <= rst_n & skip_write & skip_bit & (skip_count == nbr_count);
    if (!rst_n) begin
      nbr_count <= 2'd0;
    end else if (nbr_start) begin
      nbr_count <= nbr_count + 2'd1;
    end
  end

  assign nbr_waiting = fill_wait & ~cmd_busy[0];
  assign nbr_skip    = skip_request & nbr_waiting & ~slot_full;

  // checks
  a_one_row : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    accepted |-> $onehot({row_stop, ~row_stop & limit_reached, ~row_stop & ~limit_reached & row_nbr,
                          ~row_stop & ~limit_reached & ~row_nbr & row_stall,
                          ~row_stop & ~limit_reached & ~row_nbr & ~row_stall}));

  a_stall : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    accepted && code == CodeGiveUp && !limit_reached |->
      stall_stop && (pass_count != 4'd0 || nbr_used) && weight >= last_weight);

  a_decided : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    dec_valid == $past(accepted));

  a_full_page : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    issue_soft && issue_nbr && !nbr_skip |-> slot_full);

  a_skip_fill : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    nbr_skip |-> fill_pass && !soft_now && !nbr_start && !accepted);

  a_one_issue : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
    !(soft_now && fill_pass) && !(issue_soft && nbr_start));

endmodule
