# Hand-off views of both levels and of the release 1.1 top for chip integration, and their
# load-back check

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ifndef OPENROAD_EXE
include $(PROJECT_ROOT)/tools/tools.mk
endif

HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK = $(PROJECT_ROOT)/build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# View sets: each has a folder of its own under build/handoff, with the cell that it holds, its
# signed-off database and the flow settings it is read in. Release 1.1 changes the top alone, so
# its top is written from the ECO's database beside the 1.0 views.
HANDOFF_CELL_srp_part = srp_part
HANDOFF_CELL_srp_top = srp_top
HANDOFF_CELL_srp_top_1.1 = srp_top
HANDOFF_RESULTS_srp_part ?= $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base
HANDOFF_RESULTS_srp_top ?= $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base
HANDOFF_RESULTS_srp_top_1.1 ?= $(PROJECT_ROOT)/build/srp_top_eco/results/asap7/srp_top/base
HANDOFF_FLOW_srp_part = srp_part
HANDOFF_FLOW_srp_top = srp_top
HANDOFF_FLOW_srp_top_1.1 = srp_top_eco ECO_SRC=$(PROJECT_ROOT)/build/srp_top_eco/src

# Timing views of the blocks inside each level, CORNER standing for the corner. The macros have a
# typical view only, which serves every corner. The top takes the partition's hand-off views.
HANDOFF_LIBS_srp_part = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LIBS_srp_top = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  $(HANDOFF)/srp_part/srp_part_CORNER.lib
HANDOFF_NEEDS_srp_top = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srp_part/srp_part_$(corner).lib)
HANDOFF_LIBS_srp_top_1.1 = $(HANDOFF_LIBS_srp_top)
HANDOFF_NEEDS_srp_top_1.1 = $(HANDOFF_NEEDS_srp_top)

# One OpenROAD session in the level's flow environment, which gives the kit's files for every
# corner. Its work and logs stay in the hand-off's own work folder.
handoff_config = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(firstword $(HANDOFF_FLOW_$(1)))/config.mk \
  $(wordlist 2,9,$(HANDOFF_FLOW_$(1)))
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  $(call handoff_config,$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=$(HANDOFF_THREADS) run RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }

.PHONY: handoff handoff-srp_part handoff-srp_top handoff-srp_top_1.1 handoff-records

handoff:
	$(MAKE) handoff-srp_part
	$(MAKE) handoff-srp_top
	$(MAKE) handoff-srp_top_1.1
	$(MAKE) handoff-records

# Liberty of each corner, each in a session of its own, with the abstract, parasitics, netlist and
# pin list from the slow one; then the constraints of each mode, the GDS, pin order and budgets
handoff-srp_part handoff-srp_top handoff-srp_top_1.1: handoff-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL handoff $*: no router to read the database"; exit 1; }
	@for file in $(HANDOFF_RESULTS_$*)/6_final.odb $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF_NEEDS_$*); do \
	  test -s $$file || { echo "FAIL handoff $*: no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$*,views_$$corner,RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_views.tcl \
	    VIEW_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb VIEW_CORNER=$$corner \
	    VIEW_LIBS="$(subst CORNER,$$corner,$(HANDOFF_LIBS_$*))" \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/$(HANDOFF_CELL_$*)_func.sdc VIEW_DIR=$(HANDOFF)/$* \
	    VIEW_PINS=$(HANDOFF_WORK)/$*/pins.csv); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$*,sdc_$$mode,RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc.tcl \
	    VIEW_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb VIEW_MODE=$$mode \
	    VIEW_LIBS="$(subst CORNER,SS,$(HANDOFF_LIBS_$*))" \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/$(HANDOFF_CELL_$*)_$$mode.sdc VIEW_DIR=$(HANDOFF)/$*); \
	done
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF)/$*/$(HANDOFF_CELL_$*).gds
	python3 $(PROJECT_ROOT)/scripts/handoff_pins.py --pins $(HANDOFF_WORK)/$*/pins.csv --name $(HANDOFF_CELL_$*) \
	  $(if $(filter srp_part,$*),--mirrored) --out $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_pin_order.txt
	python3 $(PROJECT_ROOT)/scripts/handoff_budgets.py --sdc $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_func.sdc \
	  --name $(HANDOFF_CELL_$*) --out $(HANDOFF)/$*/$(HANDOFF_CELL_$*)_budgets.txt

