// The pass scheduler with its decision code read only in the cycle of a decision, as Interface,
// Decisions defines it. Outside a decision the code reads 0.
module srp_top_sched_decisions (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_pin_n,
  input  logic             syn_valid,
  output logic             syn_ready,
  input  logic [15:0]      syn_weight,
  output logic             dec_valid,
  output logic [1:0]       dec_code,
  input  logic [15:0]      stop_threshold,
  input  logic [15:0]      nbr_threshold,
  input  logic [3:0]       pass_limit_next,
  input  logic             stall_stop,
  output logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_ready,
  output logic [1:0][1:0]  cmd_op,
  output logic [1:0][2:0]  cmd_pass,
  output logic             pass_valid,
  output logic [2:0]       pass_index,
  output logic             pass_nbr,
  input  logic             pass_done,
  output logic             nbr_start,
  input  logic             slot_full,
  input  logic             skip_write,
  input  logic             skip_bit,
  input  logic [1:0]       skip_count,
  output logic             nbr_waiting,
  output logic [1:0]       nbr_count,
  output logic             nbr_skip,
  output logic [15:0]      stray_weights
);
  logic [1:0] code;
  srp_top_sched u_sched (.dec_code(code), .*);
  assign dec_code = dec_valid ? code : 2'd0;
endmodule
