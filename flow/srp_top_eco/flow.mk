# Release 1.1 of srp_top as an ECO on the 1.0 top's final database

ECO_WORK ?= $(PROJECT_ROOT)/build/srp_top_eco
ECO_SRC ?= $(ECO_WORK)/src
ECO_RESULTS = $(ECO_WORK)/results/asap7/srp_top/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/srp_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/srp_top/base

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_top_eco/config.mk FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(ECO_WORK) ECO_SRC=$(ECO_SRC) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-src srp_top_eco-synth srp_top_eco

# the whole ECO: patched sources, synthesis, the changed registers and their cones, the edits,
# routing and repair, the final views, and the except list checked against the committed one
srp_top_eco:
	$(MAKE) eco-src
	$(MAKE) srp_top_eco-synth
	$(MAKE) srp_top_eco-cones
	$(MAKE) srp_top_eco-route
	$(MAKE) srp_top_eco-final
	$(MAKE) check-eco-frozen

# the 1.0 RTL, model and testbench with the release 1.1 patches applied
eco-src:
	rm -rf $(ECO_WORK)/src && mkdir -p $(ECO_WORK)/src
	cp -r rtl model tb $(ECO_WORK)/src/
	for patch in eco/*.patch; do patch -p1 -s -d $(ECO_WORK)/src < $$patch || exit 1; done

# the patched RTL, synthesized with the 1.0 settings
srp_top_eco-synth:
	$(ECO_FLOW) synth-netlist

include $(PROJECT_ROOT)/tools/eco.mk

# the cones of the changed and new registers, from the patched netlist
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) \
  $(PROJECT_ROOT)/build/srp_part/views/srp_part.lef

.PHONY: srp_top_eco-cones
srp_top_eco-cones: srp_top_eco-diff
	python3 flow/srp_top_eco/eco_netlist.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --lef $(ECO_LEFS) --changed $(ECO_WORK)/eco/changed_registers.txt \
	  --tcl $(ECO_WORK)/eco/cones.tcl --summary $(ECO_WORK)/eco/cones.json

# Where the cones go: in the spine beside the codeword registers (pass count, neighbor flag,
# limit and accept flags), with nothing east of the partitions' west edge pulling them. Beside
# the weight registers in the channel between the east partitions, as first planned (an east
# edge beyond the die, home register weight[0]), the routed ECO missed setup by 115 ps.
# ECO_HOME_REGISTER is read by the flow's own make once more, hence the doubled dollar.
ECO_CONE_EAST_EDGE ?= 236
ECO_HOME_REGISTER ?= pass_count\[0\]$$$$_DFFE_PP_
ECO_LAYER_ADJUSTMENT ?= 0
ECO_CONES ?= $(ECO_WORK)/eco/cones.tcl
ECO_PLACED_SETUP_MARGIN ?= 30
ECO_STOP_AFTER ?=
ECO_SCRIPTS ?= $(PROJECT_ROOT)/flow/srp_top_eco

# the ECO on a copy of the 1.0 final database, to the routed database with its fillers
.PHONY: srp_top_eco-route
srp_top_eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TOP_ECO=$(ECO_SCRIPTS) ECO_CONES=$(ECO_CONES) \
	  ECO_REMOVED=$(ECO_REPORTS)/eco_removed.txt ECO_CONE_EAST_EDGE=$(ECO_CONE_EAST_EDGE) ECO_HOME_REGISTER='$(ECO_HOME_REGISTER)' ECO_TOOL_TCL=$(PROJECT_ROOT)/tools/eco_route.tcl ECO_LAYER_ADJUSTMENT=$(ECO_LAYER_ADJUSTMENT) ECO_PLACED_SETUP_MARGIN=$(ECO_PLACED_SETUP_MARGIN) \
	  ECO_STOP_AFTER=$(ECO_STOP_AFTER)

# fill, final report, GDS with the partitions' layout, DEF and netlist, as for 1.0
.PHONY: srp_top_eco-final srp_top_eco-frozen check-eco-frozen
srp_top_eco-final:
	cd $(ECO_RESULTS) && rm -f 6_1_* 6_final.* 6_report*
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	DEF_ODB=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/6_final.def \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_def.tcl > $(ECO_LOGS)/6_9_def.log 2>&1
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_RESULTS)/6_final.v \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_netlist.tcl > $(ECO_LOGS)/6_9_netlist.log 2>&1

# the [frozen] except list of the ECO's sign-off configuration, from the gates that it removed
srp_top_eco-frozen:
	python3 flow/srp_top_eco/frozen_except.py $(ECO_REPORTS)/eco_removed.txt signoff/srp_top_eco.frozen.toml

check-eco-frozen:
	python3 flow/srp_top_eco/frozen_except.py $(ECO_REPORTS)/eco_removed.txt $(ECO_WORK)/eco/frozen.toml
	diff -q signoff/srp_top_eco.frozen.toml $(ECO_WORK)/eco/frozen.toml \
	  || { echo "check-eco-frozen: the committed except list differs from the ECO's removed gates"; exit 1; }

# picture of the ECO's cells in the routed top
.PHONY: srp_top_eco-picture
srp_top_eco-picture:
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO_REPORTS)/eco_cells.png \
	  PART_LEF=$(PROJECT_ROOT)/build/srp_part/views/srp_part.lef QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top_eco/picture.tcl

# Congestion maps at placement, before routing: the 1.0 top, the ECO's cones in the spine, and a
# trial with the cones beside the weight registers in the channel between the east partitions,
# as the change plan first placed them. Each is globally routed afresh in a scratch session.
ECO_CHANNEL_WORK = $(PROJECT_ROOT)/build/srp_top_eco_channel
ECO_CONGESTION = $(ECO_REPORTS)/congestion
ECO_CONGESTION_RUN = $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/srp_top_eco/congestion.tcl
ECO_CONGESTION_ENV = NUM_CORES=8 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

.PHONY: srp_top_eco-channel-trial srp_top_eco-congestion
srp_top_eco-channel-trial:
	rm -rf $(ECO_CHANNEL_WORK)
	$(MAKE) srp_top_eco-route ECO_WORK=$(ECO_CHANNEL_WORK) ECO_SRC=$(ECO_SRC) ECO_CONES=$(ECO_WORK)/eco/cones.tcl \
	  ECO_CONE_EAST_EDGE=1000 ECO_HOME_REGISTER='weight\[0\]$$$$$$$$_DFF_P_' ECO_STOP_AFTER=repaired

srp_top_eco-congestion:
	mkdir -p $(ECO_CONGESTION)
	for trial in 1.0=$(TOP_RESULTS)/6_final.odb spine=$(ECO_RESULTS)/6_0_repaired.odb \
	    channel=$(ECO_CHANNEL_WORK)/results/asap7/srp_top/base/6_0_repaired.odb; do \
	  name=$${trial%%=*}; \
	  $(ECO_CONGESTION_ENV) CONGESTION_ODB=$${trial#*=} CONGESTION_REPORT=$(ECO_CONGESTION)/$$name.rpt \
	    $(ECO_CONGESTION_RUN) > $(ECO_CONGESTION)/$$name.log 2>&1 || { tail -5 $(ECO_CONGESTION)/$$name.log; exit 1; }; \
	done
	python3 flow/srp_top_eco/congestion_map.py --out $(ECO_CONGESTION)/congestion.txt \
	  $(foreach name,1.0 spine channel,--placement '$(name)=$(ECO_CONGESTION)/$(name).rpt=$(ECO_CONGESTION)/$(name).log')
	sed 's/capacity:/capacity /' $(ECO_CONGESTION)/channel.rpt > $(ECO_CONGESTION)/damaged.rpt
	! python3 flow/srp_top_eco/congestion_map.py --out $(ECO_CONGESTION)/damaged.txt \
	  --placement 'damaged=$(ECO_CONGESTION)/damaged.rpt=$(ECO_CONGESTION)/channel.log' > $(ECO_CONGESTION)/damaged.out
	grep -q '^FAIL congestion_map: .*line not understood' $(ECO_CONGESTION)/damaged.out
