# Hand-off views of both levels for chip integration, and their load-back check against the
# ports of release 1.0

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ifndef OPENROAD_EXE
include $(PROJECT_ROOT)/tools/tools.mk
endif

HANDOFF ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# View sets: each level has a folder of its own under build/handoff, with the cell that it holds,
# its signed-off database and the flow settings it is read in.
HANDOFF_CELL_srp_part = srp_part
HANDOFF_CELL_srp_top = srp_top
HANDOFF_RESULTS_srp_part ?= $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base
HANDOFF_RESULTS_srp_top ?= $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base
HANDOFF_FLOW_srp_part = srp_part
HANDOFF_FLOW_srp_top = srp_top

# Timing views of the blocks inside each level, CORNER standing for the corner. The macros have a
# typical view only, which serves every corner. The top takes the partition's hand-off views.
HANDOFF_LIBS_srp_part = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LIBS_srp_top = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  $(HANDOFF)/srp_part/srp_part_CORNER.lib
HANDOFF_NEEDS_srp_top = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srp_part/srp_part_$(corner).lib)

# One OpenROAD session in the level's flow environment, which gives the kit's files for every
# corner. Its work and logs stay in the hand-off's own work folder. The level's settings pin the
# flow's thread count, so the session's own count is given to the router directly.
handoff_config = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(HANDOFF_FLOW_$(1))/config.mk \
  OPENROAD_ARGS="-no_init -threads $(HANDOFF_THREADS)"
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  $(call handoff_config,$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_WORK)/$(1) run RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }

.PHONY: handoff handoff-srp_part handoff-srp_top handoff-records

handoff:
	$(MAKE) handoff-srp_part
	$(MAKE) handoff-srp_top
	$(MAKE) handoff-records

# Liberty of each corner, each in a session of its own, with the abstract, parasitics, netlist and
# pin list from the slow one; then the constraints of each mode, the GDS, pin order and budgets
handoff-srp_part handoff-srp_top: handoff-%:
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

# One check session: its own lines are shown, and its errors where it stopped without them.
handoff_check_log = $(HANDOFF_CHECK_WORK)/$(1)/$(2).log
handoff_check_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  $(call handoff_config,$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_CHECK_WORK)/$(1) run RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(call handoff_check_log,$(1),$(2)) 2>&1; status=$$?; \
  grep -E '^(check|FAIL)' $(call handoff_check_log,$(1),$(2)); \
  if [ $$status -ne 0 ]; then \
    grep -q '^FAIL' $(call handoff_check_log,$(1),$(2)) || \
      grep -E 'ERROR|^Error' $(call handoff_check_log,$(1),$(2)); \
    echo "FAIL $(2): the session ended with $$status"; failed=1; \
  fi

.PHONY: handoff-check handoff-check-srp_part handoff-check-srp_top handoff-check-ports \
  handoff-check-records handoff-check-cases

# Every part runs, so that one failing part does not hide another. The top's reference arrivals
# of both clocks are repeated at the end beside release 1.0's.
handoff-check:
	$(MAKE) -k handoff-check-srp_part handoff-check-srp_top handoff-check-ports handoff-check-records
	@sed -n 's/^  reference arrival \(func\|shift\) \([a-z_]*\) /handoff-check: srp_top \2 reference, mode \1: /p' \
	  $(HANDOFF_CHECK_WORK)/ports_srp_top.txt
	@echo "handoff-check: every view of both levels loads, with the ports of release 1.0"

handoff-check-records:
	@test -s $(HANDOFF_CHECK_DIR)/latency.rst || { echo "FAIL handoff-check: no latency record"; exit 1; }
	@cd $(HANDOFF_CHECK_DIR) && sha256sum --quiet -c SHA256SUMS || \
	  { echo "FAIL handoff-check: views changed since they were written"; exit 1; }

# Within a set too every part runs.
handoff-check-srp_part handoff-check-srp_top: handoff-check-%:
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

# Both levels keep the ports of release 1.0: the abstract's outline, pins and shapes, the pin
# order, every port delay of both modes and the budgets must equal the reference files that
# scripts/handoff_reference.py wrote from the 1.0 views. The clock may reach the top's reference
# register of the port delays up to 5 ps from its 1.0 arrival. ring_clk's arrival is printed
# beside 1.0's and not held, since every ring path has 4 ns. Each level's check runs, so that one
# failing level does not hide the other.
HANDOFF_REFERENCE ?= $(PROJECT_ROOT)/runs/reference_1_0
HANDOFF_ARRIVAL_LIMITS_srp_part =
HANDOFF_ARRIVAL_LIMITS_srp_top = clk=5
handoff-check-ports:
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@failed=0; for level in srp_part srp_top; do \
	  limits="$(HANDOFF_ARRIVAL_LIMITS_srp_part)"; \
	  if [ $$level = srp_top ]; then limits="$(HANDOFF_ARRIVAL_LIMITS_srp_top)"; fi; \
	  python3 $(PROJECT_ROOT)/scripts/handoff_reference.py compare --views $(HANDOFF_CHECK_DIR)/$$level \
	    --name $$level --modes $(HANDOFF_MODES) --reference $(HANDOFF_REFERENCE) --arrival-limit $$limits \
	    > $(HANDOFF_CHECK_WORK)/ports_$$level.txt 2>&1 || failed=1; \
	  cat $(HANDOFF_CHECK_WORK)/ports_$$level.txt; \
	done; exit $$failed

