# Goals of release 1.2 against release 1.0: hold buffers by group at both levels, the decision
# outputs' setup slack and flat setup, and the reference files that they and the hand-off check
# compare with

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ifndef OPENROAD_EXE
include $(PROJECT_ROOT)/tools/tools.mk
endif

GOALS = python3 $(PROJECT_ROOT)/scripts/release_goals.py
GOALS_WORK ?= $(PROJECT_ROOT)/build/goals
REFERENCE_1_0 ?= $(PROJECT_ROOT)/runs/reference_1_0

# hold buffers by group
# The table runs in the level's flow environment on a database in HOLD_WORK_<level>, the layout
# folder unless one is named. The top reads the partition's views from HOLD_PART_VIEWS if given.
HOLD_STAGE ?= 6_final
HOLD_THREADS ?= 4
HOLD_WORK_srp_part ?= $(PROJECT_ROOT)/build/srp_part
HOLD_WORK_srp_top ?= $(PROJECT_ROOT)/build/srp_top
HOLD_PART_VIEWS ?=
hold_report = $(HOLD_WORK_$(1))/reports/asap7/$(1)/base/$(HOLD_STAGE)_hold.rpt
HOLD_REPORT_srp_part ?= $(call hold_report,srp_part)
HOLD_REPORT_srp_top ?= $(call hold_report,srp_top)

.PHONY: hold-table-srp_part hold-table-srp_top check-hold-goals-srp_part check-hold-goals-srp_top

hold-table-srp_part hold-table-srp_top: hold-table-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL hold table $*: no router to read the database"; exit 1; }
	@test -s $(HOLD_WORK_$*)/results/asap7/$*/base/$(HOLD_STAGE).odb || \
	  { echo "FAIL hold table $*: no $(HOLD_WORK_$*)/results/asap7/$*/base/$(HOLD_STAGE).odb"; exit 1; }
	rm -f $(call hold_report,$*)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$*/config.mk FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	  WORK_HOME=$(HOLD_WORK_$*) OPENROAD_ARGS="-no_init -threads $(HOLD_THREADS)" \
	  $(if $(and $(filter srp_top,$*),$(HOLD_PART_VIEWS)),PART_VIEW_DIR=$(HOLD_PART_VIEWS)/) \
	  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/hold_table.tcl RUN_LOG_NAME_STEM=hold_table_$(HOLD_STAGE) \
	  REPORT_STAGE=$(HOLD_STAGE) > $(HOLD_WORK_$*)/hold_table_$(HOLD_STAGE).log 2>&1 || \
	  { tail -20 $(HOLD_WORK_$*)/hold_table_$(HOLD_STAGE).log; exit 1; }
	@test -s $(call hold_report,$*) || { echo "FAIL hold table $*: no report written"; exit 1; }
	@cat $(call hold_report,$*)

# Each hold group's goal: the scan hops at most a fifth of release 1.0's, and every other group
# at most a tenth over its 1.0 count. A group that misses fails unless HOLD_MISSES lists it, and
# then prints MISS while it keeps no more than its listed buffers. The log keeps the MISS lines
# for the end of `make signoff`.
HOLD_MISSES ?= $(PROJECT_ROOT)/runs/hold_goal_misses.txt
check-hold-goals-srp_part check-hold-goals-srp_top: check-hold-goals-%:
	@mkdir -p $(GOALS_WORK) && rm -f $(GOALS_WORK)/hold_goals_$*.log
	@$(GOALS) hold-check --report $(HOLD_REPORT_$*) --reference $(REFERENCE_1_0)/hold_$*.txt \
	  --level $* --misses $(HOLD_MISSES) > $(GOALS_WORK)/hold_goals_$*.log.part; \
	  status=$$?; cat $(GOALS_WORK)/hold_goals_$*.log.part; \
	  mv $(GOALS_WORK)/hold_goals_$*.log.part $(GOALS_WORK)/hold_goals_$*.log; exit $$status

