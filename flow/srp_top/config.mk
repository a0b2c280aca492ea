# srp_top layout settings, by stage of the flow

export DESIGN_NAME = srp_top
export DESIGN_NICKNAME = srp_top
export PLATFORM = asap7
export FLOW_VARIANT = base
# Results repeat exactly only at one thread count, so it is pinned.
override export NUM_CORES = 8

TOP_FLOW = $(PROJECT_ROOT)/flow/srp_top
export TOP_FLOW
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export COMMON_FLOW

# design
# The partitions come in as a hardened block through their LEF and Liberty, so the partition's
# own RTL is left out here.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  srp_top.sv srp_top_reset.sv srp_top_cache.sv srp_top_fill.sv srp_top_sched.sv \
  srp_top_regs.sv srp_ring_node.sv srp_ring_access.sv srp_skid.sv srp_sync.sv \
  srp_reset_sync.sv srp_clock_gate.sv srp_sram_256x128.sv)
export VERILOG_TOP_PARAMS =
export SDC_FILE = $(PROJECT_ROOT)/constraints/srp_top_func.sdc
export SCAN_EN_FREE = 1

# partition views
# The partition's own abstract and slow-corner timing view once its flow has written them, and
# until then the provisional ones made by part_views.tcl from its floorplan and port budgets.
PART_VIEWS = $(firstword $(wildcard $(PROJECT_ROOT)/build/srp_part/views/srp_part.lef) \
  $(PROJECT_ROOT)/build/srp_top/views/srp_part.lef)
PART_VIEW_DIR = $(dir $(PART_VIEWS))

# libraries
# LVT first, so that flops, clock buffers, taps and fill are LVT. The banks have a typical view
# only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PART_VIEW_DIR)srp_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_VIEW_DIR)srp_part_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PART_VIEW_DIR)srp_part_FF.lib

# One flip-flop family with a scan twin (DFFHQN, SDFH); synthesis uses no scan flop at all.
# The platform sets this list itself, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
  SDFL* SDFHx4*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# floorplan
# 2 x 103 um of partitions and the 130 um spine across, 2 x 164 um of partitions and the 12 um
# channel up, with about 2 um and 4 um to the die edge.
export DIE_AREA = 0 0 340 350
export CORE_AREA = 2.052 3.51 337.932 346.41
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export TOP_PIN_REFERENCE = $(PROJECT_ROOT)/runs/reference_1_0/srp_top_lef_pins.txt
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# pins
# Top pins cross the partitions' edges, which are closed up to M5, so they are on M6 and M7.
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
# Spares and chains go in after the first placement, as the chains did in release 1.0. Put in
# after the placement with pins instead, three tops came out of the tree with the LLR outputs
# 300 to 470 ps short, and repair rebuilt their buffers into the east channel, which then failed
# global routing.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# spare cells
# 41 groups of ten cells, 1% of the placed cells, two fifths of them among the scheduler and
# register decode cells
export SPARE_GROUPS = 41
export SPARE_NEAR = (\.u_sched|^u_regs)\.
export SPARE_NEAR_SHARE = 0.4

# clock tree and repair
# The tree builder takes each partition's clock latency from its view (max_clock_tree_path) and
# reaches the partition's clock pin that much earlier; partition_clocks.tcl then brings each
# partition's registers in step with the top registers on its ports. Repair keeps 10 ps of hold:
# the flow's routed hold read 0.6 ps better than sign-off's on the partition and 0.3 ps worse on
# the top, and flat timing across both levels reads 4 to 6 ps worse than the views. A flat 30 ps
# put about 7,500 buffers on the scan paths alone. Setup keeps 20 ps, since routing took 10 to
# 30 ps from the global route's estimate.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# The partitions' clock trunk (clock_trunk.tcl): an inverter every 50 um, an even count a chain;
# INVx11 reached the far partitions 67 ps sooner than BUFx16f on one trunk, and sooner than
# smaller and larger inverters. The top registers' mean clock arrival at SS, estimated at the
# tree, is aimed 7.5 ps above release 1.0's clock reference of 488.5 ps. Repair and routing then
# moved it by +3.3, +5.9 and -4.0 ps on three tops built so, and by -10.1 ps on the first top of
# release 1.5. On the routed database clock_reference_eco.tcl sets the root delay's threshold
# flavours to bring the extracted mean nearest to 488.5 ps, which can only make it earlier.
export CLOCK_TRUNK_CELL = INVx11_ASAP7_75t_R
export CLOCK_TRUNK_SPACING = 50
export CLOCK_REFERENCE_TARGET = 496.0
export CLOCK_REFERENCE_FINAL = 488.5
export SCAN_LEAF_WINDOW = 8
export SCAN_LEAF_BAND = 10
export SCAN_LEAF_GUARD = 0
# The repair after the tree sizes cells and neither adds nor takes out buffers. Its buffer
# rebuilds go into the east channel, through which every east-edge port passes: with the
# partitions' own trunk one such repair took out 5,455 buffers and put in 5,541, and global
# routing failed with 1,790 nets across the channel's 1,719 tracks, as three earlier tops did.
# Sizing alone took the same start (-127 ps on the LLR outputs) to +73.6 ps on r12-t-B.
export POST_CTS_REPAIR_ARGS = -skip_buffering -skip_buffer_removal
export BUDGET_SDC_FILE = $(SDC_FILE)
export FLOW_SDC_MARGINS = $(TOP_FLOW)/flow_margins.tcl
export DECISION_REFERENCE = $(PROJECT_ROOT)/runs/reference_1_0/decision_slack_srp_top.txt
export DECISION_AIM = 10
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# The tree's skew bound and slew aim are set with the tools (tools/tools.mk).

# routing
# The router's repair leaves out crosstalk cures (hook in tools/), which no limit asks for and
# which overflowed every layer at this level.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_noise.tcl

# ECO stage on the routed database, before fill and the final report
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/eco.tcl
export ECO_FOLLOW_TCL = $(TOP_FLOW)/clock_reference_eco.tcl

# final stage
# M8 and M9 carry only the mesh and have no resistance in the platform, which stops the final
# drop report; they get the extraction rules' values. The partition's own layout is merged into
# the GDS once its flow has written it.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export ADDITIONAL_GDS = $(wildcard $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base/6_final.gds)
