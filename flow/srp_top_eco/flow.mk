# Release 1.4 of srp_top as a base-layer ECO on the 1.2 top's final database

ECO_WORK ?= $(PROJECT_ROOT)/build/srp_top_eco
ECO_SRC = $(ECO_WORK)/src
ECO_RESULTS = $(ECO_WORK)/results/asap7/srp_top/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/srp_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/srp_top/base

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_top_eco/config.mk FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(ECO_WORK) ECO_SRC=$(ECO_SRC) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: srp_top_eco eco-src srp_top_eco-synth srp_top_eco-registers srp_top_eco-route srp_top_eco-final

# patched sources, reference netlist, the ECO and the final views
srp_top_eco:
	$(MAKE) eco-src
	$(MAKE) srp_top_eco-synth
	$(MAKE) srp_top_eco-route
	$(MAKE) srp_top_eco-final

# the 1.2 RTL, model and testbench with the change's patches applied, exactly
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(PROJECT_ROOT)/,rtl model tb) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $${patch#$(PROJECT_ROOT)/}"; \
	  patch -p1 -s -N -F0 --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done

# the patched RTL, synthesized with the 1.2 settings: the equivalence reference
srp_top_eco-synth:
	$(ECO_FLOW) synth-netlist
	$(MAKE) --no-print-directory srp_top_eco-registers

# Each scheduler's skip request and neighbor command count, and node 0's decode of 0x003, must
# come out of synthesis as registers under their RTL names, so that the reference holds the
# registers that the ECO builds from spare flops.
ECO_NEW_REGISTERS = $(foreach part,0 1 2 3,$(foreach register,skip_request nbr_count[0] nbr_count[1], \
  g_part[$(part)].u_sched.$(register))) u_regs.u_ring_node.u_access.reg_skip
ECO_REGISTER_NETLIST ?= $(ECO_RESULTS)/1_2_yosys.v
srp_top_eco-registers:
	@test -s $(ECO_REGISTER_NETLIST) || { echo "FAIL registers: no netlist $(ECO_REGISTER_NETLIST)"; exit 1; }
	@registers=$$(awk '$$1 ~ /^DFF/ { name = $$2; sub(/^\\/, "", name); sub(/\$$.*/, "", name); print name }' \
	  $(ECO_REGISTER_NETLIST)); \
	missing=""; \
	for register in $(ECO_NEW_REGISTERS); do \
	  printf '%s\n' "$$registers" | grep -qxF "$$register" || missing="$$missing $$register"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL registers: not in $(ECO_REGISTER_NETLIST):$$missing"; exit 1; \
	fi; \
	echo "PASS registers: $(words $(ECO_NEW_REGISTERS)) new registers in $(ECO_REGISTER_NETLIST)"

# The ECO script edits a copy of the 1.2 final database and writes 6_1_fill.{odb,sdc} with every
# filler in place. ECO_SCRIPT can name another script, for a trial of the stages around it.
ECO_SCRIPT ?= $(PROJECT_ROOT)/flow/srp_top_eco/eco.tcl
srp_top_eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cd $(ECO_RESULTS) && rm -f 6_*
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco
	@for file in 6_1_fill.odb 6_1_fill.sdc; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "srp_top_eco-route: $(ECO_SCRIPT) wrote no $$file"; exit 1; }; \
	done

# Final report, GDS with the partitions' layout, DEF and netlist, as for 1.2. The top has no
# metal fill, so the routed database goes to the report as it is and no filler moves.
srp_top_eco-final:
	cd $(ECO_RESULTS) && rm -f 6_final.* 6_1_merged.*
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	DEF_ODB=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_def.tcl > $(ECO_LOGS)/6_9_def.log 2>&1
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_RESULTS)/6_final.v \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_netlist.tcl > $(ECO_LOGS)/6_9_netlist.log 2>&1