# latency record and the checksums of every view
handoff-records:
	cp $(PROJECT_ROOT)/doc/latency.rst $(HANDOFF)/latency.rst
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

# Load-back check: every view there and not empty, abstract and timing views read by the timer
# with their pins compared, netlist, parasitics and constraints of each mode read together, and
# the GDS read by KLayout against the abstract. The kit's SRAM macros come as abstracts only, so
# their cells are the only ones left empty in a GDS.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/check
HANDOFF_CHECK_LEFS_srp_part = $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef
HANDOFF_CHECK_LEFS_srp_top = $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef \
  $(HANDOFF_CHECK_DIR)/srp_part/srp_part.lef
HANDOFF_CHECK_LIBS_srp_part = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_CHECK_LIBS_srp_top = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  $(HANDOFF_CHECK_DIR)/srp_part/srp_part_SS.lib
HANDOFF_CHECK_LEFS_srp_top_1.1 = $(HANDOFF_CHECK_LEFS_srp_top)
HANDOFF_CHECK_LIBS_srp_top_1.1 = $(HANDOFF_CHECK_LIBS_srp_top)

# One check session: its own lines are shown, and its errors where it stopped without them.
handoff_check_log = $(HANDOFF_CHECK_WORK)/$(1)/$(2).log
handoff_check_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  $(call handoff_config,$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_CHECK_WORK)/$(1) NUM_CORES=$(HANDOFF_THREADS) run RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(call handoff_check_log,$(1),$(2)) 2>&1; status=$$?; \
  grep -E '^(check|FAIL)' $(call handoff_check_log,$(1),$(2)); \
  if [ $$status -ne 0 ]; then \
    grep -q '^FAIL' $(call handoff_check_log,$(1),$(2)) || \
      grep -E 'ERROR|^Error' $(call handoff_check_log,$(1),$(2)); \
    echo "FAIL $(2): the session ended with $$status"; failed=1; \
  fi

.PHONY: handoff-check handoff-check-srp_part handoff-check-srp_top handoff-check-srp_top_1.1 \
  handoff-check-ports handoff-check-records handoff-check-cases

# Every part runs, so that one failing part does not hide another.
handoff-check:
	$(MAKE) -k handoff-check-srp_part handoff-check-srp_top handoff-check-srp_top_1.1 handoff-check-ports \
	  handoff-check-records
	@echo "handoff-check: every view of both levels and of the 1.1 top loads, with the 1.0 top's ports"

handoff-check-records:
	@test -s $(HANDOFF_CHECK_DIR)/latency.rst || { echo "FAIL handoff-check: no latency record"; exit 1; }
	@cd $(HANDOFF_CHECK_DIR) && sha256sum --quiet -c SHA256SUMS || \
	  { echo "FAIL handoff-check: views changed since they were written"; exit 1; }

# Within a set too every part runs.
handoff-check-srp_part handoff-check-srp_top handoff-check-srp_top_1.1: handoff-check-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL handoff-check $*: no timer to read the views"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "FAIL handoff-check $*: no Python with KLayout (PYTHON_EXE)"; exit 1; }
	@rm -rf $(HANDOFF_CHECK_WORK)/$* && mkdir -p $(HANDOFF_CHECK_WORK)/$*
	@failed=0; \
	python3 $(PROJECT_ROOT)/scripts/handoff_check_files.py --dir $(HANDOFF_CHECK_DIR)/$* --name $(HANDOFF_CELL_$*) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --extra $(HANDOFF_CELL_$*)_budgets.txt \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CELL_$*)_$(mode)_references.txt) || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_check_run,$*,abstract_$$corner, \
	    RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_check_abstract.tcl CHECK_NAME=$(HANDOFF_CELL_$*) \
	    CHECK_DIR=$(HANDOFF_CHECK_DIR)/$* CHECK_CORNER=$$corner CHECK_WORK=$(HANDOFF_CHECK_WORK)/$*) \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check_run,$*,netlist_$$mode, \
	    RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_check_netlist.tcl CHECK_NAME=$(HANDOFF_CELL_$*) \
	    CHECK_DIR=$(HANDOFF_CHECK_DIR)/$* CHECK_MODE=$$mode \
	    CHECK_LEFS="$(HANDOFF_CHECK_LEFS_$*)" CHECK_LIBS="$(HANDOFF_CHECK_LIBS_$*)") \
	done; \
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_check_gds.py --gds $(HANDOFF_CHECK_DIR)/$*/$(HANDOFF_CELL_$*).gds \
	  --lef $(HANDOFF_CHECK_DIR)/$*/$(HANDOFF_CELL_$*).lef --name $(HANDOFF_CELL_$*) --allow-empty '^fakeram_' || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL handoff-check $*"; exit 1; fi; \
	echo "handoff-check $*: every view loads"

