// Ring node 0 and the scheduler's registers
module srp_top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [15:0]      ring_in,
  output logic [15:0]      ring_out,

  input  logic [3:0][15:0] stray_weights,
  input  logic [3:0][15:0] fill_drops,
  input  logic [3:0]       nbr_waiting,
  input  logic [3:0][1:0]  nbr_count,
  output logic             skip_write,
  output logic [11:0]      skip_data,
  output logic [15:0]      stop_threshold,
  output logic [15:0]      nbr_threshold,
  output logic [3:0]       pass_limit_next,
  output logic             stall_stop
);

  logic        reg_valid;
  logic        reg_write;
  logic [8:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_skip;
  logic        write;
  logic [3:0]  pass_limit;
  logic [3:0]  pass_limit_d;

  srp_ring_node #(
    .SKIP_ADDRESS (1'b1)
  ) u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node_id    (3'd0),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_skip   (reg_skip),
    .reg_rdata  (reg_rdata)
  );

  assign write = reg_valid & reg_write;

  // NBR_SKIP: the write goes to the four schedulers, which register it
  assign skip_write = write & reg_skip;
  assign skip_data  = reg_wdata[11:0];

  // configuration, no reset
  always_ff @(posedge clk) begin
    if (write && reg_addr == 9'h000) begin
      stop_threshold <= reg_wdata;
    end
    if (write && reg_addr == 9'h001) begin
      nbr_threshold <= reg_wdata;
    end
    if (write && reg_addr == 9'h002) begin
      stall_stop <= reg_wdata[4];
    end
    pass_limit <= pass_limit_d;
  end

  assign pass_limit_d = (write && reg_addr == 9'h002) ? reg_wdata[3:0] : pass_limit;

  // Limits above 8 act as 8. The scheduler gets the value of the next cycle, so a write counts
  // from the very next decision.
  assign pass_limit_next = pass_limit_d > 4'd8 ? 4'd8 : pass_limit_d;

  // read back
  always_comb begin
    reg_rdata = 16'd0;
    case (reg_addr)
      9'h000: reg_rdata = stop_threshold;
      9'h001: reg_rdata = nbr_threshold;
      9'h002: reg_rdata = {11'd0, stall_stop, pass_limit};
      9'h004: reg_rdata = stray_weights[0];
      9'h005: reg_rdata = stray_weights[1];
      9'h006: reg_rdata = stray_weights[2];
      9'h007: reg_rdata = stray_weights[3];
      9'h008: reg_rdata = fill_drops[0];
      9'h009: reg_rdata = fill_drops[1];
      9'h00A: reg_rdata = fill_drops[2];
      9'h00B: reg_rdata = fill_drops[3];
      default: reg_rdata = 16'd0;
    endcase
    // NBR_SKIP at 0x003, which the case leaves at 0
    if (reg_skip) begin
      reg_rdata[11:0] = reg_rdata[11:0]
                      | {nbr_count[3], nbr_count[2], nbr_count[1], nbr_count[0], nbr_waiting};
    end
  end

endmodule
