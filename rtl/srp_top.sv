// Top level of Oudh-SRP. Four partitions sit around a spine that holds the aggressor cache, the
// neighbor page fill and the pass scheduler, and the top has a register beside every partition
// port. Sense streams enter and commands leave at the west edge, LLR words and decisions leave at
// the east edge, and the fill port and the register ring are on the north edge.
module srp_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // The top's own chains (0 to 3) are stitched in the layout, so scan_in[3:0] has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // west edge
  input  logic [31:0]  ch0_data,
  input  logic         ch0_valid,
  output logic         ch0_ready,
  input  logic [31:0]  ch1_data,
  input  logic         ch1_valid,
  output logic         ch1_ready,
  input  logic [31:0]  ch2_data,
  input  logic         ch2_valid,
  output logic         ch2_ready,
  input  logic [31:0]  ch3_data,
  input  logic         ch3_valid,
  output logic         ch3_ready,
  input  logic [31:0]  ch4_data,
  input  logic         ch4_valid,
  output logic         ch4_ready,
  input  logic [31:0]  ch5_data,
  input  logic         ch5_valid,
  output logic         ch5_ready,
  input  logic [31:0]  ch6_data,
  input  logic         ch6_valid,
  output logic         ch6_ready,
  input  logic [31:0]  ch7_data,
  input  logic         ch7_valid,
  output logic         ch7_ready,
  output logic         cmd0_valid,
  input  logic         cmd0_ready,
  output logic [1:0]   cmd0_op,
  output logic [2:0]   cmd0_pass,
  output logic         cmd1_valid,
  input  logic         cmd1_ready,
  output logic [1:0]   cmd1_op,
  output logic [2:0]   cmd1_pass,
  output logic         cmd2_valid,
  input  logic         cmd2_ready,
  output logic [1:0]   cmd2_op,
  output logic [2:0]   cmd2_pass,
  output logic         cmd3_valid,
  input  logic         cmd3_ready,
  output logic [1:0]   cmd3_op,
  output logic [2:0]   cmd3_pass,
  output logic         cmd4_valid,
  input  logic         cmd4_ready,
  output logic [1:0]   cmd4_op,
  output logic [2:0]   cmd4_pass,
  output logic         cmd5_valid,
  input  logic         cmd5_ready,
  output logic [1:0]   cmd5_op,
  output logic [2:0]   cmd5_pass,
  output logic         cmd6_valid,
  input  logic         cmd6_ready,
  output logic [1:0]   cmd6_op,
  output logic [2:0]   cmd6_pass,
  output logic         cmd7_valid,
  input  logic         cmd7_ready,
  output logic [1:0]   cmd7_op,
  output logic [2:0]   cmd7_pass,

  // east edge
  output logic [255:0] llr0_data,
  output logic         llr0_valid,
  output logic         llr0_last,
  input  logic         llr0_ready,
  output logic [255:0] llr1_data,
  output logic         llr1_valid,
  output logic         llr1_last,
  input  logic         llr1_ready,
  output logic [255:0] llr2_data,
  output logic         llr2_valid,
  output logic         llr2_last,
  input  logic         llr2_ready,
  output logic [255:0] llr3_data,
  output logic         llr3_valid,
  output logic         llr3_last,
  input  logic         llr3_ready,
  input  logic         syn0_valid,
  output logic         syn0_ready,
  input  logic [15:0]  syn0_weight,
  output logic         dec0_valid,
  output logic [1:0]   dec0_code,
  input  logic         syn1_valid,
  output logic         syn1_ready,
  input  logic [15:0]  syn1_weight,
  output logic         dec1_valid,
  output logic [1:0]   dec1_code,
  input  logic         syn2_valid,
  output logic         syn2_ready,
  input  logic [15:0]  syn2_weight,
  output logic         dec2_valid,
  output logic [1:0]   dec2_code,
  input  logic         syn3_valid,
  output logic         syn3_ready,
  input  logic [15:0]  syn3_weight,
  output logic         dec3_valid,
  output logic [1:0]   dec3_code,

  // north edge
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [10:0]  fill_addr,
  input  logic [127:0] fill_data,
  input  logic         fill_last,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out
);

  // port groups
  logic [7:0][31:0]   ch_data;
  logic [7:0]         ch_valid;
  logic [7:0]         ch_ready;
  logic [7:0]         cmd_valid;
  logic [7:0]         cmd_ready;
  logic [7:0][1:0]    cmd_op;
  logic [7:0][2:0]    cmd_pass;
  logic [3:0][255:0]  llr_data;
  logic [3:0]         llr_valid;
  logic [3:0]         llr_last;
  logic [3:0]         llr_ready;
  logic [3:0]         syn_valid;
  logic [3:0]         syn_ready;
  logic [3:0][15:0]   syn_weight;
  logic [3:0]         dec_valid;
  logic [3:0][1:0]    dec_code;

  // resets
  logic [3:0]         part_rst_n;
  logic [3:0]         part_ring_rst_n;
  logic [3:0]         core_rst_n;
  logic               spine_rst_n;
  logic               ring_node_rst_n;

  // partition pins
  logic [3:0][1:0][31:0] sense_data;
  logic [3:0][1:0]    sense_valid;
  logic [3:0][1:0]    sense_ready;
  logic [3:0]         agg_req_valid;
  logic [3:0][10:0]   agg_req_addr;
  logic [3:0][127:0]  agg_data;
  logic [3:0][2:0]    agg_phase;
  logic [3:0]         pass_valid;
  logic [3:0][2:0]    pass_index;
  logic [3:0]         pass_nbr;
  logic [3:0]         pass_done;
  logic [3:0][255:0]  part_llr_data;
  logic [3:0]         part_llr_valid;
  logic [3:0]         part_llr_last;
  logic [3:0]         part_llr_ready;
  logic [3:0][15:0]   ring_to_part;
  logic [3:0][15:0]   ring_from_part;

  // spine
  logic [15:0]        ring_node_out;
  logic [15:0]        stop_threshold;
  logic [15:0]        nbr_threshold;
  logic [3:0]         pass_limit_next;
  logic               stall_stop;
  logic [3:0][15:0]   stray_weights;
  logic [3:0][15:0]   fill_drops;
  logic [3:0]         nbr_start;
  logic [3:0]         slot_full;
  logic [3:0]         nbr_waiting;
  logic [3:0][1:0]    nbr_count;
  logic [3:0]         nbr_skip;
  logic               skip_write;
  logic [11:0]        skip_data;
  logic               cycle_parity;
  logic               fill_write;
  logic [2:0]         fill_bank;
  logic [7:0]         fill_row;
  logic [127:0]       fill_word;

  assign ch_data[0]  = ch0_data;
  assign ch_valid[0] = ch0_valid;
  assign ch0_ready   = ch_ready[0];
  assign ch_data[1]  = ch1_data;
  assign ch_valid[1] = ch1_valid;
  assign ch1_ready   = ch_ready[1];
  assign ch_data[2]  = ch2_data;
  assign ch_valid[2] = ch2_valid;
  assign ch2_ready   = ch_ready[2];
  assign ch_data[3]  = ch3_data;
  assign ch_valid[3] = ch3_valid;
  assign ch3_ready   = ch_ready[3];
  assign ch_data[4]  = ch4_data;
  assign ch_valid[4] = ch4_valid;
  assign ch4_ready   = ch_ready[4];
  assign ch_data[5]  = ch5_data;
  assign ch_valid[5] = ch5_valid;
  assign ch5_ready   = ch_ready[5];
  assign ch_data[6]  = ch6_data;
  assign ch_valid[6] = ch6_valid;
  assign ch6_ready   = ch_ready[6];
  assign ch_data[7]  = ch7_data;
  assign ch_valid[7] = ch7_valid;
  assign ch7_ready   = ch_ready[7];

  assign cmd0_valid   = cmd_valid[0];
  assign cmd_ready[0] = cmd0_ready;
  assign cmd0_op      = cmd_op[0];
  assign cmd0_pass    = cmd_pass[0];
  assign cmd1_valid   = cmd_valid[1];
  assign cmd_ready[1] = cmd1_ready;
  assign cmd1_op      = cmd_op[1];
  assign cmd1_pass    = cmd_pass[1];
  assign cmd2_valid   = cmd_valid[2];
  assign cmd_ready[2] = cmd2_ready;
  assign cmd2_op      = cmd_op[2];
  assign cmd2_pass    = cmd_pass[2];
  assign cmd3_valid   = cmd_valid[3];
  assign cmd_ready[3] = cmd3_ready;
  assign cmd3_op      = cmd_op[3];
  assign cmd3_pass    = cmd_pass[3];
  assign cmd4_valid   = cmd_valid[4];
  assign cmd_ready[4] = cmd4_ready;
  assign cmd4_op      = cmd_op[4];
  assign cmd4_pass    = cmd_pass[4];
  assign cmd5_valid   = cmd_valid[5];
  assign cmd_ready[5] = cmd5_ready;
  assign cmd5_op      = cmd_op[5];
  assign cmd5_pass    = cmd_pass[5];
  assign cmd6_valid   = cmd_valid[6];
  assign cmd_ready[6] = cmd6_ready;
  assign cmd6_op      = cmd_op[6];
  assign cmd6_pass    = cmd_pass[6];
  assign cmd7_valid   = cmd_valid[7];
  assign cmd_ready[7] = cmd7_ready;
  assign cmd7_op      = cmd_op[7];
  assign cmd7_pass    = cmd_pass[7];

  assign llr0_data    = llr_data[0];
  assign llr0_valid   = llr_valid[0];
  assign llr0_last    = llr_last[0];
  assign llr_ready[0] = llr0_ready;
  assign llr1_data    = llr_data[1];
  assign llr1_valid   = llr_valid[1];
  assign llr1_last    = llr_last[1];
  assign llr_ready[1] = llr1_ready;
  assign llr2_data    = llr_data[2];
  assign llr2_valid   = llr_valid[2];
  assign llr2_last    = llr_last[2];
  assign llr_ready[2] = llr2_ready;
  assign llr3_data    = llr_data[3];
  assign llr3_valid   = llr_valid[3];
  assign llr3_last    = llr_last[3];
  assign llr_ready[3] = llr3_ready;

  assign syn_valid[0]  = syn0_valid;
  assign syn0_ready    = syn_ready[0];
  assign syn_weight[0] = syn0_weight;
  assign dec0_valid    = dec_valid[0];
  assign dec0_code     = dec_code[0];
  assign syn_valid[1]  = syn1_valid;
  assign syn1_ready    = syn_ready[1];
  assign syn_weight[1] = syn1_weight;
  assign dec1_valid    = dec_valid[1];
  assign dec1_code     = dec_code[1];
  assign syn_valid[2]  = syn2_valid;
  assign syn2_ready    = syn_ready[2];
  assign syn_weight[2] = syn2_weight;
  assign dec2_valid    = dec_valid[2];
  assign dec2_code     = dec_code[2];
  assign syn_valid[3]  = syn3_valid;
  assign syn3_ready    = syn_ready[3];
  assign syn_weight[3] = syn3_weight;
  assign dec3_valid    = dec_valid[3];
  assign dec3_code     = dec_code[3];

  // resets
  srp_top_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .part_rst_n      (part_rst_n),
    .part_ring_rst_n (part_ring_rst_n),
    .core_rst_n      (core_rst_n),
    .spine_rst_n     (spine_rst_n),
    .ring_node_rst_n (ring_node_rst_n)
  );

  // partitions
  srp_part u_part_nw (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (part_ring_rst_n[0]),
    .part_id       (2'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .sense0_data   (sense_data[0][0]),
    .sense0_valid  (sense_valid[0][0]),
    .sense0_ready  (sense_ready[0][0]),
    .sense1_data   (sense_data[0][1]),
    .sense1_valid  (sense_valid[0][1]),
    .sense1_ready  (sense_ready[0][1]),
    .agg_req_valid (agg_req_valid[0]),
    .agg_req_addr  (agg_req_addr[0]),
    .agg_data      (agg_data[0]),
    .agg_phase     (agg_phase[0]),
    .pass_valid    (pass_valid[0]),
    .pass_index    (pass_index[0]),
    .pass_nbr      (pass_nbr[0]),
    .pass_done     (pass_done[0]),
    .llr_data      (part_llr_data[0]),
    .llr_valid     (part_llr_valid[0]),
    .llr_last      (part_llr_last[0]),
    .llr_ready     (part_llr_ready[0]),
    .ring_in       (ring_to_part[0]),
    .ring_out      (ring_from_part[0])
  );

  srp_part u_part_sw (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (part_ring_rst_n[1]),
    .part_id       (2'd1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .sense0_data   (sense_data[1][0]),
    .sense0_valid  (sense_valid[1][0]),
    .sense0_ready  (sense_ready[1][0]),
    .sense1_data   (sense_data[1][1]),
    .sense1_valid  (sense_valid[1][1]),
    .sense1_ready  (sense_ready[1][1]),
    .agg_req_valid (agg_req_valid[1]),
    .agg_req_addr  (agg_req_addr[1]),
    .agg_data      (agg_data[1]),
    .agg_phase     (agg_phase[1]),
    .pass_valid    (pass_valid[1]),
    .pass_index    (pass_index[1]),
    .pass_nbr      (pass_nbr[1]),
    .pass_done     (pass_done[1]),
    .llr_data      (part_llr_data[1]),
    .llr_valid     (part_llr_valid[1]),
    .llr_last      (part_llr_last[1]),
    .llr_ready     (part_llr_ready[1]),
    .ring_in       (ring_to_part[1]),
    .ring_out      (ring_from_part[1])
  );

  srp_part u_part_ne (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (part_ring_rst_n[2]),
    .part_id       (2'd2),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .sense0_data   (sense_data[2][0]),
    .sense0_valid  (sense_valid[2][0]),
    .sense0_ready  (sense_ready[2][0]),
    .sense1_data   (sense_data[2][1]),
    .sense1_valid  (sense_valid[2][1]),
    .sense1_ready  (sense_ready[2][1]),
    .agg_req_valid (agg_req_valid[2]),
    .agg_req_addr  (agg_req_addr[2]),
    .agg_data      (agg_data[2]),
    .agg_phase     (agg_phase[2]),
    .pass_valid    (pass_valid[2]),
    .pass_index    (pass_index[2]),
    .pass_nbr      (pass_nbr[2]),
    .pass_done     (pass_done[2]),
    .llr_data      (part_llr_data[2]),
    .llr_valid     (part_llr_valid[2]),
    .llr_last      (part_llr_last[2]),
    .llr_ready     (part_llr_ready[2]),
    .ring_in       (ring_to_part[2]),
    .ring_out      (ring_from_part[2])
  );

  srp_part u_part_se (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (part_ring_rst_n[3]),
    .part_id       (2'd3),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .sense0_data   (sense_data[3][0]),
    .sense0_valid  (sense_valid[3][0]),
    .sense0_ready  (sense_ready[3][0]),
    .sense1_data   (sense_data[3][1]),
    .sense1_valid  (sense_valid[3][1]),
    .sense1_ready  (sense_ready[3][1]),
    .agg_req_valid (agg_req_valid[3]),
    .agg_req_addr  (agg_req_addr[3]),
    .agg_data      (agg_data[3]),
    .agg_phase     (agg_phase[3]),
    .pass_valid    (pass_valid[3]),
    .pass_index    (pass_index[3]),
    .pass_nbr      (pass_nbr[3]),
    .pass_done     (pass_done[3]),
    .llr_data      (part_llr_data[3]),
    .llr_valid     (part_llr_valid[3]),
    .llr_last      (part_llr_last[3]),
    .llr_ready     (part_llr_ready[3]),
    .ring_in       (ring_to_part[3]),
    .ring_out      (ring_from_part[3])
  );

  // own chains, stitched in the layout
  assign scan_out[3:0] = 4'd0;

  // per-partition slices and scheduler
  for (genvar p = 0; p < 4; p++) begin : g_part

    // Sense streams enter at the west edge and are registered again beside the partition. The
    // east pair's streams cross a west partition and the spine, so they get one more slice.
    for (genvar s = 0; s < 2; s++) begin : g_stream
      logic        west_valid;
      logic        west_ready;
      logic [31:0] west_data;
      logic        cross_valid;
      logic        cross_ready;
      logic [31:0] cross_data;

      srp_skid #(
        .WIDTH (32)
      ) u_west_skid (
        .clk       (clk),
        .rst_n     (core_rst_n[p]),
        .in_valid  (ch_valid[2 * p + s]),
        .in_ready  (ch_ready[2 * p + s]),
        .in_data   (ch_data[2 * p + s]),
        .out_valid (west_valid),
        .out_ready (west_ready),
        .out_data  (west_data)
      );

      if (p >= 2) begin : g_cross
        srp_skid #(
          .WIDTH (32)
        ) u_spine_skid (
          .clk       (clk),
          .rst_n     (core_rst_n[p]),
          .in_valid  (west_valid),
          .in_ready  (west_ready),
          .in_data   (west_data),
          .out_valid (cross_valid),
          .out_ready (cross_ready),
          .out_data  (cross_data)
        );
      end else begin : g_near
        assign cross_valid = west_valid;
        assign west_ready  = cross_ready;
        assign cross_data  = west_data;
      end

      srp_skid #(
        .WIDTH (32)
      ) u_part_skid (
        .clk       (clk),
        .rst_n     (core_rst_n[p]),
        .in_valid  (cross_valid),
        .in_ready  (cross_ready),
        .in_data   (cross_data),
        .out_valid (sense_valid[p][s]),
        .out_ready (sense_ready[p][s]),
        .out_data  (sense_data[p][s])
      );
    end

    // LLR words leave beside the partition and again at the east edge, with one more slice in
    // the spine for the west pair.
    logic         llr_near_valid;
    logic         llr_near_ready;
    logic [256:0] llr_near;
    logic         llr_cross_valid;
    logic         llr_cross_ready;
    logic [256:0] llr_cross;

    srp_skid #(
      .WIDTH (257)
    ) u_llr_part_skid (
      .clk       (clk),
      .rst_n     (core_rst_n[p]),
      .in_valid  (part_llr_valid[p]),
      .in_ready  (part_llr_ready[p]),
      .in_data   ({part_llr_last[p], part_llr_data[p]}),
      .out_valid (llr_near_valid),
      .out_ready (llr_near_ready),
      .out_data  (llr_near)
    );

    if (p < 2) begin : g_llr_cross
      srp_skid #(
        .WIDTH (257)
      ) u_llr_spine_skid (
        .clk       (clk),
        .rst_n     (core_rst_n[p]),
        .in_valid  (llr_near_valid),
        .in_ready  (llr_near_ready),
        .in_data   (llr_near),
        .out_valid (llr_cross_valid),
        .out_ready (llr_cross_ready),
        .out_data  (llr_cross)
      );
    end else begin : g_llr_near
      assign llr_cross_valid = llr_near_valid;
      assign llr_near_ready  = llr_cross_ready;
      assign llr_cross       = llr_near;
    end

    srp_skid #(
      .WIDTH (257),
      .FLAGS (1)
    ) u_llr_east_skid (
      .clk       (clk),
      .rst_n     (core_rst_n[p]),
      .in_valid  (llr_cross_valid),
      .in_ready  (llr_cross_ready),
      .in_data   (llr_cross),
      .out_valid (llr_valid[p]),
      .out_ready (llr_ready[p]),
      .out_data  ({llr_last[p], llr_data[p]})
    );

    srp_top_sched u_sched (
      .clk             (clk),
      .rst_n           (core_rst_n[p]),
      .rst_pin_n       (rst_n),
      .syn_valid       (syn_valid[p]),
      .syn_ready       (syn_ready[p]),
      .syn_weight      (syn_weight[p]),
      .dec_valid       (dec_valid[p]),
      .dec_code        (dec_code[p]),
      .stop_threshold  (stop_threshold),
      .nbr_threshold   (nbr_threshold),
      .pass_limit_next (pass_limit_next),
      .stall_stop      (stall_stop),
      .cmd_valid       (cmd_valid[2 * p +: 2]),
      .cmd_ready       (cmd_ready[2 * p +: 2]),
      .cmd_op          (cmd_op[2 * p +: 2]),
      .cmd_pass        (cmd_pass[2 * p +: 2]),
      .pass_valid      (pass_valid[p]),
      .pass_index      (pass_index[p]),
      .pass_nbr        (pass_nbr[p]),
      .pass_done       (pass_done[p]),
      .nbr_start       (nbr_start[p]),
      .slot_full       (slot_full[p]),
      .skip_write      (skip_write),
      .skip_bit        (skip_data[p]),
      .skip_count      (skip_data[2 * p + 4 +: 2]),
      .nbr_waiting     (nbr_waiting[p]),
      .nbr_count       (nbr_count[p]),
      .nbr_skip        (nbr_skip[p]),
      .stray_weights   (stray_weights[p])
    );

  end

  // aggressor cache
  srp_top_cache u_cache (
    .clk          (clk),
    .scan_en      (scan_en),
    .spine_rst_n  (spine_rst_n),
    .rst_pin_n    (rst_n),
    .core_rst_n   (core_rst_n),
    .req_valid    (agg_req_valid),
    .req_addr     (agg_req_addr),
    .agg_data     (agg_data),
    .agg_phase    (agg_phase),
    .cycle_parity (cycle_parity),
    .fill_write   (fill_write),
    .fill_bank    (fill_bank),
    .fill_row     (fill_row),
    .fill_data    (fill_word)
  );

  // neighbor page fill
  srp_top_fill u_fill (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .rst_pin_n    (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_last    (fill_last),
    .nbr_start    (nbr_start),
    .slot_full    (slot_full),
    .nbr_skip     (nbr_skip),
    .fill_drops   (fill_drops),
    .cycle_parity (cycle_parity),
    .write_enable (fill_write),
    .write_bank   (fill_bank),
    .write_row    (fill_row),
    .write_data   (fill_word)
  );

  // node 0 and its registers
  srp_top_regs u_regs (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_node_out),
    .stray_weights   (stray_weights),
    .fill_drops      (fill_drops),
    .nbr_waiting     (nbr_waiting),
    .nbr_count       (nbr_count),
    .skip_write      (skip_write),
    .skip_data       (skip_data),
    .stop_threshold  (stop_threshold),
    .nbr_threshold   (nbr_threshold),
    .pass_limit_next (pass_limit_next),
    .stall_stop      (stall_stop)
  );

  // Ring order is node 0, nw, sw, se, ne, which is part_id 0, 1, 3, 2.
  assign ring_to_part[0] = ring_node_out;
  assign ring_to_part[1] = ring_from_part[0];
  assign ring_to_part[3] = ring_from_part[1];
  assign ring_to_part[2] = ring_from_part[3];

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_node_rst_n) begin
      ring_out <= 16'd0;
    end else begin
      ring_out <= ring_from_part[2];
    end
  end

endmodule
