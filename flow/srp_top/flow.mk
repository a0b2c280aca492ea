# srp_top layout targets, included by the project's Makefile from its root

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
include $(PROJECT_ROOT)/tools/tools.mk

TOP_WORK = $(PROJECT_ROOT)/build/srp_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/srp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/srp_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/srp_top/base

# The flow takes the synthesized netlist as made, so that its own synthesis never runs.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_top/config.mk FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(TOP_WORK) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_RUN = $(TOP_FLOW) run

.PHONY: srp_top-congestion srp_top-views srp_top-synth srp_top-place srp_top-report srp_top-cts srp_top-report-cts srp_top-hold-table srp_top-ir-probe \
  srp_top-route srp_top-report-route srp_top-final srp_top-sources srp_top-picture

# Provisional partition views from the partition's floorplan and port budgets
srp_top-views:
	mkdir -p $(TOP_WORK)/views
	$(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top/part_views.tcl

srp_top-synth:
	$(TOP_FLOW) synth-netlist
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	$(TOP_FLOW) synth

# Floorplan with partitions and banks, pins, grid, scan swap and stitch, placement and repair.
# The target fails on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply.
srp_top-place: srp_top-synth
	$(TOP_FLOW) place
	$(TOP_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_9_flow_checks \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb
	DEF_ODB=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_RESULTS)/3_place.def \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_def.tcl > $(TOP_LOGS)/3_9_def.log 2>&1

# timing at both corners, area and routing demand of a stage
srp_top-report:
	$(TOP_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report \
	  REPORT_STAGE=3_place

# Each stage below starts again from the saved database of the stage before it, so it drops its
# own results and those of the later stages first.
TOP_DROP = cd $(TOP_RESULTS) && rm -f

# clock tree and its timing repair
srp_top-cts:
	$(TOP_DROP) 4_* 5_* 6_* route.guide
	$(TOP_FLOW) cts

srp_top-report-cts:
	$(TOP_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=4_9_report \
	  REPORT_STAGE=4_cts

# global and detailed routing
srp_top-route:
	$(TOP_DROP) 5_* 6_* route.guide
	$(TOP_FLOW) route

srp_top-report-route:
	$(TOP_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=5_9_report \
	  REPORT_STAGE=5_route

# Final stage: fill, the GDS with the partition's own layout merged in, the DEF and the netlist
srp_top-final:
	$(TOP_DROP) 6_*
	$(TOP_FLOW) finish
	DEF_ODB=$(TOP_RESULTS)/6_final.odb DEF_FILE=$(TOP_RESULTS)/6_final.def \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_def.tcl > $(TOP_LOGS)/6_9_def.log 2>&1
	NETLIST_ODB=$(TOP_RESULTS)/6_final.odb NETLIST_FILE=$(TOP_RESULTS)/6_final.v \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_netlist.tcl > $(TOP_LOGS)/6_9_netlist.log 2>&1

# IR sources: points on the M9 straps under the bump pads, for signoff/srp_top.toml
srp_top-sources:
	LAYOUT=$(TOP_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/flow/srp_top/bump_sources.tcl > $(TOP_REPORTS)/bump_sources.txt

# a picture of a DEF of this flow (TOP_PICTURE_DEF, TOP_PICTURE_PNG), drawn by OpenROAD
TOP_PICTURE_DEF ?= $(TOP_RESULTS)/3_place.def
TOP_PICTURE_PNG ?= $(TOP_REPORTS)/placed.png
srp_top-picture:
	DEF=$(TOP_PICTURE_DEF) IMAGE=$(TOP_PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top/picture.tcl

# hold buffers of a stage by start and end group, with the clock arrivals on each side
HOLD_STAGE ?= 6_final
srp_top-hold-table:
	$(TOP_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/hold_table.tcl RUN_LOG_NAME_STEM=hold_table_$(HOLD_STAGE) \
	  REPORT_STAGE=$(HOLD_STAGE)

# Static drop of a layout's grid at the estimated macro powers, fed at the bump pads or at one
# point a pad (IR_SOURCES = pads or points), for judging a grid ahead of sign-off. OpenROAD runs
# it from the DEF, since the drop analysis of the router spreads a block's power differently.
IR_STAGE ?= 6_final
IR_SOURCES ?= pads
IR_VIEWS = $(PROJECT_ROOT)/build/srp_part/views
IR_EXE ?= openroad
IR_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(IR_VIEWS)/srp_part_TT.lib
IR_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef) $(IR_VIEWS)/srp_part.lef
srp_top-ir-probe:
	mkdir -p $(TOP_REPORTS)
	IR_LEFS="$(IR_LEFS)" IR_LIBS="$(IR_LIBERTY)" IR_DEF=$(TOP_RESULTS)/$(IR_STAGE).def \
	  IR_SDC=$(PROJECT_ROOT)/constraints/srp_top_func.sdc IR_SOURCES=$(IR_SOURCES) \
	  IR_OUT=$(TOP_REPORTS)/ir_probe_$(IR_SOURCES) \
	  $(IR_EXE) -threads 4 -exit -no_init $(PROJECT_ROOT)/flow/srp_top/ir_probe.tcl \
	  > $(TOP_LOGS)/ir_probe_$(IR_SOURCES).log 2>&1 || { tail -5 $(TOP_LOGS)/ir_probe_$(IR_SOURCES).log; exit 1; }
	grep -E 'IR probe|^Net|Percentage drop' $(TOP_LOGS)/ir_probe_$(IR_SOURCES).log

# Congestion map of a stage (CONGESTION_STAGE), from a global route of every net in a scratch
# session, by region: the channels between the partitions and the spine. The map's reader must
# fail on a report line that it does not understand.
CONGESTION_STAGE ?= 3_place
TOP_CONGESTION = $(TOP_REPORTS)/congestion
srp_top-congestion:
	mkdir -p $(TOP_CONGESTION)
	NUM_CORES=8 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  CONGESTION_ODB=$(TOP_RESULTS)/$(CONGESTION_STAGE).odb CONGESTION_REPORT=$(TOP_CONGESTION)/$(CONGESTION_STAGE).rpt \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top/congestion.tcl \
	  > $(TOP_CONGESTION)/$(CONGESTION_STAGE).log 2>&1 || { tail -5 $(TOP_CONGESTION)/$(CONGESTION_STAGE).log; exit 1; }
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/srp_top/congestion_map.py --out $(TOP_CONGESTION)/$(CONGESTION_STAGE).txt \
	  --placement '$(CONGESTION_STAGE)=$(TOP_CONGESTION)/$(CONGESTION_STAGE).rpt=$(TOP_CONGESTION)/$(CONGESTION_STAGE).log'
	sed 's/capacity:/capacity /' $(TOP_CONGESTION)/$(CONGESTION_STAGE).rpt > $(TOP_CONGESTION)/damaged.rpt
	! $(PYTHON_EXE) $(PROJECT_ROOT)/flow/srp_top/congestion_map.py --out $(TOP_CONGESTION)/damaged.txt \
	  --placement 'damaged=$(TOP_CONGESTION)/damaged.rpt=$(TOP_CONGESTION)/$(CONGESTION_STAGE).log' \
	  > $(TOP_CONGESTION)/damaged.out
	grep -q '^FAIL congestion_map: .*line not understood' $(TOP_CONGESTION)/damaged.out
