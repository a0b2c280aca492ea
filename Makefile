# Oudh-SRP: bench, layout and sign-off targets
#
#   make ci        what CI runs on every landing (about fifteen minutes)
#   make signoff   every level from a clean checkout to GDS, then the sign-off command

PROJECT_ROOT := $(CURDIR)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include flow/srp_part/flow.mk
# scripts run outside the flow read the flow's folder too
export FLOW_HOME
include flow/srp_top/flow.mk
include scripts/checks.mk
include tools/stall_prove.mk

.PHONY: ci ci-function ci-layout ci-early ci-floorplan bench

# function: lock, design and bench of both levels, coverage and mutants of the whole RTL at the
# top, and the skip mutants
ci-function:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ci/srp_top_function
	$(SIGNOFF) run signoff/srp_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff_ci/srp_part_function
	$(MAKE) -f tests/skip_mutants.mk check-skip-mutants

bench:
	$(SIGNOFF) run signoff/srp_top.toml -j $(SIGNOFF_JOBS) --only design,bench \
	  --out build/signoff_ci/srp_top_bench

# layout: the partition through placement with its checks, an equivalence proof and early
# sign-off, and
# early sign-off of the top on its synthesized netlist
ci-layout: srp_part-ci
	$(MAKE) srp_top-views
	$(MAKE) srp_top-synth
	$(SIGNOFF) run signoff/srp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff_ci/srp_top.early

# own checks: scan shift through the placed partition's chains, the four-state reset run, the
# SLVT share, and each of them failing on its planted fault; the pin-level bench checks and the
# proof on the stall row's term u; the partition's tree, so that the chains' order by clock leaf
# is checked, with an equivalence proof after it, and the order check and the goal checks failing
# on their planted inputs
ci-checks: srp_part-ci
	$(MAKE) check-scan-srp_part check-xprop check-slvt-srp_part check-cases-own
	$(MAKE) bench-bound prove-stall-nbr-used
	$(MAKE) srp_part-cts
	$(MAKE) srp_part-equivalence-cts check-scan-order-srp_part CHECK_STAGE=4_cts
	$(MAKE) check-cases-scan-order check-cases-goals check-cases-verdict

ci: ci-function ci-layout ci-checks

include scripts/timing.mk

# Both levels from a clean checkout to GDS, the sign-off command on each, then the project's own
# checks on the final layouts. A level with open items ends SIGNOFF OPEN and the run goes on.
FINAL_CHECKS = CHECK_STAGE=6_final

.PHONY: signoff own-checks handoff

# Each level's verdict is kept, and the run goes on to the next level and the own checks; the
# target fails at the end if any of them failed. The partition's sign-off runs beside the top's
# layout, each at a fixed thread count, and each layout step runs with -j1 inside, as it does
# alone. The hold-buffer goals' listed misses (runs/hold_goal_misses.txt) are printed at the
# end with their figures; they do not fail the target while they stay within their rows.
SIGNOFF_STATUS = build/signoff_status
SIGNOFF_PAIR_JOBS ?= 7
signoff:
	rm -rf $(SIGNOFF_STATUS) $(GOALS_WORK)/hold_goals_*.log && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j1 srp_part-views
	$(MAKE) -j2 signoff-srp_part signoff-layout-top
	$(MAKE) -j1 signoff-srp_top
	$(MAKE) -j1 signoff-own-checks
	@$(MAKE) --no-print-directory -j1 signoff-verdict

