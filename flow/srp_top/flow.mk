# srp_top layout targets, included by the project's Makefile from its root

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
include $(PROJECT_ROOT)/tools/tools.mk

TOP_WORK = $(PROJECT_ROOT)/build/srp_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/srp_top/base

# The flow takes the synthesized netlist as made, so that its own synthesis never runs.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_top/config.mk FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(TOP_WORK) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: srp_top-views srp_top-synth srp_top-place

# Provisional partition views from the partition's floorplan and port budgets
srp_top-views:
	mkdir -p $(TOP_WORK)/views
	$(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top/part_views.tcl

srp_top-synth:
	$(TOP_FLOW) synth-netlist
	$(TOP_FLOW) synth

# Floorplan with partitions and banks, pins, grid, scan swap and stitch, global placement
srp_top-place: srp_top-synth
	$(TOP_FLOW) 3_3_place_gp
