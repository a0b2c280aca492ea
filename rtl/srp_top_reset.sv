// Reset synchronizers and equal-stage distribution for both clock domains
module srp_top_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic [3:0] part_rst_n,
  output logic [3:0] part_ring_rst_n,
  output logic [3:0] core_rst_n,
  output logic       spine_rst_n,
  output logic       ring_node_rst_n
);

  logic       core_sync_n;
  logic       core_stage_a;
  logic       ring_sync_n;
  logic       ring_stage_a;

  // core reset
  srp_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  // A partition registers its rst_n pin once more, so the top's own logic takes stage C to leave
  // reset on the same edge as every partition register. Stage B has one flop beside each
  // partition, and stage C has one copy per partition plus one for the spine.
  always_ff @(posedge clk) begin
    core_stage_a <= core_sync_n;
    part_rst_n   <= {4{core_stage_a}};
    core_rst_n   <= part_rst_n;
    spine_rst_n  <= part_rst_n[0];
  end

  // ring reset
  srp_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_stage_a    <= ring_sync_n;
    part_ring_rst_n <= {4{ring_stage_a}};
    ring_node_rst_n <= part_ring_rst_n[0];
  end

endmodule
