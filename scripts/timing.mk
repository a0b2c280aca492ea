# Flat timing of the top with its four partitions, partition budgets in every placement, and the
# top's floorplan

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ifndef OPENROAD_EXE
include $(PROJECT_ROOT)/tools/tools.mk
endif

FLAT = $(PROJECT_ROOT)/build/flat
FLAT_THREADS ?= 2
FLAT_ROUTER = $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit -no_init
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_PART_RESULTS = $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base
FLAT_TOP_RESULTS = $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base

# Each level is read at its latest stage, unless one is named.
flat_latest = $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(1)/$(stage).odb),$(stage))))
FLAT_PART_STAGE ?= $(call flat_latest,$(FLAT_PART_RESULTS))
FLAT_TOP_STAGE ?= $(call flat_latest,$(FLAT_TOP_RESULTS))
# Clocks are propagated once both levels have a tree, and ideal in both before that.
FLAT_CLOCKS = $(if $(filter 3_place,$(FLAT_PART_STAGE) $(FLAT_TOP_STAGE)),ideal,propagated)

# All three threshold flavours of each corner, and the macros' typical views for both corners
flat_liberty = $(foreach vt,LVT RVT SLVT,$(wildcard $(addprefix $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))) \
  $(FLAT_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(FLAT_PLATFORM)/lib/NLDM/fakeram_256x128.lib

FLAT_INPUTS = $(FLAT)/inputs
FLAT_ENV = PROJECT_ROOT=$(PROJECT_ROOT) \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/srp_top.v FLAT_TOP_SPEF=$(FLAT_INPUTS)/srp_top.spef \
  FLAT_PART_NETLIST=$(FLAT_INPUTS)/srp_part.v FLAT_PART_SPEF=$(FLAT_INPUTS)/srp_part.spef \
  FLAT_POSITIONS=$(FLAT_INPUTS)/positions.txt FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_SOURCES="$$(cat $(FLAT_INPUTS)/sources.txt)"

# The flow's own SPEF of a final database if it is not older than the database, else an
# extraction of a routed one, else the placement estimate
flat_kind = case $(1) in \
  6_final) if [ -f $(2)/6_final.spef ] && [ ! $(2)/6_final.odb -nt $(2)/6_final.spef ]; then echo own; else echo extract; fi ;; \
  5_route) echo extract ;; \
  *) echo estimate ;; \
  esac

.PHONY: flat-inputs flat-timing check-budgets check-top-floorplan check-cases-timing

# netlist and parasitics of each level, written from one database in one session
flat-inputs:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the databases"; exit 1; }
	@test -n "$(FLAT_PART_STAGE)" || { echo "FAIL input: no placed or later database in $(FLAT_PART_RESULTS)"; exit 1; }
	@test -n "$(FLAT_TOP_STAGE)" || { echo "FAIL input: no placed or later database in $(FLAT_TOP_RESULTS)"; exit 1; }
	@rm -rf $(FLAT_INPUTS) && mkdir -p $(FLAT_INPUTS)
	@part_kind=$$($(call flat_kind,$(FLAT_PART_STAGE),$(FLAT_PART_RESULTS))); \
	  top_kind=$$($(call flat_kind,$(FLAT_TOP_STAGE),$(FLAT_TOP_RESULTS))); \
	  echo "srp_top $(FLAT_TOP_STAGE) ($$top_kind parasitics), srp_part $(FLAT_PART_STAGE) ($$part_kind parasitics)" \
	  > $(FLAT_INPUTS)/sources.txt
	@FLAT_ODB=$(FLAT_PART_RESULTS)/$(FLAT_PART_STAGE).odb FLAT_NETLIST=$(FLAT_INPUTS)/srp_part.v \
	  FLAT_SPEF=$(FLAT_INPUTS)/srp_part.spef FLAT_OWN_SPEF=$(FLAT_PART_RESULTS)/6_final.spef \
	  FLAT_PARASITICS=$$($(call flat_kind,$(FLAT_PART_STAGE),$(FLAT_PART_RESULTS))) \
	  FLAT_LIBERTY="$(call flat_liberty,SS)" PLATFORM_DIR=$(FLAT_PLATFORM) \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_inputs.tcl > $(FLAT_INPUTS)/srp_part.log 2>&1 \
	  || { tail -5 $(FLAT_INPUTS)/srp_part.log; exit 1; }
	@FLAT_ODB=$(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb FLAT_NETLIST=$(FLAT_INPUTS)/srp_top.v \
	  FLAT_SPEF=$(FLAT_INPUTS)/srp_top.spef FLAT_OWN_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
	  FLAT_PARASITICS=$$($(call flat_kind,$(FLAT_TOP_STAGE),$(FLAT_TOP_RESULTS))) \
	  FLAT_POSITIONS=$(FLAT_INPUTS)/positions.txt \
	  FLAT_LIBERTY="$(call flat_liberty,SS)" PLATFORM_DIR=$(FLAT_PLATFORM) \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_inputs.tcl > $(FLAT_INPUTS)/srp_top.log 2>&1 \
	  || { tail -5 $(FLAT_INPUTS)/srp_top.log; exit 1; }

# One session for each mode and corner: setup and hold at SS, hold at FF. Every session runs,
# and the target fails if any of them failed.
FLAT_SESSIONS = func:SS func:FF shift:SS shift:FF
flat-timing: flat-inputs
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  if [ $$corner = SS ]; then liberty="$(call flat_liberty,SS)"; else liberty="$(call flat_liberty,FF)"; fi; \
	  $(FLAT_ENV) FLAT_CHECK=timing FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" \
	    $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT)/timing_$${mode}_$$corner.txt 2>&1 \
	    || failed=1; \
	  grep -E '^(Flat|Sources|Note|Port reference|Unlinked|Unannotated|Tie|RESULT|BOUNDARY|FAIL)|^flat ' $(FLAT)/timing_$${mode}_$$corner.txt; \
	done; exit $$failed

# Budgets are split on the slow corner's setup paths, in both modes.
check-budgets: flat-inputs
	@failed=0; for mode in func shift; do \
	  $(FLAT_ENV) FLAT_CHECK=budgets FLAT_MODE=$$mode FLAT_CORNER=SS FLAT_LIBERTY="$(call flat_liberty,SS)" \
	    $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT)/budgets_$$mode.txt 2>&1 \
	    || failed=1; \
	  sed -n '/^Flat /p;/^Sources/p;/^Note/p;/^Mean /p;/^Budgets in/,/^$$/p;/^Aggressor read/,/^$$/p;/^FAIL/p;/^flat /p' $(FLAT)/budgets_$$mode.txt; \
	done; exit $$failed