# The check must fail on each damaged copy of a view or of a reference file (tests/cases/handoff_*.sed),
# and print the line given for it. Every case takes hard links of both view sets, or a copy of the
# reference files, and replaces the one file.
HANDOFF_CASES = $(HANDOFF_CHECK_WORK)/cases
define handoff_case
	rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1)
	cp -rl $(HANDOFF_CHECK_DIR)/srp_part $(HANDOFF_CHECK_DIR)/srp_top $(HANDOFF_CASES)/$(1)/
	rm $(HANDOFF_CASES)/$(1)/$(2)/$(3)
	sed -f $(PROJECT_ROOT)/tests/cases/handoff_$(1).sed $(HANDOFF_CHECK_DIR)/$(2)/$(3) \
	  > $(HANDOFF_CASES)/$(1)/$(2)/$(3)
	! $(MAKE) --no-print-directory $(4) HANDOFF_CHECK_DIR=$(HANDOFF_CASES)/$(1) \
	  HANDOFF_CHECK_WORK=$(HANDOFF_CASES)/$(1)/check > $(HANDOFF_CASES)/$(1)/check.log 2>&1
	@grep -m 1 "$(5)" $(HANDOFF_CASES)/$(1)/check.log || { echo "handoff-check missed the case $(1)"; exit 1; }

endef

define handoff_reference_case
	rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1)
	cp -r $(HANDOFF_REFERENCE) $(HANDOFF_CASES)/$(1)/reference
	sed -f $(PROJECT_ROOT)/tests/cases/handoff_$(1).sed $(HANDOFF_REFERENCE)/$(2) \
	  > $(HANDOFF_CASES)/$(1)/reference/$(2)
	! $(MAKE) --no-print-directory handoff-check-ports HANDOFF_REFERENCE=$(HANDOFF_CASES)/$(1)/reference \
	  HANDOFF_CHECK_WORK=$(HANDOFF_CASES)/$(1)/check > $(HANDOFF_CASES)/$(1)/check.log 2>&1
	@grep -m 1 "$(3)" $(HANDOFF_CASES)/$(1)/check.log || { echo "handoff-check missed the case $(1)"; exit 1; }

endef

handoff-check-cases:
	@for set in srp_part srp_top; do \
	  test -d $(HANDOFF_CHECK_DIR)/$$set || { echo "FAIL handoff-check-cases: no hand-off views in $$set"; exit 1; }; \
	done
	$(call handoff_case,lef_cut,srp_part,srp_part.lef,handoff-check-srp_part,FAIL abstract_SS)
	$(call handoff_case,lib_pin_dropped,srp_part,srp_part_SS.lib,handoff-check-srp_part,FAIL pin pass_done is in srp_part.lef)
	$(call handoff_case,gds_cut,srp_part,srp_part.gds,handoff-check-srp_part,srp_part.gds: does not load)
	$(call handoff_case,spef_empty,srp_part,srp_part_rc0.spef,handoff-check-srp_part,srp_part_rc0.spef is empty)
	$(call handoff_case,top_lef_cut,srp_top,srp_top.lef,handoff-check-srp_top,FAIL abstract_SS)
	$(call handoff_case,top_lef_pin_shifted,srp_top,srp_top.lef,handoff-check-ports,srp_top_lef_pins: 1 rows gone and 1 new)
	$(call handoff_case,top_pin_moved,srp_top,srp_top_pin_order.txt,handoff-check-ports,srp_top_pin_order differs at row)
	$(call handoff_case,top_budget_changed,srp_top,srp_top_budgets.txt,handoff-check-ports,srp_top_budgets differs at row)
	$(call handoff_case,top_delay_changed,srp_top,srp_top_func.sdc,handoff-check-ports,srp_top_port_delays: 1 rows gone and 1 new)
	$(call handoff_case,part_pin_moved,srp_part,srp_part_pin_order.txt,handoff-check-ports,srp_part_pin_order differs at row)
	$(call handoff_reference_case,reference_arrival_moved,srp_top_references.txt,the clk reference of mode func arrives at)
	$(call handoff_reference_case,reference_delay_changed,srp_part_port_delays.txt,srp_part_port_delays: 1 rows gone and 1 new)
	@echo "handoff-check-cases: the check failed on every damaged view and reference file"
