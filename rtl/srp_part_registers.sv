// Partition registers on the ring node and the correction tables
// Ring writes go into the shadow table. A write to TABLE_COMMIT asks for a copy into the working
// table, which is made in the first cycle with no pass running, including the cycle a pass
// starts. At a pass start the pass's eight entries are loaded from the table it will use.
module srp_part_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring node access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // pass state
  input  logic        pass_start,
  input  logic [2:0]  start_index,
  input  logic        running,
  input  logic [2:0]  index,
  input  logic        nbr,
  input  logic [3:0]  latency_min,
  input  logic [3:0]  latency_max,

  output logic [31:0] entries
);

  localparam logic [8:0] TABLE_COMMIT = 9'h010;
  localparam logic [8:0] STATUS       = 9'h011;
  localparam logic [8:0] AGG_LATENCY  = 9'h012;

  logic [15:0] shadow [16];
  logic [15:0] working [16];
  logic        commit_pending;
  logic        copy;
  logic        working_clk;
  logic        entries_clk;
  logic        table_select;
  logic [31:0] shadow_entries;
  logic [31:0] working_entries;

  assign table_select = reg_valid & reg_write & (reg_addr[8:4] == 5'd0);

  // shadow table
  for (genvar k = 0; k < 16; k++) begin : g_shadow
    logic        word_clk;
    logic [15:0] word;

    srp_clock_gate u_gate (
      .clk       (clk),
      .enable    (table_select && reg_addr[3:0] == k),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= reg_wdata;
    end

    assign shadow[k] = word;
  end

  // commit
  assign copy = commit_pending & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (reg_valid && reg_write && reg_addr == TABLE_COMMIT) begin
      commit_pending <= 1'b1;
    end else if (copy) begin
      commit_pending <= 1'b0;
    end
  end

  // working table
  srp_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= shadow;
  end

  // pass entries
  assign shadow_entries  = {shadow[{start_index, 1'b1}], shadow[{start_index, 1'b0}]};
  assign working_entries = {working[{start_index, 1'b1}], working[{start_index, 1'b0}]};

  srp_clock_gate u_entries_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (entries_clk)
  );

  // A pass that starts in the cycle of a copy must see the new table
  always_ff @(posedge entries_clk) begin
    entries <= copy ? shadow_entries : working_entries;
  end

  // read
  always_comb begin
    reg_rdata = 16'd0;
    if (reg_addr[8:4] == 5'd0) begin
      reg_rdata = shadow[reg_addr[3:0]];
    end else if (reg_addr == TABLE_COMMIT) begin
      reg_rdata = {15'd0, commit_pending};
    end else if (reg_addr == STATUS) begin
      reg_rdata = {11'd0, nbr, index, running};
    end else if (reg_addr == AGG_LATENCY) begin
      reg_rdata = {8'd0, latency_min, latency_max};
    end
  end

endmodule