# the verdict of a `make signoff` run from its status folder and the hold goals' logs
.PHONY: signoff-verdict check-cases-verdict
signoff-verdict:
	@cat $(GOALS_WORK)/hold_goals_*.log 2> /dev/null | grep '^MISS' | \
	  sed 's/^MISS hold goals: /signoff: listed miss of a hold goal: /' || true
	@if ls $(SIGNOFF_STATUS)/*.failed > /dev/null 2>&1; then \
	  echo "signoff: failed: $$(cd $(SIGNOFF_STATUS) && ls *.failed | sed 's/.failed//' | tr '\n' ' ')"; exit 1; fi
	@for level in srp_part srp_top; do test -s $(GOALS_WORK)/hold_goals_$$level.log || \
	  { echo "signoff: failed: no hold goals log of $$level"; exit 1; }; done
	@misses=$$(cat $(GOALS_WORK)/hold_goals_*.log | grep -c '^MISS'); \
	  if [ "$$misses" -gt 0 ]; then \
	    echo "signoff: both levels and the own checks passed; $$misses hold-buffer groups miss their goals, as listed above"; \
	  else echo "signoff: both levels and the own checks passed"; fi

# The verdict must pass on listed misses alone, with their count, and fail without the hold
# goals' logs or with a failed step. The logs are the hold check's on a planted top table with
# two misses, both listed (tests/cases/goals_hold_missed.sed and goals_misses.txt).
VERDICT_CASES = build/goals/verdict_cases
verdict_case = $(MAKE) --no-print-directory signoff-verdict SIGNOFF_STATUS=$(VERDICT_CASES)/$(1) \
  GOALS_WORK=$(VERDICT_CASES)/$(1) > $(VERDICT_CASES)/$(1).log 2>&1
check-cases-verdict:
	@rm -rf $(VERDICT_CASES) && mkdir -p $(VERDICT_CASES)/listed $(VERDICT_CASES)/no_logs $(VERDICT_CASES)/failed
	@sed -f tests/cases/goals_hold_missed.sed runs/reference_1_0/hold_srp_top.txt > $(VERDICT_CASES)/hold_missed.txt
	@for level in srp_part srp_top; do \
	  python3 scripts/release_goals.py hold-check --report $(VERDICT_CASES)/hold_missed.txt \
	    --reference runs/reference_1_0/hold_srp_top.txt --level srp_top --misses tests/cases/goals_misses.txt \
	    > $(VERDICT_CASES)/listed/hold_goals_$$level.log || exit 1; \
	  cp $(VERDICT_CASES)/listed/hold_goals_$$level.log $(VERDICT_CASES)/failed/; done
	@touch $(VERDICT_CASES)/failed/srp_top.failed
	@$(call verdict_case,listed) || { cat $(VERDICT_CASES)/listed.log; echo "verdict listed: failed on listed misses"; exit 1; }
	@grep -q '4 hold-buffer groups miss their goals' $(VERDICT_CASES)/listed.log || \
	  { cat $(VERDICT_CASES)/listed.log; echo "verdict listed: the misses were not counted"; exit 1; }
	@echo "verdict listed: passed as it should, with 4 listed misses"
	@! $(call verdict_case,no_logs)
	@grep -q '^signoff: failed: no hold goals log of srp_part' $(VERDICT_CASES)/no_logs.log || \
	  { cat $(VERDICT_CASES)/no_logs.log; echo "verdict no_logs: missed the missing logs"; exit 1; }
	@echo "verdict no_logs: failed as it should"
	@! $(call verdict_case,failed)
	@grep -q '^signoff: failed: srp_top' $(VERDICT_CASES)/failed.log || \
	  { cat $(VERDICT_CASES)/failed.log; echo "verdict failed: missed the failed step"; exit 1; }
	@echo "verdict failed: failed as it should"

.PHONY: signoff-srp_part signoff-srp_top signoff-layout-top signoff-own-checks
signoff-srp_part signoff-srp_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_PAIR_JOBS) || touch $(SIGNOFF_STATUS)/$*.failed
signoff-layout-top:
	$(MAKE) -j1 srp_top-synth
	$(MAKE) -j1 srp_top-final
signoff-own-checks:
	$(MAKE) -j1 own-checks || touch $(SIGNOFF_STATUS)/own-checks.failed

# The own checks on the final layouts; with -k every one runs, and any that fails fails the target.
OWN_CHECKS = check-scan-srp_part check-scan-srp_top check-slvt-srp_part check-slvt-srp_top \
  check-xprop check-cases-own bench-bound flat-timing check-budgets check-clocks check-top-floorplan \
  check-cases-timing check-cases-clocks srp_top-hold-table ir-probes prove-stall-nbr-used \
  check-scan-order-srp_part check-scan-order-srp_top check-cases-scan-order \
  check-spares-srp_part check-spares-srp_top check-cases-spares \
  check-hold-goals-srp_part check-hold-goals-srp_top check-decision-goals check-cases-goals
own-checks:
	$(MAKE) -k $(FINAL_CHECKS) $(OWN_CHECKS)

# release 1.2 goals, each on the report that it reads
check-hold-goals-srp_part: hold-table-srp_part
check-hold-goals-srp_top: srp_top-hold-table
check-decision-goals: decision-slack flat-timing

.PHONY: bench-bound ir-probes
bench-bound:
	$(MAKE) -f tb/bound.mk check-bench-bound check-cases-bench

# the top's drop fed at one point a pad, then over the pads (review finding R10)
ir-probes:
	$(MAKE) srp_top-ir-probe IR_SOURCES=points
	$(MAKE) srp_top-ir-probe IR_SOURCES=pads

# hand-off views of both levels, with pin orders, port budgets and the latency record
include scripts/handoff.mk
include scripts/goals.mk