# Release 1.1 keeps the top's ports: the abstract's pins with their shapes, the pin order, the
# budgets and every port delay must be those of 1.0, and the clock must reach the reference
# registers of the port delays within 1 ps of its 1.0 arrival.
handoff-check-ports:
	python3 $(PROJECT_ROOT)/scripts/handoff_same_ports.py --old $(HANDOFF_CHECK_DIR)/srp_top \
	  --new $(HANDOFF_CHECK_DIR)/srp_top_1.1 --name srp_top --modes $(HANDOFF_MODES)

# The check must fail on each damaged copy of a view (tests/cases/handoff_*.sed), and print the
# line given for it. Every case takes hard links of all view sets and replaces the one file.
HANDOFF_CASES = $(HANDOFF_WORK)/cases
define handoff_case
	rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1)
	cp -rl $(HANDOFF)/srp_part $(HANDOFF)/srp_top $(HANDOFF)/srp_top_1.1 $(HANDOFF_CASES)/$(1)/
	rm $(HANDOFF_CASES)/$(1)/$(2)/$(3)
	sed -f $(PROJECT_ROOT)/tests/cases/handoff_$(1).sed $(HANDOFF)/$(2)/$(3) \
	  > $(HANDOFF_CASES)/$(1)/$(2)/$(3)
	! $(MAKE) --no-print-directory $(4) HANDOFF_CHECK_DIR=$(HANDOFF_CASES)/$(1) \
	  HANDOFF_CHECK_WORK=$(HANDOFF_CASES)/$(1)/check > $(HANDOFF_CASES)/$(1)/check.log 2>&1
	@grep -m 1 "$(5)" $(HANDOFF_CASES)/$(1)/check.log || { echo "handoff-check missed the case $(1)"; exit 1; }

endef

handoff-check-cases:
	@for set in srp_part srp_top srp_top_1.1; do \
	  test -d $(HANDOFF)/$$set || { echo "FAIL handoff-check-cases: no hand-off views in $$set"; exit 1; }; \
	done
	$(call handoff_case,lef_cut,srp_part,srp_part.lef,handoff-check-srp_part,FAIL abstract_SS)
	$(call handoff_case,lib_pin_dropped,srp_part,srp_part_SS.lib,handoff-check-srp_part,FAIL pin pass_done is in srp_part.lef)
	$(call handoff_case,gds_cut,srp_part,srp_part.gds,handoff-check-srp_part,srp_part.gds: does not load)
	$(call handoff_case,spef_empty,srp_part,srp_part_rc0.spef,handoff-check-srp_part,srp_part_rc0.spef is empty)
	$(call handoff_case,eco_lef_cut,srp_top_1.1,srp_top.lef,handoff-check-srp_top_1.1,FAIL abstract_SS)
	$(call handoff_case,ports_lef_pin_shifted,srp_top_1.1,srp_top.lef,handoff-check-ports,pins of srp_top.lef differ)
	$(call handoff_case,ports_pin_moved,srp_top_1.1,srp_top_pin_order.txt,handoff-check-ports,srp_top_pin_order.txt differs)
	$(call handoff_case,ports_budget_changed,srp_top_1.1,srp_top_budgets.txt,handoff-check-ports,srp_top_budgets.txt differs)
	$(call handoff_case,ports_delay_changed,srp_top_1.1,srp_top_func.sdc,handoff-check-ports,srp_top_func.sdc: 1 port delays gone and 1 new)
	@echo "handoff-check-cases: the check failed on every damaged view"
