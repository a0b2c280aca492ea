// 256 x 64 single-port SRAM, chip enable held off in scan shift
module srp_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
