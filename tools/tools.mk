# Tools of the layout flow
# gatesyn synthesizes, laypnr runs every OpenROAD step of the flow, and eqcheck proves the
# placed netlist against the RTL. This file is read by the project's make and, as a second
# makefile, by the flow's.

export OPENROAD_EXE := $(shell command -v laypnr)

# laypnr's tree builder: a skew bound at both levels, since it spends skew on timing without one,
# and at the top a slew aim of 4/5 of 70 ps at SS, which leaves the 60 ps limit margin at TT
ifeq ($(DESIGN_NAME),srp_top)
export CTS_ARGS = -max_skew 30 -max_sink_slew 70
else ifeq ($(DESIGN_NAME),srp_part)
export CTS_ARGS = -max_skew 30
endif
SYNTH_EXE := $(shell command -v gatesyn)
EQCHECK_EXE := $(shell command -v eqcheck)

# The simulator, four-state, for the project's own checks (RTL, and netlists without timing)
SIMULATE := $(shell command -v poppy) sim --threads 2
SIMULATE_GATES := $(shell command -v poppy) sim -nospecify --threads 2

# laypnr draws no pictures: OpenROAD draws them from DEF.
OPENROAD_PICTURE_EXE := $(shell command -v openroad)

# Synthesis in the flow's environment: writes 1_2_yosys.v and 1_2_yosys.sdc, which the flow
# then takes as made (make -o).
ifdef RESULTS_DIR
space := $(subst ,, )
comma := ,
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SYNTH_STAGES_DIR = $(OBJECTS_DIR)/synth_stages

.PHONY: synth-netlist
synth-netlist:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(SYNTH_STAGES_DIR)
	rm -f $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc
	$(SYNTH_EXE) --run-record $(REPORTS_DIR)/synth_run.json $(PROJECT_ROOT)/tools/synth.tcl \
	  > $(LOG_DIR)/1_2_synth.log 2>&1 || (tail -30 $(LOG_DIR)/1_2_synth.log; exit 1)
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Equivalence of the globally placed netlist with the RTL. eqcheck refuses paths through the
# build folder's link and inputs beside its job, so it runs in the real folder with the inputs
# one folder below. Scan is held off, and the scan outputs leave both sides.
EQCHECK_STAGE ?= 3_place
EQCHECK_DIR = $(realpath $(WORK_HOME))/eqcheck_$(EQCHECK_STAGE)
EQCHECK_LIBS = $(SYNTH_LIB_FILES)

.PHONY: placed-equivalence
placed-equivalence:
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	NETLIST_ODB=$(RESULTS_DIR)/$(EQCHECK_STAGE).odb NETLIST_FILE=$(EQCHECK_DIR)/in/placed_full.v \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	sed -e 's/^\(\s*\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	  -e '/^module $(DESIGN_NAME)/,/);/s/\<scan_out\>,\?//' \
	  $(EQCHECK_DIR)/in/placed_full.v > $(EQCHECK_DIR)/in/placed.v
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
	  $(foreach p,$(subst $(space),=,$(VERILOG_TOP_PARAMS)),-G $(p)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(VERILOG_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_STAGES_DIR) $(EQCHECK_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1200" \
	  "threads: $(NUM_CORES)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml
endif
