# Tools of the release 1.1 ECO, included by flow/srp_top_eco/flow.mk
# eqcheck compares the 1.0 and the patched synthesized netlists register by register, and its
# report names the registers whose next state differs. Like the placed check, it runs in the
# real build folder with its inputs one folder below.

ECO_DIFF_DIR = $(realpath $(PROJECT_ROOT)/build)/srp_top_eco/diff
ECO_DIFF_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(PROJECT_ROOT)/build/srp_part/views/srp_part_SS.lib
eco_quote = $(subst $(eco_space),$(eco_comma) ,$(foreach word,$(1),'$(word)'))
eco_space := $(subst ,, )
eco_comma := ,

.PHONY: srp_top_eco-diff
srp_top_eco-diff:
	rm -rf $(ECO_DIFF_DIR) && mkdir -p $(ECO_DIFF_DIR)/in $(ECO_WORK)/eco
	python3 $(PROJECT_ROOT)/tools/eco_pad.py $(TOP_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  $(ECO_DIFF_DIR)/in/old.v $(ECO_DIFF_DIR)/new_registers.txt
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIFF_DIR)/in/new.v
	printf '%s\n' \
	  "input_paths: ['in/old.v', 'in/new.v']" \
	  "verilog_design1_top: srp_top" \
	  "verilog_design2_top: srp_top" \
	  "liberty_files: [$(call eco_quote,$(ECO_DIFF_LIBS))]" \
	  "registers: paired" \
	  "clock: ['clk', 'ring_clk']" \
	  "constants: {scan_en: 0}" \
	  "max_reported_differences: 100000" \
	  "budget_wall_s: 1200" \
	  "threads: 8" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(ECO_DIFF_DIR)/job.yaml
	cd $(ECO_DIFF_DIR) && { $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; test $$? -le 1; } \
	  || { tail -5 $(ECO_DIFF_DIR)/run.log; exit 1; }
	python3 $(PROJECT_ROOT)/tools/eco_diff.py $(ECO_DIFF_DIR)/report.json $(ECO_DIFF_DIR)/new_registers.txt \
	  $(ECO_WORK)/eco/changed_registers.txt
