// Four-state reset harness of srp_top: idle inputs, both resets, no unknown control output
`timescale 1ns/1ps

// Each output is watched from the start: the first cycle of its own clock in which it holds no
// X or Z, and how many cycles after reset has acted it still did. Data ports are only reported.
`define WATCH(port, edge_clock, count, acted, domain, kind) \
  int first_``port = -1; \
  int unknown_``port = 0; \
  always @(negedge edge_clock) begin \
    if (!$isunknown(port)) begin \
      if (first_``port < 0) first_``port = count; \
    end else if (count >= acted) begin \
      unknown_``port++; \
    end \
  end \
  final $display("XPROP %s %s %s %0d %0d", `"port`", kind, domain, first_``port, unknown_``port);

`define WATCH_CORE(port) `WATCH(port, clk, core_cycle, CORE_ACTED, "core", "control")
`define WATCH_DATA(port) `WATCH(port, clk, core_cycle, CORE_ACTED, "core", "data")

module xprop_tb;

  // The synchronizer (two stages), the distribution (three) and the output register put a core
  // reset on the ports six edges after rst_n falls, and the ring's four stages and output
  // register put it on ring_out five ring edges after ring_rst_n falls. Both get margin.
  localparam int CORE_ACTED = 16;
  localparam int RING_ACTED = 12;
  localparam real RESET_NS = 400.0;
  localparam real RUN_NS = 3000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int core_cycle = 0;
  int ring_cycle = 0;

  always #0.5555 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;
  always @(posedge clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // idle inputs
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [31:0]  ch0_data = '0, ch1_data = '0, ch2_data = '0, ch3_data = '0;
  logic [31:0]  ch4_data = '0, ch5_data = '0, ch6_data = '0, ch7_data = '0;
  logic         ch0_valid = 1'b0, ch1_valid = 1'b0, ch2_valid = 1'b0, ch3_valid = 1'b0;
  logic         ch4_valid = 1'b0, ch5_valid = 1'b0, ch6_valid = 1'b0, ch7_valid = 1'b0;
  logic         cmd0_ready = 1'b1, cmd1_ready = 1'b1, cmd2_ready = 1'b1, cmd3_ready = 1'b1;
  logic         cmd4_ready = 1'b1, cmd5_ready = 1'b1, cmd6_ready = 1'b1, cmd7_ready = 1'b1;
  logic         llr0_ready = 1'b1, llr1_ready = 1'b1, llr2_ready = 1'b1, llr3_ready = 1'b1;
  logic         syn0_valid = 1'b0, syn1_valid = 1'b0, syn2_valid = 1'b0, syn3_valid = 1'b0;
  logic [15:0]  syn0_weight = '0, syn1_weight = '0, syn2_weight = '0, syn3_weight = '0;
  logic         fill_valid = 1'b0;
  logic [10:0]  fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic [15:0]  ring_in = '0;

  // outputs
  logic [19:0]  scan_out;
  logic         ch0_ready, ch1_ready, ch2_ready, ch3_ready;
  logic         ch4_ready, ch5_ready, ch6_ready, ch7_ready;
  logic         cmd0_valid, cmd1_valid, cmd2_valid, cmd3_valid;
  logic         cmd4_valid, cmd5_valid, cmd6_valid, cmd7_valid;
  logic [1:0]   cmd0_op, cmd1_op, cmd2_op, cmd3_op, cmd4_op, cmd5_op, cmd6_op, cmd7_op;
  logic [2:0]   cmd0_pass, cmd1_pass, cmd2_pass, cmd3_pass;
  logic [2:0]   cmd4_pass, cmd5_pass, cmd6_pass, cmd7_pass;
  logic [255:0] llr0_data, llr1_data, llr2_data, llr3_data;
  logic         llr0_valid, llr1_valid, llr2_valid, llr3_valid;
  logic         llr0_last, llr1_last, llr2_last, llr3_last;
  logic         syn0_ready, syn1_ready, syn2_ready, syn3_ready;
  logic         dec0_valid, dec1_valid, dec2_valid, dec3_valid;
  logic [1:0]   dec0_code, dec1_code, dec2_code, dec3_code;
  logic         fill_ready;
  logic [15:0]  ring_out;

  srp_top u_dut (.*);

  // control outputs
  `WATCH_CORE(scan_out)
  `WATCH_CORE(ch0_ready) `WATCH_CORE(ch1_ready) `WATCH_CORE(ch2_ready) `WATCH_CORE(ch3_ready)
  `WATCH_CORE(ch4_ready) `WATCH_CORE(ch5_ready) `WATCH_CORE(ch6_ready) `WATCH_CORE(ch7_ready)
  `WATCH_CORE(cmd0_valid) `WATCH_CORE(cmd1_valid) `WATCH_CORE(cmd2_valid) `WATCH_CORE(cmd3_valid)
  `WATCH_CORE(cmd4_valid) `WATCH_CORE(cmd5_valid) `WATCH_CORE(cmd6_valid) `WATCH_CORE(cmd7_valid)
  `WATCH_CORE(cmd0_op) `WATCH_CORE(cmd1_op) `WATCH_CORE(cmd2_op) `WATCH_CORE(cmd3_op)
  `WATCH_CORE(cmd4_op) `WATCH_CORE(cmd5_op) `WATCH_CORE(cmd6_op) `WATCH_CORE(cmd7_op)
  `WATCH_CORE(llr0_valid) `WATCH_CORE(llr1_valid) `WATCH_CORE(llr2_valid) `WATCH_CORE(llr3_valid)
  `WATCH_CORE(llr0_last) `WATCH_CORE(llr1_last) `WATCH_CORE(llr2_last) `WATCH_CORE(llr3_last)
  `WATCH_CORE(syn0_ready) `WATCH_CORE(syn1_ready) `WATCH_CORE(syn2_ready) `WATCH_CORE(syn3_ready)
  `WATCH_CORE(dec0_valid) `WATCH_CORE(dec1_valid) `WATCH_CORE(dec2_valid) `WATCH_CORE(dec3_valid)
  `WATCH_CORE(dec0_code) `WATCH_CORE(dec1_code) `WATCH_CORE(dec2_code) `WATCH_CORE(dec3_code)
  `WATCH_CORE(fill_ready)
  `WATCH(ring_out, ring_clk, ring_cycle, RING_ACTED, "ring", "control")

  // data outputs
  `WATCH_DATA(llr0_data) `WATCH_DATA(llr1_data) `WATCH_DATA(llr2_data) `WATCH_DATA(llr3_data)
  `WATCH_DATA(cmd0_pass) `WATCH_DATA(cmd1_pass) `WATCH_DATA(cmd2_pass) `WATCH_DATA(cmd3_pass)
  `WATCH_DATA(cmd4_pass) `WATCH_DATA(cmd5_pass) `WATCH_DATA(cmd6_pass) `WATCH_DATA(cmd7_pass)

  // reset, release, idle
  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("XPROP RELEASE core %0d ring %0d", core_cycle, ring_cycle);
    #(RUN_NS);
    $display("XPROP END core %0d ring %0d", core_cycle, ring_cycle);
    $finish;
  end

endmodule