# decision outputs and flat setup
# The decision outputs' setup slack at SS comes from a flat session on the flat inputs, and flat
# setup from the flat timing check's report of mode func at SS.
DECISION_REPORT ?= $(FLAT)/decision_slack.txt
FLAT_SETUP_REPORT ?= $(FLAT)/timing_func_SS.txt

.PHONY: decision-slack check-decision-goals

decision-slack: flat-inputs
	@$(FLAT_ENV) FLAT_LIBERTY="$(call flat_liberty,SS)" \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/decision_slack.tcl > $(DECISION_REPORT) 2>&1; \
	  status=$$?; grep -E '^(Decision|Sources|Port reference|SLACK|FAIL)|^decision ' $(DECISION_REPORT); exit $$status

# Every decision output's slack at most 20 ps below its release 1.0 slack, and flat setup at
# least 10 ps below 1.0's
check-decision-goals:
	$(GOALS) decision-check --report $(DECISION_REPORT) --flat-report $(FLAT_SETUP_REPORT) \
	  --reference $(REFERENCE_1_0)/decision_slack_srp_top.txt

# reference files of release 1.0
# Written from a complete 1.0 build (REFERENCE_BUILD: its handoff/, srp_part/, srp_top/ and
# flat/ folders), named by the run that made it (REFERENCE_RUN). The hold tables run on copies
# of the final databases in REFERENCE_WORK, since the flow writes its reports beside them.
REFERENCE_BUILD ?=
REFERENCE_RUN ?=
REFERENCE_WORK ?= $(PROJECT_ROOT)/build/reference_1_0
REFERENCE_FLAT_REPORT ?= $(REFERENCE_BUILD)/flat/timing_func_SS.txt
reference_results = $(REFERENCE_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: reference-1.0 reference-1.0-handoff reference-1.0-hold reference-1.0-decisions reference-1.0-inputs

reference-1.0: reference-1.0-handoff reference-1.0-hold reference-1.0-decisions

reference-1.0-inputs:
	@test -n "$(REFERENCE_BUILD)" -a -n "$(REFERENCE_RUN)" || \
	  { echo "FAIL reference: name the 1.0 build (REFERENCE_BUILD) and its run (REFERENCE_RUN)"; exit 1; }
	@for file in $(REFERENCE_BUILD)/handoff/srp_part/srp_part.lef $(REFERENCE_BUILD)/handoff/srp_top/srp_top.lef \
	    $(call reference_results,srp_part)/6_final.odb $(call reference_results,srp_top)/6_final.odb \
	    $(REFERENCE_BUILD)/srp_part/views/srp_part_FF.lib $(REFERENCE_FLAT_REPORT); do \
	  test -s $$file || { echo "FAIL reference: no $$file"; exit 1; }; \
	done
	mkdir -p $(REFERENCE_1_0) $(REFERENCE_WORK)

reference-1.0-handoff: reference-1.0-inputs
	for level in srp_part srp_top; do \
	  python3 $(PROJECT_ROOT)/scripts/handoff_reference.py write --views $(REFERENCE_BUILD)/handoff/$$level \
	    --name $$level --modes $(HANDOFF_MODES) --out $(REFERENCE_1_0) \
	    --source "the release 1.0 hand-off views of $$level, $(REFERENCE_RUN)" || exit 1; \
	done

reference-1.0-hold: reference-1.0-inputs
	for level in srp_part srp_top; do \
	  mkdir -p $(REFERENCE_WORK)/$$level/results/asap7/$$level/base || exit 1; \
	  cp -p $(REFERENCE_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	    $(REFERENCE_BUILD)/$$level/results/asap7/$$level/base/6_final.sdc \
	    $(REFERENCE_WORK)/$$level/results/asap7/$$level/base/ || exit 1; \
	  $(MAKE) --no-print-directory hold-table-$$level HOLD_STAGE=6_final HOLD_WORK_$$level=$(REFERENCE_WORK)/$$level \
	    HOLD_PART_VIEWS=$(REFERENCE_BUILD)/srp_part/views || exit 1; \
	  $(GOALS) hold-reference --report $(REFERENCE_WORK)/$$level/reports/asap7/$$level/base/6_final_hold.rpt \
	    --out $(REFERENCE_1_0)/hold_$$level.txt \
	    --source "the hold table of $$level at 6_final, release 1.0, $(REFERENCE_RUN)" || exit 1; \
	done

reference-1.0-decisions: reference-1.0-inputs
	$(MAKE) --no-print-directory decision-slack FLAT=$(REFERENCE_WORK)/flat \
	  FLAT_PART_RESULTS=$(call reference_results,srp_part) FLAT_TOP_RESULTS=$(call reference_results,srp_top)
	$(GOALS) decision-reference --report $(REFERENCE_WORK)/flat/decision_slack.txt \
	  --flat-report $(REFERENCE_FLAT_REPORT) --out $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  --source "the release 1.0 layouts of $(REFERENCE_RUN), flat at SS in mode func"

# The goal checks must fail on each bad input, and pass on 1.0's own figures where the goal
# allows them. The inputs are planted copies of the reference files (tests/cases/goals_*.sed).
GOALS_CASES = $(GOALS_WORK)/cases
GOALS_MISSES = $(PROJECT_ROOT)/tests/cases/goals_misses.txt
goals_case = sed -f $(PROJECT_ROOT)/tests/cases/goals_$(1).sed $(2) > $(GOALS_CASES)/$(1).txt
goals_expect = grep -q $(1) $(GOALS_CASES)/$(2).log || { echo "$(2): missed $(1)"; exit 1; }; echo "$(2): failed as it should"

.PHONY: check-cases-goals
check-cases-goals:
	@rm -rf $(GOALS_CASES) && mkdir -p $(GOALS_CASES)
	@$(call goals_case,hold_met,$(REFERENCE_1_0)/hold_srp_top.txt)
	@$(GOALS) hold-check --report $(GOALS_CASES)/hold_met.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  > $(GOALS_CASES)/hold_met.log || { cat $(GOALS_CASES)/hold_met.log; echo "hold_met: a table within every bound failed"; exit 1; }
	@echo "hold_met: passed as it should"
	@$(call goals_case,hold_missed,$(REFERENCE_1_0)/hold_srp_top.txt)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  > $(GOALS_CASES)/hold_missed.log
	@$(call goals_expect,'^FAIL hold goals: top register -> register scan input: 201 buffers. more than 200',hold_missed)
	@$(call goals_expect,'^FAIL hold goals: top register -> top register: 199 buffers. more than 198',hold_missed)
	@$(call goals_case,hold_damaged,$(REFERENCE_1_0)/hold_srp_top.txt)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_damaged.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  > $(GOALS_CASES)/hold_damaged.log
	@$(call goals_expect,'^FAIL hold goals: .*unparsed row',hold_damaged)
	@! $(GOALS) hold-check --report $(REFERENCE_1_0)/hold_srp_part.txt --reference $(REFERENCE_1_0)/hold_srp_part.txt \
	  > $(GOALS_CASES)/hold_part_1_0.log
	@$(call goals_expect,'^FAIL hold goals: register -> register scan input: 1921 buffers. more than 384',hold_part_1_0)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/none.rpt --reference $(REFERENCE_1_0)/hold_srp_part.txt \
	  > $(GOALS_CASES)/hold_missing.log
	@$(call goals_expect,'^FAIL hold goals: .*none.rpt is missing',hold_missing)
	@$(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_MISSES) > $(GOALS_CASES)/hold_listed.log || \
	  { cat $(GOALS_CASES)/hold_listed.log; echo "hold_listed: misses within their rows failed"; exit 1; }
	@grep -q '^MISS hold goals: srp_top: top register -> top register: 199 buffers, more than 198' $(GOALS_CASES)/hold_listed.log && \
	  grep -q '^hold goals: 2 missed as listed' $(GOALS_CASES)/hold_listed.log || \
	  { cat $(GOALS_CASES)/hold_listed.log; echo "hold_listed: the listed misses were not printed"; exit 1; }
	@echo "hold_listed: passed as it should, with its misses printed"
	@$(call goals_case,misses_one,$(GOALS_MISSES))
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_CASES)/misses_one.txt > $(GOALS_CASES)/hold_unlisted.log
	@$(call goals_expect,'^FAIL hold goals: top register -> register scan input: 201 buffers. more than 200',hold_unlisted)
	@$(call goals_case,hold_over,$(REFERENCE_1_0)/hold_srp_top.txt)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_over.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_MISSES) > $(GOALS_CASES)/hold_over.log
	@$(call goals_expect,'^FAIL hold goals: top register -> top register: 201 buffers.* more than the 199 listed',hold_over)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_met.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_MISSES) > $(GOALS_CASES)/hold_listed_met.log
	@$(call goals_expect,'^FAIL hold goals: top register -> top register: listed as a miss. but its 180 buffers meet',hold_listed_met)
	@$(call goals_case,misses_eased,$(GOALS_MISSES))
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_CASES)/misses_eased.txt > $(GOALS_CASES)/hold_eased.log
	@$(call goals_expect,'^FAIL hold goals: top register -> top register: listed with a bound of 250. the goal is 198',hold_eased)
	@$(call goals_case,misses_damaged,$(GOALS_MISSES))
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_CASES)/misses_damaged.txt > $(GOALS_CASES)/hold_list_damaged.log
	@$(call goals_expect,'^FAIL hold goals: .*unparsed row .srp_tp',hold_list_damaged)
	@! $(GOALS) hold-check --report $(GOALS_CASES)/hold_missed.txt --reference $(REFERENCE_1_0)/hold_srp_top.txt \
	  --level srp_top --misses $(GOALS_CASES)/none.txt > $(GOALS_CASES)/hold_list_missing.log
	@$(call goals_expect,'^FAIL hold goals: .*none.txt is missing',hold_list_missing)
	@$(GOALS) decision-check --report $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  --flat-report $(REFERENCE_1_0)/decision_slack_srp_top.txt --reference $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  > $(GOALS_CASES)/decision_1_0.log || { cat $(GOALS_CASES)/decision_1_0.log; echo "decision_1_0: 1.0's own figures failed"; exit 1; }
	@echo "decision_1_0: passed as it should"
	@$(call goals_case,decision_slow_output,$(REFERENCE_1_0)/decision_slack_srp_top.txt)
	@! $(GOALS) decision-check --report $(GOALS_CASES)/decision_slow_output.txt \
	  --flat-report $(REFERENCE_1_0)/decision_slack_srp_top.txt --reference $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  > $(GOALS_CASES)/decision_slow_output.log
	@$(call goals_expect,'^FAIL decision goals: dec2_code\[0\]: setup slack 94.0 ps',decision_slow_output)
	@$(call goals_case,flat_setup_low,$(REFERENCE_1_0)/decision_slack_srp_top.txt)
	@! $(GOALS) decision-check --report $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  --flat-report $(GOALS_CASES)/flat_setup_low.txt --reference $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  > $(GOALS_CASES)/flat_setup_low.log
	@$(call goals_expect,'^FAIL decision goals: flat setup +26.3 ps. below +26.4 ps',flat_setup_low)
	@$(call goals_case,decision_cut,$(REFERENCE_1_0)/decision_slack_srp_top.txt)
	@! $(GOALS) decision-check --report $(GOALS_CASES)/decision_cut.txt \
	  --flat-report $(REFERENCE_1_0)/decision_slack_srp_top.txt --reference $(REFERENCE_1_0)/decision_slack_srp_top.txt \
	  > $(GOALS_CASES)/decision_cut.log
	@$(call goals_expect,'^FAIL decision goals: .*did not run to its end',decision_cut)
	@echo "check-cases-goals: every bad input was found"
