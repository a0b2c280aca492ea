# Release 1.3 of srp_top: the 1.2 settings, on the patched RTL under the ECO's build folder

include $(PROJECT_ROOT)/flow/srp_top/config.mk

# The ECO routes only the nets that it changes, so it runs on four threads, and its results
# repeat only at this count. Synthesis of the 1.2 RTL gave the same netlist at four threads as
# at eight.
override export NUM_CORES = 4

# design
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(VERILOG_FILES))

# ECO stage on the 1.2 top's final database
export ECO_SCRIPTS = $(PROJECT_ROOT)/flow/srp_top_eco
export ECO_TOOL_TCL = $(PROJECT_ROOT)/tools/eco_route.tcl
export ECO_SPARES_CSV = $(REPORTS_DIR)/eco_spares.csv

# Routing of the changed nets: every other net's wire fixed, and the router held below M6,
# which the frozen check keeps unchanged (runs/eco_release_1_3.rst, e13-4 to e13-9).
export ECO_FIX_WIRES = all
export ECO_TOP_LAYER = M5
