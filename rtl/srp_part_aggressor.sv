// Aggressor requests and the class FIFO
// In a neighbor pass we request class words 0 to 511 in order, each in the cycle whose registered
// bank phase equals the word's bank, while the FIFO's entries plus the requests in flight are
// below 14. The word comes back on agg_data three cycles after the request leaves, is held in the
// aggressor input register and written into the FIFO five cycles after the request was loaded.
// The join sees it a cycle later, so a request costs six cycles of credit before its word can
// pop, and the next bank can be up to eight cycles away: 14 entries keep the lanes fed.
module srp_part_aggressor #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       part_id,

  // pass state
  input  logic             pass_start,
  input  logic             running,
  input  logic             nbr,

  // top ports
  input  logic [2:0]       agg_phase,
  output logic             agg_req_valid,
  output logic [10:0]      agg_req_addr,
  input  logic [WIDTH-1:0] agg_data,

  // class words to the join
  input  logic             pop,
  output logic             class_available,
  output logic [WIDTH-1:0] class_word,

  // latency record
  output logic [3:0]       latency_min,
  output logic [3:0]       latency_max
);

  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);
  localparam logic [3:0] LIMIT      = 4'(DEPTH);

  logic [2:0]       phase;
  logic [8:0]       request_word;
  logic             request_done;
  logic             request;
  logic [3:0]       credit_used;
  logic [4:1]       flight;
  logic             input_clk;
  logic [WIDTH-1:0] input_word;
  logic             write;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       entries;
  logic [WIDTH-1:0] fifo [DEPTH];
  logic [3:0]       cycle;
  logic [3:0]       stamp [8];
  logic [2:0]       stamp_in;
  logic [2:0]       stamp_out;
  logic [3:0]       latency;

  // phase register
  always_ff @(posedge clk) begin
    phase <= agg_phase;
  end

  // request
  assign request = running & nbr & ~request_done & (phase == request_word[2:0])
                 & (credit_used < LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word <= 9'd0;
      request_done <= 1'b0;
    end else if (pass_start) begin
      request_word <= 9'd0;
      request_done <= 1'b0;
    end else if (request) begin
      request_word <= request_word + 9'd1;
      request_done <= (request_word == 9'd511);
    end
  end

  // request register, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_req_valid <= 1'b0;
    end else begin
      agg_req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    agg_req_addr <= {part_id, request_word};
  end

  // The FIFO's entries plus the requests in flight, so a returning word always has a place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= 4'd0;
    end else if (request && !pop) begin
      credit_used <= credit_used + 4'd1;
    end else if (!request && pop) begin
      credit_used <= credit_used - 4'd1;
    end
  end

  // requests in flight, edges 1 to 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 4'd0;
    end else begin
      flight <= {flight[3:1], agg_req_valid};
    end
  end

  // aggressor input register, edge 4
  srp_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (flight[3]),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= agg_data;
  end

  // class FIFO write, edge 5
  assign write = flight[4];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    srp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_word;
    end

    assign fifo[e] = word;
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      entries       <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end
      if (write && !pop) begin
        entries <= entries + 4'd1;
      end else if (!write && pop) begin
        entries <= entries - 4'd1;
      end
    end
  end

  assign class_available = (entries != 4'd0);

  // head select, zero outside a neighbor pass
  always_comb begin
    class_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (nbr && read_pointer == 4'(e)) begin
        class_word = fifo[e];
      end
    end
  end

  // Each request leaves its cycle number in a queue, and the FIFO write takes the oldest one
  // back out. Eight places cover the requests in flight at any latency up to eight cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle     <= 4'd0;
      stamp_in  <= 3'd0;
      stamp_out <= 3'd0;
    end else begin
      cycle <= cycle + 4'd1;
      if (request) begin
        stamp_in <= stamp_in + 3'd1;
      end
      if (write) begin
        stamp_out <= stamp_out + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      stamp[stamp_in] <= cycle;
    end
  end

  assign latency = cycle - stamp[stamp_out];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_min <= 4'hF;
      latency_max <= 4'h0;
    end else if (write) begin
      if (latency < latency_min) begin
        latency_min <= latency;
      end
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // latency and FIFO checks
  // Registers start random in gate-level runs, where this reset may read high before it has
  // acted, so the checks wait until it has been released for eight cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && write |-> latency == 4'd5);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && write |-> entries < LIMIT || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n, 8) === 1'b1 && pop |-> class_available);

endmodule