# the top's placed or routed database against its floorplan
check-top-floorplan:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@test -n "$(FLAT_TOP_STAGE)" || { echo "FAIL input: no placed or later database in $(FLAT_TOP_RESULTS)"; exit 1; }
	@mkdir -p $(FLAT)
	@CHECK_ODB=$(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/srp_top/config.mk \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/check_top_floorplan.tcl > $(FLAT)/top_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|UTILIZATION|check_top)' $(FLAT)/top_floorplan.txt; exit $$status

# Each check must fail on its bad input in tests/cases.
FLAT_CASES = $(FLAT)/cases
FLAT_CASE_SS = $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBERTY="$(call flat_liberty,SS)"
flat_expect = grep -q $(1) $(FLAT_CASES)/$(2).txt || { echo "$(2): missed $(1)"; exit 1; }; echo "$(2): failed as it should"
check-cases-timing: flat-inputs
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)
	@! $(FLAT_CASE_SS) FLAT_CHECK=timing FLAT_TOP_SPEF=$(FLAT_CASES)/none.spef \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/missing.txt 2>&1
	@$(call flat_expect,'^FAIL input: missing or empty .*none.spef',missing)
	@sed -f $(PROJECT_ROOT)/tests/cases/flat_unlinked.sed $(FLAT_INPUTS)/srp_top.v > $(FLAT_CASES)/unlinked.v
	@! $(FLAT_CASE_SS) FLAT_CHECK=timing FLAT_TOP_NETLIST=$(FLAT_CASES)/unlinked.v \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/unlinked.txt 2>&1
	@$(call flat_expect,'^FAIL link: .* instances without a timing view',unlinked)
	@sed -f $(PROJECT_ROOT)/tests/cases/flat_spef_cut.sed $(FLAT_INPUTS)/srp_part.spef > $(FLAT_CASES)/cut.spef
	@! $(FLAT_CASE_SS) FLAT_CHECK=timing FLAT_PART_SPEF=$(FLAT_CASES)/cut.spef \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/unannotated.txt 2>&1
	@$(call flat_expect,'^FAIL parasitics: [0-9]* loaded nets unannotated',unannotated)
	@! $(FLAT_CASE_SS) FLAT_CHECK=timing FLAT_EXTRA_SDC=$(PROJECT_ROOT)/tests/cases/flat_tight_clock.sdc \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/tight.txt 2>&1
	@$(call flat_expect,'^FAIL setup: worst slack -',tight)
	@! $(FLAT_CASE_SS) FLAT_CHECK=budgets FLAT_EXTRA_SDC=$(PROJECT_ROOT)/tests/cases/budget_slow_sw.sdc \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/budgets.txt 2>&1
	@$(call flat_expect,'^FAIL budgets: [a-z_]* part side of u_part_sw misses',budgets)
	@! $(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=SS FLAT_LIBERTY="$(call flat_liberty,SS)" FLAT_CHECK=budgets \
	  FLAT_EXTRA_SDC=$(PROJECT_ROOT)/tests/cases/budget_scan_en_slow.sdc \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_CASES)/budgets_scan_en.txt 2>&1
	@$(call flat_expect,'^FAIL budgets: scan_en part side of u_part_sw misses',budgets_scan_en)
	@CASE_ODB=$(FLAT_TOP_RESULTS)/$(FLAT_TOP_STAGE).odb CASE_OUT=$(FLAT_CASES)/top_damaged.odb \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/tests/cases/top_floorplan_damaged.tcl > $(FLAT_CASES)/top_damage.log 2>&1 \
	  || { tail -5 $(FLAT_CASES)/top_damage.log; exit 1; }
	@! CHECK_ODB=$(FLAT_CASES)/top_damaged.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/srp_top/config.mk \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/check_top_floorplan.tcl > $(FLAT_CASES)/floorplan.txt 2>&1
	@for item in partition_orientation partition_channels pin_edges; do \
	  grep -q "^FAIL $$item:" $(FLAT_CASES)/floorplan.txt || { echo "floorplan: missed $$item"; exit 1; }; \
	done; echo "floorplan: failed as it should"
	@echo "check-cases-timing: every bad input was found"

