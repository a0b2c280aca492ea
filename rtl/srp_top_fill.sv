// Neighbor page fill: slot states, drop counters and the write register into the banks. A word
// is classified as it leaves the input slice and, if it is written, waits in the write register
// until the rotation frees its bank (at most one cycle). The port never holds off on a slot.
module srp_top_fill (
  input  logic                 clk,
  input  logic                 rst_n,
  // The reset pin, read only by the assertions. Registers start random in gate-level runs, so
  // the assertions stay off until the pin has been released after a reset.
  input  logic                 rst_pin_n,
  input  logic                 scan_en,

  // north port
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [10:0]          fill_addr,
  input  logic [127:0]         fill_data,
  input  logic                 fill_last,

  // scheduler
  input  logic [3:0]           nbr_start,
  input  logic [3:0]           nbr_skip,
  output logic [3:0]           slot_full,
  output logic [3:0][15:0]     fill_drops,

  // banks
  input  logic                 cycle_parity,
  output logic                 write_enable,
  output logic [2:0]           write_bank,
  output logic [7:0]           write_row,
  output logic [127:0]         write_data
);

  logic               word_valid;
  logic               word_ready;
  logic [139:0]       word;
  logic               word_last;
  logic [1:0]         word_slot;
  logic [8:0]         word_index;
  logic               take;
  logic               in_order;
  logic               keep;
  logic               drop;
  logic [3:0]         awaiting;
  logic [3:0][8:0]    expected;
  logic               write_valid;
  logic               write_last;
  logic [1:0]         write_slot;
  logic               write_clk;

  // input slice at the north edge
  srp_skid #(
    .WIDTH (140)
  ) u_fill_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fill_valid),
    .in_ready  (fill_ready),
    .in_data   ({fill_last, fill_addr, fill_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  assign word_last  = word[139];
  assign word_slot  = word[138:137];
  assign word_index = word[136:128];

  // classify
  assign word_ready = ~write_valid | write_enable;
  assign take       = word_valid & word_ready;
  assign in_order   = awaiting[word_slot]
                    & (word_index == expected[word_slot])
                    & (word_last == (word_index == 9'd511));
  assign keep       = take & in_order;
  assign drop       = take & ~in_order;

  // slot states
  for (genvar s = 0; s < 4; s++) begin : g_slot

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        awaiting[s]  <= 1'b0;
        expected[s]  <= 9'd0;
        slot_full[s] <= 1'b0;
      end else if (nbr_start[s]) begin
        awaiting[s]  <= 1'b1;
        expected[s]  <= 9'd0;
        slot_full[s] <= 1'b0;
      end else begin
        if (keep && word_slot == 2'(s)) begin
          if (word_last) begin
            awaiting[s] <= 1'b0;
          end else begin
            expected[s] <= expected[s] + 9'd1;
          end
        end
        if (write_enable && write_last && write_slot == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
      // A skip ends the wait: later words of the slot are dropped until its next neighbor
      // command, and words already written stay in the banks.
      if (nbr_skip[s]) begin
        awaiting[s] <= 1'b0;
      end
    end

    // drop counter, saturating
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_drops[s] <= 16'd0;
      end else if (drop && word_slot == 2'(s) && fill_drops[s] != 16'hFFFF) begin
        fill_drops[s] <= fill_drops[s] + 16'd1;
      end
    end

    // A new neighbor command for a slot can only follow a full page, so it never meets the
    // write of that slot's last word.
    a_clear_alone : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || rst_n !== 1'b1)
      nbr_start[s] |-> !(write_enable && write_last && write_slot == 2'(s)));

  end

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (word_ready) begin
      write_valid <= keep;
    end
  end

  srp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_last <= word_last;
    write_slot <= word_slot;
    write_bank <= word_index[2:0];
    write_row  <= {word_slot, word_index[8:3]};
    write_data <= word[127:0];
  end

  // Banks at odd offsets from the rotation are free of partitions, which is every bank whose
  // parity differs from the cycle's.
  assign write_enable = write_valid & (write_bank[0] != cycle_parity);

endmodule
