# The stall row's term u, checked by eqcheck on the pass scheduler alone

PROVE_U_DIR ?= $(realpath $(PROJECT_ROOT)/build)/prove_nbr_used
PROVE_U_THREADS = 4
PROVE_U_WALL = 600
PROVE_U_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
PROVE_U_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF*
PROVE_U_WRAPPER = $(PROJECT_ROOT)/tests/prove/srp_top_sched_decisions.sv
prove_u_files = $(if $(filter decisions,$(2)),$(PROVE_U_WRAPPER)) $(PROVE_U_DIR)/src/$(1)/rtl/srp_top_sched.sv \
  $(PROVE_U_DIR)/src/$(1)/rtl/srp_skid.sv
prove_u_top = srp_top_sched$(if $(filter decisions,$(1)),_decisions)
prove_u_space := $(subst ,, )
prove_u_comma := ,
prove_u_quote = $(subst $(prove_u_space),$(prove_u_comma) ,$(foreach word,$(1),'$(word)'))

# $(call prove_u_job,NAME,GOLDEN SOURCE,CANDIDATE SOURCE,LEVEL,EXIT): the golden as gatesyn's
# reference, the candidate synthesized, and eqcheck's exit code held to EXIT, so that no answer (2),
# a refused input or a time-out fails. In mode reset every input is free, and rst_n is low for the
# first two edges and free after them. One edge is too few, since pass_index takes pass_count an
# edge after the clear. eqcheck runs in the real build folder with its inputs one folder below.
define prove_u_job
	@rm -rf $(PROVE_U_DIR)/$(1) && mkdir -p $(PROVE_U_DIR)/$(1)/in
	@echo "$(1): $(2) against $(3), $(4)"
	@$(SYNTH_EXE) ref --top $(call prove_u_top,$(4)) --ignore-assertions --findings $(PROVE_U_DIR)/$(1)/in/golden.found \
	  -o $(PROVE_U_DIR)/$(1)/in/golden.v $(call prove_u_files,$(2),$(4)) > $(PROVE_U_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -5 $(PROVE_U_DIR)/$(1)/ref.log; exit 1; }
	@! grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(PROVE_U_DIR)/$(1)/in/golden.found
	@PROVE_LIBS="$(PROVE_U_LIBS)" PROVE_DONT_USE="$(PROVE_U_DONT_USE)" PROVE_THREADS=$(PROVE_U_THREADS) \
	  PROVE_TOP=$(call prove_u_top,$(4)) PROVE_FILES="$(call prove_u_files,$(3),$(4))" \
	  PROVE_NETLIST=$(PROVE_U_DIR)/$(1)/in/candidate.v \
	  $(SYNTH_EXE) $(PROJECT_ROOT)/tools/stall_prove.tcl > $(PROVE_U_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -5 $(PROVE_U_DIR)/$(1)/synth.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(call prove_u_top,$(4))'" \
	  "verilog_design2_top: '$(call prove_u_top,$(4))'" \
	  "liberty_files: [$(call prove_u_quote,$(PROVE_U_LIBS))]" \
	  "mode: reset" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "budget_wall_s: $(PROVE_U_WALL)" \
	  "threads: $(PROVE_U_THREADS)" \
	  "trace_vcd: 'trace.vcd'" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(PROVE_U_DIR)/$(1)/job.yaml
	@cd $(PROVE_U_DIR)/$(1) && start=$$(date +%s); \
	  timeout $$(($(PROVE_U_WALL) + 60)) $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; code=$$?; \
	  echo "$(1): exit $$code in $$(($$(date +%s) - start)) s; $$(grep -o 'Verdict: [A-Z-]*' run.log | tail -1)"; \
	  test $$code = $(5) || { echo "prove-stall-nbr-used: $(1) ended with exit $$code, expected $(5)"; tail -3 run.log; exit 1; }
endef

.PHONY: prove-stall-nbr-used prove-stall-nbr-used-sources
prove-stall-nbr-used-sources:
	@test -n "$(PROVE_U_LIBS)" || { echo "prove-stall-nbr-used: no slow-corner Liberty in $(FLOW_HOME)"; exit 1; }
	rm -rf $(PROVE_U_DIR)/src && mkdir -p $(PROVE_U_DIR)/src/release
	cp -r $(PROJECT_ROOT)/rtl $(PROVE_U_DIR)/src/release/rtl
	for case in stall_without_neighbor_flag stall_without_pass_count; do \
	  cp -r $(PROVE_U_DIR)/src/release $(PROVE_U_DIR)/src/$$case \
	    && patch -p1 -s -d $(PROVE_U_DIR)/src/$$case < $(PROJECT_ROOT)/tests/cases/$$case.patch || exit 1; \
	done

# ports: the mutant differs at the ports, first on dec_code
# decisions: with dec_code read only beside dec_valid it is equal
# synthesis: its netlist is equal to its own RTL, so the pass holds for the RTL
# planted: the planted fault must be found at the same level
prove-stall-nbr-used: prove-stall-nbr-used-sources
	$(call prove_u_job,ports,release,stall_without_neighbor_flag,ports,1)
	grep -q 'Found difference for PO: dec_code' $(PROVE_U_DIR)/ports/run.log \
	  || { echo "prove-stall-nbr-used: the difference is not on dec_code"; exit 1; }
	$(call prove_u_job,decisions,release,stall_without_neighbor_flag,decisions,0)
	$(call prove_u_job,synthesis,stall_without_neighbor_flag,stall_without_neighbor_flag,decisions,0)
	$(call prove_u_job,planted,release,stall_without_pass_count,decisions,1)
	@echo "prove-stall-nbr-used: without u the scheduler differs only on dec_code outside a decision"
