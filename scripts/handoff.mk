# Hand-off views of both levels for chip integration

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

# signed-off databases
HANDOFF_RESULTS_srp_part ?= $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base
HANDOFF_RESULTS_srp_top ?= $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base

# Timing views of the blocks inside each level, CORNER standing for the corner. The macros have a
# typical view only, which serves every corner. The top takes the partition's hand-off views.
HANDOFF_LIBS_srp_part = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_LIBS_srp_top = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  $(HANDOFF)/srp_part/srp_part_CORNER.lib
HANDOFF_NEEDS_srp_top = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/srp_part/srp_part_$(corner).lib)

# One OpenROAD session in the level's flow environment, which gives the kit's files for every
# corner. Its work and logs stay in the hand-off's own work folder.
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=$(HANDOFF_THREADS) run RUN_LOG_NAME_STEM=$(2) $(3) \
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
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/$*_func.sdc VIEW_DIR=$(HANDOFF)/$* \
	    VIEW_PINS=$(HANDOFF_WORK)/$*/pins.csv); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$*,sdc_$$mode,RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc.tcl \
	    VIEW_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb VIEW_MODE=$$mode \
	    VIEW_LIBS="$(subst CORNER,SS,$(HANDOFF_LIBS_$*))" \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/$*_$$mode.sdc VIEW_DIR=$(HANDOFF)/$*); \
	done
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	python3 $(PROJECT_ROOT)/scripts/handoff_pins.py --pins $(HANDOFF_WORK)/$*/pins.csv --name $* \
	  $(if $(filter srp_part,$*),--mirrored) --out $(HANDOFF)/$*/$*_pin_order.txt
	$(if $(filter srp_part,$*),python3 $(PROJECT_ROOT)/scripts/handoff_budgets.py \
	  --sdc $(HANDOFF)/$*/$*_func.sdc --name $* --out $(HANDOFF)/$*/$*_budgets.txt)

# latency record and the checksums of every view
handoff-records:
	cp $(PROJECT_ROOT)/doc/latency.rst $(HANDOFF)/latency.rst
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
