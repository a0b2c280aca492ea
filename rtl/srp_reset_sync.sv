// Reset synchronizer: assertion and release both take two edges
module srp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;

  // No scan flop in the kit has an asynchronous reset, so the raw reset is sampled like any
  // other asynchronous input. The clock must run while the reset is asserted.
  always_ff @(posedge clk) begin
    stage1     <= async_rst_n;
    sync_rst_n <= stage1;
  end

endmodule