# Clock insertion delay and skew over the registers of every level, with the pairs that meet
# across each partition's pins, at both corners
CLOCK_CORNERS = SS FF
CLOCK_SUMMARY = /^Clock /p;/^Sources/p;/^Extra/p;/^\(clk\|ring_clk\), period/,/^all /p;/^Skew of/,/^$$/p;/^CLOCK /p;/^PAIR /p;/^FAIL/p;/^clocks /p

.PHONY: check-clocks check-cases-clocks
check-clocks: flat-inputs
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  if [ $$corner = SS ]; then liberty="$(call flat_liberty,SS)"; else liberty="$(call flat_liberty,FF)"; fi; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" \
	    $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/clock_skew.tcl > $(FLAT)/clocks_$$corner.txt 2>&1 \
	    || failed=1; \
	  sed -n '$(CLOCK_SUMMARY)' $(FLAT)/clocks_$$corner.txt; \
	done; exit $$failed

# The clock check must fail on a missing SPEF, a corner whose Liberty is cut short, and a
# partition SPEF whose first clock leaf wire has 200 times its resistance.
CLOCK_CASES = $(FLAT)/clock_cases
CLOCK_CASE = $(FLAT_ENV) FLAT_CORNER=SS FLAT_LIBERTY="$(call flat_liberty,SS)"
clock_expect = grep -q $(1) $(CLOCK_CASES)/$(2).txt || { echo "$(2): missed $(1)"; exit 1; }; echo "$(2): failed as it should"
check-cases-clocks: flat-inputs
	@rm -rf $(CLOCK_CASES) && mkdir -p $(CLOCK_CASES)
	@! $(CLOCK_CASE) FLAT_TOP_SPEF=$(CLOCK_CASES)/none.spef \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/clock_skew.tcl > $(CLOCK_CASES)/missing.txt 2>&1
	@$(call clock_expect,'^FAIL input: missing or empty .*none.spef',missing)
	@gzip -cdf $(firstword $(call flat_liberty,SS)) | sed -f $(PROJECT_ROOT)/tests/cases/skew_cut_library.sed \
	  > $(CLOCK_CASES)/cut.lib
	@! $(CLOCK_CASE) FLAT_LIBERTY="$(CLOCK_CASES)/cut.lib $(wordlist 2,100,$(call flat_liberty,SS))" \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/clock_skew.tcl > $(CLOCK_CASES)/corner.txt 2>&1
	@$(call clock_expect,'^FAIL input: corner SS does not load',corner)
	@awk -v factor=200 -f $(PROJECT_ROOT)/tests/cases/skew_slow_leaf.awk $(FLAT_INPUTS)/srp_part.spef \
	  > $(CLOCK_CASES)/slow_leaf.spef
	@! $(CLOCK_CASE) FLAT_PART_SPEF=$(CLOCK_CASES)/slow_leaf.spef \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/clock_skew.tcl > $(CLOCK_CASES)/slow_leaf.txt 2>&1
	@$(call clock_expect,'^FAIL skew: clk spreads',slow_leaf)
	@echo "check-cases-clocks: every bad input was found"
