// Lanes of one read-modify-write channel with their even and odd buffer macros
// Each lane looks up the pass's correction by sense bit and neighbor class and adds it with
// saturation to the LLR read from the buffer (to zero in pass 0). The word read in cycle t is
// registered in t+1, added in t+2 and written back from the write register in t+3.
module srp_part_lane_half #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // join
  input  logic                 take,
  input  logic [LANES-1:0]     sense,
  input  logic [2*LANES-1:0]   class_word,

  // pass
  input  logic [31:0]          entries,
  input  logic                 pass_zero,

  // buffer groups
  input  logic [1:0]           group_ce,
  input  logic [1:0]           group_we,
  input  logic [7:0]           even_addr,
  input  logic [7:0]           odd_addr,
  input  logic                 read_group,

  output logic [4*LANES-1:0]   llr
);

  localparam int MACROS = LANES / 16;

  logic                 join_clk;
  logic [LANES-1:0]     join_sense;
  logic [2*LANES-1:0]   join_class;
  logic [LANES-1:0]     read_sense;
  logic [2*LANES-1:0]   read_class;
  logic [LANES-1:0]     data_sense;
  logic [2*LANES-1:0]   data_class;
  logic [4*LANES-1:0]   even_rdata;
  logic [4*LANES-1:0]   odd_rdata;
  logic [4*LANES-1:0]   data_llr;
  logic [4*LANES-1:0]   sum;

  // join register
  srp_clock_gate u_join_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_sense <= sense;
    join_class <= class_word;
  end

  // The later stages load every cycle. Their contents matter only in the cycles that the
  // control's valid bits mark, and they hold still while the join register does.
  always_ff @(posedge clk) begin
    read_sense <= join_sense;
    read_class <= join_class;
    data_sense <= read_sense;
    data_class <= read_class;
    data_llr   <= read_group ? odd_rdata : even_rdata;
  end

  // lookup and saturating add
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] select;
      logic [3:0] base;
      logic [3:0] correction;
      logic [4:0] total;
      logic       above;
      logic       below;

      select     = {data_sense[i], data_class[2*i +: 2]};
      base       = pass_zero ? 4'd0 : data_llr[4*i +: 4];
      correction = entries[4*select +: 4];
      total      = {base[3], base} + {correction[3], correction};
      above      = ~total[4] & total[3];
      below      = total[4] & (~total[3] | (total[2:0] == 3'd0));

      if (above) begin
        sum[4*i +: 4] = 4'b0111;
      end else if (below) begin
        sum[4*i +: 4] = 4'b1001;
      end else begin
        sum[4*i +: 4] = total[3:0];
      end
    end
  end

  // write register
  always_ff @(posedge clk) begin
    llr <= sum;
  end

  // even and odd macros, lanes 16k to 16k+15 in macro k
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    srp_sram_256x64 u_even (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (group_ce[0]),
      .we      (group_we[0]),
      .addr    (even_addr),
      .wdata   (llr[64*k +: 64]),
      .rdata   (even_rdata[64*k +: 64])
    );

    srp_sram_256x64 u_odd (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (group_ce[1]),
      .we      (group_we[1]),
      .addr    (odd_addr),
      .wdata   (llr[64*k +: 64]),
      .rdata   (odd_rdata[64*k +: 64])
    );
  end

endmodule
