// Aggressor cache: eight banks on a fixed rotation, with a request slice and a select register
// per partition. In cycle t partition p owns bank (t + 2p) mod 8, and the fill port writes only
// into banks at odd offsets, so every bank has at most one user in a cycle by construction. All
// rotation state is decoded one cycle ahead into one-hot registers, so the bank address muxes and
// the 8-to-1 read selects are driven straight from flops.
module srp_top_cache (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 spine_rst_n,
  // The reset pin, read only by the assertions. Registers start random in gate-level runs, so
  // the assertions stay off until the pin has been released after a reset.
  input  logic                 rst_pin_n,
  input  logic [3:0]           core_rst_n,

  // partition side
  input  logic [3:0]           req_valid,
  input  logic [3:0][10:0]     req_addr,
  output logic [3:0][127:0]    agg_data,
  output logic [3:0][2:0]      agg_phase,

  // fill writes
  output logic                 cycle_parity,
  input  logic                 fill_write,
  input  logic [2:0]           fill_bank,
  input  logic [7:0]           fill_row,
  input  logic [127:0]         fill_data
);

  logic [2:0]            cycle_count;
  logic [2:0]            cycle_next;
  logic [7:0][3:0]       bank_owner;
  logic [3:0][7:0]       read_select;
  logic [3:0]            slice_valid;
  logic [3:0][10:0]      slice_addr;
  logic [3:0]            read_due;
  logic [3:0]            select_clk;
  logic [3:0][127:0]     selected;
  logic [7:0]            fill_enable;
  logic [7:0]            bank_ce;
  logic [7:0][7:0]       bank_addr;
  logic [7:0][127:0]     bank_rdata;

  // rotation count
  assign cycle_next = spine_rst_n ? cycle_count + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    cycle_count <= cycle_next;
  end

  assign cycle_parity = cycle_count[0];

  // bank owners for the next cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_owner[b][p] <= (3'(b) - cycle_next) == 3'(2 * p);
      end
    end
  end

  // per-partition slices, beside the partition's pins
  for (genvar p = 0; p < 4; p++) begin : g_part

    // agg_phase leads the owned bank by three cycles: the partition registers it, loads its
    // request register, and the request slice adds one more cycle before the SRAM edge.
    always_ff @(posedge clk) begin
      agg_phase[p] <= cycle_next + 3'(3 + 2 * p);
    end

    // request slice
    always_ff @(posedge clk) begin
      slice_valid[p] <= core_rst_n[p] & req_valid[p];
      slice_addr[p]  <= req_addr[p];
    end

    // read select for the bank sampled one edge earlier
    always_ff @(posedge clk) begin
      for (int b = 0; b < 8; b++) begin
        read_select[p][b] <= 3'(b) == cycle_next + 3'(7 + 2 * p);
      end
    end

    always_ff @(posedge clk) begin
      read_due[p] <= core_rst_n[p] & slice_valid[p];
    end

    // 8-to-1 select
    always_comb begin
      selected[p] = '0;
      for (int b = 0; b < 8; b++) begin
        selected[p] = selected[p] | ({128{read_select[p][b]}} & bank_rdata[b]);
      end
    end

    // select register
    logic [127:0] select_data;

    srp_clock_gate u_select_gate (
      .clk       (clk),
      .enable    (read_due[p]),
      .scan_en   (scan_en),
      .gated_clk (select_clk[p])
    );

    always_ff @(posedge select_clk[p]) begin
      select_data <= selected[p];
    end

    assign agg_data[p] = select_data;

  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank

    assign fill_enable[b] = fill_write & (fill_bank == 3'(b));

    always_comb begin
      bank_ce[b]   = fill_enable[b];
      bank_addr[b] = fill_enable[b] ? fill_row : 8'd0;
      for (int p = 0; p < 4; p++) begin
        if (bank_owner[b][p]) begin
          bank_ce[b]   = bank_ce[b] | slice_valid[p];
          bank_addr[b] = bank_addr[b] | {slice_addr[p][10:9], slice_addr[p][8:3]};
        end
      end
    end

    srp_sram_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (fill_enable[b]),
      .addr    (bank_addr[b]),
      .wdata   (fill_data),
      .rdata   (bank_rdata[b])
    );

    // one user per bank and cycle
    logic [4:0] bank_users;

    always_comb begin
      bank_users[4] = fill_enable[b];
      for (int p = 0; p < 4; p++) begin
        bank_users[p] = slice_valid[p] & (slice_addr[p][2:0] == 3'(b));
      end
    end

    a_one_user : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || spine_rst_n !== 1'b1)
      $onehot0(bank_users));

    a_fill_free : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || spine_rst_n !== 1'b1)
      fill_enable[b] |-> bank_owner[b] == 4'd0);

  end

  // a partition requests only the bank it owns
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_aligned : assert property (@(posedge clk) disable iff (rst_pin_n !== 1'b1 || core_rst_n[p] !== 1'b1)
      slice_valid[p] |-> slice_addr[p][2:0] == cycle_count + 3'(2 * p));
  end

endmodule
