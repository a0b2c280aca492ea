// Soft-read LLR partition
// Both sense streams are joined word by word, and every sensed bit is mapped through the pass's
// correction table (by sense bit and neighbor class) and added with saturation into the LLR
// buffer. Each updated word also leaves on the llr port. Neighbor classes are prefetched from
// the top's aggressor cache, and the tables are written over the register ring.
module srp_part #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [1:0]           part_id,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // sense streams
  input  logic [LANES/2-1:0]   sense0_data,
  input  logic                 sense0_valid,
  output logic                 sense0_ready,
  input  logic [LANES/2-1:0]   sense1_data,
  input  logic                 sense1_valid,
  output logic                 sense1_ready,

  // aggressor cache
  output logic                 agg_req_valid,
  output logic [10:0]          agg_req_addr,
  input  logic [2*LANES-1:0]   agg_data,
  input  logic [2:0]           agg_phase,

  // pass control
  input  logic                 pass_valid,
  input  logic [2:0]           pass_index,
  input  logic                 pass_nbr,
  output logic                 pass_done,

  // LLR port
  output logic [4*LANES-1:0]   llr_data,
  output logic                 llr_valid,
  output logic                 llr_last,
  input  logic                 llr_ready,

  // register ring
  input  logic [15:0]          ring_in,
  output logic [15:0]          ring_out
);

  localparam int HALF = LANES / 2;

  logic                 core_reset_n;
  logic                 ring_reset_n;
  logic [HALF-1:0]      sense0_word;
  logic [HALF-1:0]      sense1_word;
  logic                 sense0_held;
  logic                 sense1_held;
  logic                 pass_start;
  logic [2:0]           start_index;
  logic                 running;
  logic [2:0]           index;
  logic                 nbr;
  logic                 pass_zero;
  logic                 take;
  logic [1:0]           group_ce;
  logic [1:0]           group_we;
  logic [7:0]           even_addr;
  logic [7:0]           odd_addr;
  logic                 read_group;
  logic                 push;
  logic                 push_last;
  logic                 pop;
  logic                 last_sent;
  logic                 class_available;
  logic [2*LANES-1:0]   class_word;
  logic [3:0]           latency_min;
  logic [3:0]           latency_max;
  logic [31:0]          entries;
  logic [4*LANES-1:0]   llr;
  logic [2:0]           node_id;
  logic                 reg_valid;
  logic                 reg_write;
  logic [8:0]           reg_addr;
  logic [15:0]          reg_wdata;
  logic [15:0]          reg_rdata;

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // reset registers
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // sense stream slices
  srp_skid #(
    .WIDTH (HALF)
  ) u_sense0_slice (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .in_valid  (sense0_valid),
    .in_ready  (sense0_ready),
    .in_data   (sense0_data),
    .out_valid (sense0_held),
    .out_ready (take),
    .out_data  (sense0_word)
  );

  srp_skid #(
    .WIDTH (HALF)
  ) u_sense1_slice (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .in_valid  (sense1_valid),
    .in_ready  (sense1_ready),
    .in_data   (sense1_data),
    .out_valid (sense1_held),
    .out_ready (take),
    .out_data  (sense1_word)
  );

  // pass control and join
  srp_part_control u_control (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .pass_valid      (pass_valid),
    .pass_index      (pass_index),
    .pass_nbr        (pass_nbr),
    .pass_done       (pass_done),
    .pass_start      (pass_start),
    .start_index     (start_index),
    .running         (running),
    .index           (index),
    .nbr             (nbr),
    .pass_zero       (pass_zero),
    .sense0_valid    (sense0_held),
    .sense1_valid    (sense1_held),
    .class_available (class_available),
    .take            (take),
    .group_ce        (group_ce),
    .group_we        (group_we),
    .even_addr       (even_addr),
    .odd_addr        (odd_addr),
    .read_group      (read_group),
    .push            (push),
    .push_last       (push_last),
    .pop             (pop),
    .last_sent       (last_sent)
  );

  // aggressor requests and class FIFO
  srp_part_aggressor #(
    .WIDTH (2 * LANES)
  ) u_aggressor (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .part_id         (part_id),
    .pass_start      (pass_start),
    .running         (running),
    .nbr             (nbr),
    .agg_phase       (agg_phase),
    .agg_req_valid   (agg_req_valid),
    .agg_req_addr    (agg_req_addr),
    .agg_data        (agg_data),
    .pop             (take & nbr),
    .class_available (class_available),
    .class_word      (class_word),
    .latency_min     (latency_min),
    .latency_max     (latency_max)
  );

  // Lanes 0 to 31 and 32 to 63 sit in separate read-modify-write channels, each with its own
  // even and odd macros
  srp_part_lane_half #(
    .LANES (HALF)
  ) u_lanes_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .take       (take),
    .sense      (sense0_word),
    .class_word (class_word[2*HALF-1:0]),
    .entries    (entries),
    .pass_zero  (pass_zero),
    .group_ce   (group_ce),
    .group_we   (group_we),
    .even_addr  (even_addr),
    .odd_addr   (odd_addr),
    .read_group (read_group),
    .llr        (llr[4*HALF-1:0])
  );

  srp_part_lane_half #(
    .LANES (HALF)
  ) u_lanes_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .take       (take),
    .sense      (sense1_word),
    .class_word (class_word[4*HALF-1:2*HALF]),
    .entries    (entries),
    .pass_zero  (pass_zero),
    .group_ce   (group_ce),
    .group_we   (group_we),
    .even_addr  (even_addr),
    .odd_addr   (odd_addr),
    .read_group (read_group),
    .llr        (llr[8*HALF-1:4*HALF])
  );

  // LLR output
  srp_part_llr_buffer #(
    .WIDTH (4 * LANES)
  ) u_llr_buffer (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (llr),
    .push_last (push_last),
    .pop       (pop),
    .last_sent (last_sent),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_last  (llr_last),
    .llr_ready (llr_ready)
  );

  // register ring
  assign node_id = {1'b0, part_id} + 3'd1;

  srp_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .node_id    (node_id),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (core_reset_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  srp_part_registers u_registers (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .pass_start  (pass_start),
    .start_index (start_index),
    .running     (running),
    .index       (index),
    .nbr         (nbr),
    .latency_min (latency_min),
    .latency_max (latency_max),
    .entries     (entries)
  );

endmodule
