// Core side of a ring node's crossing
//
// A synchronized request starts one register access: the fields are captured, reg_valid is
// high for one cycle, and the read data is captured with the acknowledge. The acknowledge stays
// high until the request falls. The core reset stops none of this: a pending access is made
// during a core reset too, so that a ring reset that meets the core reset finds the access made.
// Its write reaches the configuration registers and tables, which the core reset keeps; the
// registers that the core reset clears take no write while it is low. rst_n is read only by the
// check at the end.
module srp_ring_access #(
  parameter bit SKIP_ADDRESS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [8:0]  request_addr,
  input  logic [15:0] request_wdata,
  output logic        acknowledge,
  output logic [15:0] access_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [8:0]  reg_addr,
  output logic [15:0] reg_wdata,
  output logic        reg_skip,
  input  logic [15:0] reg_rdata
);

  logic request_seen;
  logic start;
  logic access_pulse;

  // Request synchronizer
  // It has no reset, so the acknowledge follows the request through a core reset.
  srp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign start = request_seen & ~acknowledge & ~access_pulse;

  // Access pulse
  // It has no reset: at power-up both resets clear the request (srp_ring_node), and the pulse
  // and the acknowledge settle to 0 once the synchronizer has passed that on.
  always_ff @(posedge clk) begin
    access_pulse <= start;
  end

  assign reg_valid = access_pulse;

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // Node 0 keeps NBR_SKIP's address decoded beside reg_addr, from the address that reg_addr
  // takes, so that the skip's write and read-back wait for no decode in the access cycle.
  if (SKIP_ADDRESS) begin : g_skip_address
    logic [8:0] addr_next;

    assign addr_next = start ? request_addr : reg_addr;

    always_ff @(posedge clk) begin
      reg_skip <= addr_next == 9'h003;
    end
  end else begin : g_no_skip_address
    assign reg_skip = 1'b0;
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    acknowledge <= reg_valid | (acknowledge & request_seen);
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      access_rdata <= reg_rdata;
    end
  end

  // Read data stability
  // Registers start random in gate-level runs, where this reset may read high before it has
  // acted, so the checks wait until it has been released for eight cycles.
  read_data_stable : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 8) === 1'b1 && acknowledge |=> !acknowledge || $stable(access_rdata)
  );

endmodule
