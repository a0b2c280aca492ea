# Release 1.4 of srp_top: the 1.2 settings, on the patched RTL under the ECO's build folder

include $(PROJECT_ROOT)/flow/srp_top/config.mk

# The ECO places and routes only what changes, so it runs on four threads, and its results
# repeat only at this count. Synthesis of the 1.2 RTL gave the same netlist at four threads as
# at eight.
override export NUM_CORES = 4

# design
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(VERILOG_FILES))

# ECO stage on the 1.2 top's final database
export ECO_SCRIPTS = $(PROJECT_ROOT)/flow/srp_top_eco
export ECO_TOOL_TCL = $(PROJECT_ROOT)/tools/eco_route.tcl
export ECO_SPARES_CSV = $(REPORTS_DIR)/eco_spares.csv
export ECO_CELLS_CSV = $(REPORTS_DIR)/eco_cells.csv

# setup margin of the repair at placement, which the router's wires then take
export ECO_PLACED_SETUP_MARGIN ?= 20
export ECO_SPARE_GROUPS ?= 1
# "repaired" ends a trial at placement
export ECO_STOP_AFTER ?=
