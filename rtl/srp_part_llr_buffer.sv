// LLR output buffer and port slice
// Written words enter a small FIFO that holds every word in flight when llr_ready drops, and
// move from there into the skid register that drives the llr port.
module srp_part_llr_buffer #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // written words
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_last,
  output logic             pop,
  output logic             last_sent,

  // llr port
  output logic [WIDTH-1:0] llr_data,
  output logic             llr_valid,
  output logic             llr_last,
  input  logic             llr_ready
);

  localparam logic [1:0] LAST_ENTRY = 2'(DEPTH - 1);
  localparam logic [2:0] FULL       = 3'(DEPTH);

  logic [WIDTH:0] fifo [DEPTH];
  logic [1:0]     write_pointer;
  logic [1:0]     read_pointer;
  logic [2:0]     entries;
  logic           slice_ready;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic           entry_clk;
    logic [WIDTH:0] word;

    srp_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_last, push_data};
    end

    assign fifo[e] = word;
  end

  // pointers
  assign pop = (entries != 3'd0) & slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      entries       <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push && !pop) begin
        entries <= entries + 3'd1;
      end else if (!push && pop) begin
        entries <= entries - 3'd1;
      end
    end
  end

  // port slice
  srp_skid #(
    .WIDTH (WIDTH + 1),
    .FLAGS (1)
  ) u_llr_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (entries != 3'd0),
    .in_ready  (slice_ready),
    .in_data   (fifo[read_pointer]),
    .out_valid (llr_valid),
    .out_ready (llr_ready),
    .out_data  ({llr_last, llr_data})
  );

  assign last_sent = llr_valid & llr_ready & llr_last;

  // overrun check
  // Registers start random in gate-level runs, where this reset may read high before it has
  // acted, so the checks wait until it has been released for eight cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && push |-> entries < FULL || pop);

endmodule
