# srp_part layout settings, by stage of the flow

export DESIGN_NAME = srp_part
export DESIGN_NICKNAME = srp_part
export PLATFORM = asap7
export FLOW_VARIANT = base
# Results repeat exactly only at one thread count, so it is pinned.
override export NUM_CORES = 8

export PART_FLOW = $(PROJECT_ROOT)/flow/srp_part
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  srp_part.sv srp_part_control.sv srp_part_aggressor.sv srp_part_lane_half.sv \
  srp_part_llr_buffer.sv srp_part_registers.sv srp_ring_node.sv srp_ring_access.sv \
  srp_skid.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv srp_sram_256x64.sv)
export VERILOG_TOP_PARAMS = LANES 64
export SDC_FILE = $(PROJECT_ROOT)/constraints/srp_part_func.sdc
export SCAN_EN_FREE = 1

# libraries
# LVT first, which gives the taps, fill and tie cells. The LLR buffer macro has a typical view
# only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# One flip-flop family with a scan twin (DFFHQN, SDFH); synthesis uses no scan flop at all.
# The platform sets this list itself, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
  SDFL* SDFHx4*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# floorplan
# 1:1.6 portrait; the size follows from 53% utilization of the scan netlist and macros.
export DIE_AREA = 0 0 101.52 162.432
export CORE_AREA = 0.864 1.08 100.656 161.19
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(PART_FLOW)/tapcell.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# spare cells
# 19 groups of ten cells, 1% of the placed cells, two fifths of them among the control and
# register cells
export SPARE_GROUPS = 19
export SPARE_NEAR = ^u_(control|registers)\.
export SPARE_NEAR_SHARE = 0.4

# clock tree and repair
# Hold is repaired with 10 ps to spare, for the flat timing of the top.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export SCAN_LEAF_WINDOW = 8
export SCAN_LEAF_BAND = 10
export SCAN_LEAF_GUARD = 0
export BUDGET_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# The tree builder trades skew for slack unless bounded (tools/tools.mk); port registers must
# stay within 30 ps of the mean arrival.

# ECO stage on the routed database, before fill and the final report
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco.tcl
