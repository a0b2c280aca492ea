# Oudh-SRP: bench, layout and sign-off targets
#
#   make ci        what CI runs on every landing (about 20 minutes)
#   make signoff   every level from a clean checkout to GDS, then the sign-off command

PROJECT_ROOT := $(CURDIR)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include flow/srp_part/flow.mk
include flow/srp_top/flow.mk
include scripts/checks.mk

.PHONY: ci ci-function ci-layout ci-early ci-floorplan bench

# function: lock, design and bench of both levels; coverage and mutants of the whole RTL at the top
ci-function:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci/srp_top_function
	$(SIGNOFF) run signoff/srp_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff_ci/srp_part_function

bench:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only design,bench \
	  --out build/signoff_ci/srp_top_bench

# layout: the partition through placement with its checks, eqcheck and early sign-off, and
# early sign-off of the top on its synthesized netlist
ci-layout: srp_part-ci
	$(MAKE) srp_top-views
	$(MAKE) srp_top-synth
	$(SIGNOFF) run signoff/srp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_ci/srp_top.early

# own checks: scan shift through the placed partition's chains, the four-state reset run, the
# SLVT share, and each of them failing on its planted fault
ci-checks: srp_part-ci
	$(MAKE) check-scan-srp_part check-xprop check-slvt-srp_part check-cases-own

ci: ci-function ci-layout ci-checks

include scripts/timing.mk

# Every level from a clean checkout to GDS, the sign-off command on each, then the project's own
# checks on the final layouts. A level with open items ends SIGNOFF OPEN and the run goes on.
FINAL_CHECKS = CHECK_STAGE=6_final

.PHONY: signoff own-checks handoff

signoff:
	$(MAKE) srp_part-views
	$(SIGNOFF) run signoff/srp_part.toml -j $(SIGNOFF_JOBS)
	$(MAKE) srp_top-synth
	$(MAKE) srp_top-final
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

own-checks:
	$(MAKE) $(FINAL_CHECKS) check-scan-srp_part check-scan-srp_top check-slvt-srp_part check-slvt-srp_top
	$(MAKE) check-xprop check-cases-own
	$(MAKE) flat-timing check-budgets check-top-floorplan check-cases-timing

# Hand-off views of both levels, with the partition's pin order, port budgets and latency record
HANDOFF = build/handoff
handoff:
	mkdir -p $(HANDOFF)/srp_part $(HANDOFF)/srp_top
	cp $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef \
	  $(PART_RESULTS)/6_final.def $(PART_WORK)/views/srp_part.lef $(PART_WORK)/views/srp_part_*.lib \
	  $(HANDOFF)/srp_part/
	cp constraints/srp_part_func.sdc constraints/srp_part_shift.sdc constraints/srp_part_common.tcl \
	  $(HANDOFF)/srp_part/
	python3 scripts/pin_order.py $(PART_RESULTS)/6_final.def > $(HANDOFF)/srp_part/pin_order.txt
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.def $(HANDOFF)/srp_top/
	cp constraints/srp_top_func.sdc constraints/srp_top_shift.sdc $(HANDOFF)/srp_top/
	python3 scripts/pin_order.py $(TOP_RESULTS)/6_final.def > $(HANDOFF)/srp_top/pin_order.txt
	cp doc/latency.rst $(HANDOFF)/
