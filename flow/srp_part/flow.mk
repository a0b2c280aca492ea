# srp_part layout targets, included by the project's Makefile from its root

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
include $(PROJECT_ROOT)/tools/tools.mk

PART_WORK = $(PROJECT_ROOT)/build/srp_part
PYTHON_EXE ?= python3
PART_RESULTS = $(PART_WORK)/results/asap7/srp_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/srp_part/base
PART_LOGS = $(PART_WORK)/logs/asap7/srp_part/base

# The flow takes the synthesized netlist as made, so that its own synthesis never runs.
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_part/config.mk FLOW_HOME=$(FLOW_HOME) \
  PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(PART_WORK) \
  -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc
PART_RUN = $(PART_FLOW) run

PART_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/srp_part*.sv $(PROJECT_ROOT)/rtl/srp_ring*.sv) \
  $(addprefix $(PROJECT_ROOT)/rtl/, srp_skid.sv srp_sync.sv srp_reset_sync.sv srp_clock_gate.sv \
    srp_sram_256x64.sv) \
  $(wildcard $(PROJECT_ROOT)/constraints/srp_part_*) $(PROJECT_ROOT)/tools/synth.tcl \
  $(PROJECT_ROOT)/flow/srp_part/config.mk

.PHONY: srp_part-synth srp_part-place srp_part-report srp_part-picture srp_part-check \
  srp_part-equivalence srp_part-equivalence-cts srp_part-early srp_part-check-cases srp_part-ci srp_part-cts srp_part-report-cts \
  srp_part-route srp_part-report-route srp_part-final srp_part-views

# synthesis
# The flow takes the netlist as made (-o), so a new one drops the flow's first database, and
# every later stage is made again.
$(PART_RESULTS)/1_2_yosys.v: $(PART_SOURCES)
	$(PART_FLOW) synth-netlist
	rm -f $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc

srp_part-synth: $(PART_RESULTS)/1_2_yosys.v
	$(PART_FLOW) synth

# Floorplan, grid, scan swap and stitch, global placement, repair and legalization. The target
# fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply.
srp_part-place: srp_part-synth
	$(PART_FLOW) place
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_9_flow_checks \
	  CHECK_ODB=$(PART_RESULTS)/3_place.odb
	DEF_ODB=$(PART_RESULTS)/3_place.odb DEF_FILE=$(PART_RESULTS)/3_place.def \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_def.tcl > $(PART_LOGS)/3_9_def.log 2>&1

# floorplan and scan targets, on the floorplan and on the placed design
srp_part-check: srp_part-place
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_STAGE=floorplan CHECK_ODB=$(PART_RESULTS)/2_1_floorplan.odb
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_STAGE=placed CHECK_ODB=$(PART_RESULTS)/3_place.odb

# the placed netlist against the RTL
srp_part-equivalence: srp_part-place
	$(PART_FLOW) placed-equivalence

# The netlist after the tree, whose scan inputs the chains' order by leaf moved, against the RTL;
# it must fail on a copy with one input rewired (tests/cases).
srp_part-equivalence-cts: srp_part-cts
	$(PART_FLOW) placed-equivalence EQCHECK_STAGE=4_cts
	CASE_ODB=$(PART_RESULTS)/4_cts.odb CASE_OUT=$(PART_RESULTS)/4_cts_rewired.odb \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/tests/cases/cts_rewired.tcl > $(PART_LOGS)/4_9_rewired.log 2>&1 \
	  || { tail -5 $(PART_LOGS)/4_9_rewired.log; exit 1; }
	! $(PART_FLOW) placed-equivalence EQCHECK_STAGE=4_cts_rewired > $(PART_LOGS)/4_9_rewired_equivalence.log 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT' $(PART_LOGS)/4_9_rewired_equivalence.log \
	  || { tail -5 $(PART_LOGS)/4_9_rewired_equivalence.log; echo "equivalence missed the rewired inverter"; exit 1; }
	rm -f $(PART_RESULTS)/4_cts_rewired.odb
	@echo "srp_part-equivalence-cts: equal after the tree, and the rewired copy fails"

# the sign-off command's early checks on the placed DEF
srp_part-early: srp_part-place
	$(SIGNOFF) run signoff/srp_part.toml --early $(PART_RESULTS)/3_place.def

# The checks must fail on a placed design with a fault of each kind (tests/cases).
PART_CASES = $(PART_WORK)/cases
srp_part-check-cases: srp_part-place
	mkdir -p $(PART_CASES)
	CASE_ODB=$(PART_RESULTS)/3_place.odb CASE_OUT=$(PART_CASES)/damaged.odb \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/tests/cases/srp_part_damaged.tcl > $(PART_CASES)/damage.log 2>&1
	! $(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_check_placed \
	  CHECK_STAGE=placed CHECK_ODB=$(PART_CASES)/damaged.odb > $(PART_CASES)/check_placed.log 2>&1
	for item in clock_pin pins macro_facing strip_cells 'chain_[0-3]' chain_cover; do \
	  grep -q "^FAIL $$item:" $(PART_CASES)/check_placed.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	! $(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=case_flow_checks \
	  CHECK_ODB=$(PART_CASES)/damaged.odb SDC_FILE=$(PROJECT_ROOT)/tests/cases/srp_part_unmatched.sdc \
	  > $(PART_CASES)/flow_checks.log 2>&1
	for item in "match nothing" "unconstrained endpoints" "supply pins on no supply net"; do \
	  grep -q "^flow check: .*$$item" $(PART_CASES)/flow_checks.log || { echo "flow checks missed $$item"; exit 1; }; \
	done
	@echo "srp_part-check-cases: every planted fault was found"

srp_part-ci: srp_part-place srp_part-check srp_part-check-cases srp_part-equivalence srp_part-early

# timing at both corners, area and routing demand of the placed design and after the tree
srp_part-report: srp_part-place
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report \
	  REPORT_STAGE=3_place

srp_part-report-cts: srp_part-cts
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=4_9_report \
	  REPORT_STAGE=4_cts

# global and detailed routing, and its timing from extracted parasitics
srp_part-route: srp_part-cts
	$(PART_FLOW) route

srp_part-report-route: srp_part-route
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=5_9_report \
	  REPORT_STAGE=5_route

# a picture of a DEF of this flow (PICTURE_DEF, PICTURE_PNG), drawn by OpenROAD
PICTURE_DEF ?= $(PART_RESULTS)/3_place.def
PICTURE_PNG ?= $(PART_REPORTS)/placed.png
PICTURE_WIDTH ?= 1200
srp_part-picture:
	$(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE="$(OPENROAD_PICTURE_EXE)" QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH)

# clock tree and its timing repair
srp_part-cts: srp_part-place
	$(PART_FLOW) cts

# final stage: final database, DEF and netlist, and the GDS streamed through the platform's layer
# map, with the LLR buffer macros' pin shapes drawn into their empty cells. Filler cells go in with the route, and the kit has no metal fill rules, so the fill step
# only copies the routed database.
srp_part-final: srp_part-route
	$(PART_FLOW) finish
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/common/macro_pins.py --gds $(PART_RESULTS)/6_final.gds \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Timing views and abstract for the top, from the final database with its extracted parasitics.
# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock to output.
PART_VIEWS = $(PART_WORK)/views
PART_VIEW_CORNERS = SS TT FF
srp_part-views: srp_part-final
	mkdir -p $(PART_VIEWS)
	for corner in $(PART_VIEW_CORNERS); do \
	  $(PART_RUN) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PART_VIEWS) VIEW_SDC=$(PROJECT_ROOT)/constraints/srp_part_func.sdc \
	    || exit 1; \
	done
