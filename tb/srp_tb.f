tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
rtl/srp_sync.sv
rtl/srp_skid.sv
rtl/srp_clock_gate.sv
rtl/srp_sram_256x64.sv
rtl/srp_ring_access.sv
rtl/srp_ring_node.sv
rtl/srp_part_aggressor.sv
rtl/srp_part_control.sv
rtl/srp_part_lane_half.sv
rtl/srp_part_llr_buffer.sv
rtl/srp_part_registers.sv
rtl/srp_part.sv
rtl/srp_reset_sync.sv
rtl/srp_sram_256x128.sv
rtl/srp_top_cache.sv
rtl/srp_top_fill.sv
rtl/srp_top_regs.sv
rtl/srp_top_reset.sv
rtl/srp_top_sched.sv
rtl/srp_top.sv
tb/models/ICGx1_ASAP7_75t_R.v
model/srp_model_pkg.sv
tb/srp_tb.sv
