# Release 1.1 of srp_top: the 1.0 settings, on the patched RTL under the ECO's build folder

include $(PROJECT_ROOT)/flow/srp_top/config.mk

export VERILOG_FILES = $(addprefix $(ECO_SRC)/rtl/, \
  srp_top.sv srp_top_reset.sv srp_top_cache.sv srp_top_fill.sv srp_top_sched.sv \
  srp_top_regs.sv srp_ring_node.sv srp_ring_access.sv srp_skid.sv srp_sync.sv \
  srp_reset_sync.sv srp_clock_gate.sv srp_sram_256x128.sv)
