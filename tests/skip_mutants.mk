# Mutants of the neighbor skip, each killed by the bench
#
#   make -f tests/skip_mutants.mk check-skip-mutants

PROJECT_ROOT ?= $(CURDIR)
ifndef SIMULATE
include $(PROJECT_ROOT)/tools/tools.mk
endif

SKIP_MUTANT_WORK ?= $(PROJECT_ROOT)/build/skip_mutants
SKIP_MUTANT_CASES ?= $(PROJECT_ROOT)/tests/cases

# mutant: whether the pin-level checks are bound in, then the runs that must catch it
SKIP_MUTANT_skip_count_compare_dropped = ports skip
SKIP_MUTANT_skip_count_not_advanced = ports skip registers
SKIP_MUTANT_skip_request_not_registered = bound skip
SKIP_MUTANT_skip_request_late = bound skip
SKIP_MUTANT_skip_with_slot_full = bound skip
SKIP_MUTANT_skip_keeps_u = ports skip
SKIP_MUTANT_skip_keeps_pass_nbr = ports skip
SKIP_MUTANT_skip_slot_keeps_waiting = ports skip
SKIP_MUTANT_skip_read_back_swapped = ports skip
SKIP_MUTANT_skip_count_not_reset = ports skip
SKIP_MUTANT_skip_wait_before_command = ports skip
SKIP_MUTANT_skip_bit_ignored = ports skip
SKIP_MUTANT_skip_any_address = ports skip
SKIP_MUTANT_skip_count_at_command = ports skip
SKIP_MUTANT_skip_pass_not_counted = ports skip

SKIP_MUTANTS ?= skip_count_compare_dropped skip_count_not_advanced skip_request_not_registered skip_request_late \
  skip_with_slot_full skip_keeps_u skip_keeps_pass_nbr skip_slot_keeps_waiting skip_read_back_swapped \
  skip_count_not_reset skip_wait_before_command skip_bit_ignored skip_any_address skip_count_at_command \
  skip_pass_not_counted

# the unmutated copy's runs, in both ways
SKIP_BASELINE_RUNS = skip skip_workload registers

.PHONY: check-skip-mutants skip-mutants-baseline

check-skip-mutants: skip-mutants-baseline $(addprefix skip-mutant-,$(SKIP_MUTANTS))
	@missing=""; survivors=""; unapplied=""; \
	for mutant in $(SKIP_MUTANTS); do \
	  result=$(SKIP_MUTANT_WORK)/$$mutant.result; \
	  if [ ! -s $$result ]; then missing="$$missing $$mutant"; \
	  elif grep -q '^survived' $$result; then survivors="$$survivors $$mutant"; \
	  elif grep -q '^not applied' $$result; then unapplied="$$unapplied $$mutant"; \
	  elif ! grep -q '^killed' $$result; then missing="$$missing $$mutant"; fi; \
	  echo "$$mutant: $$(head -1 $$result 2>/dev/null)"; \
	done; \
	if [ -n "$$survivors$$unapplied$$missing" ]; then \
	  echo "check-skip-mutants: FAIL, survived:$${survivors:- none}, not applied:$${unapplied:- none}, no result:$${missing:- none}"; \
	  exit 1; fi
	@echo "check-skip-mutants: all $(words $(SKIP_MUTANTS)) mutants killed"

# the sources in a fresh folder
define skip_fresh_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(1)/
endef

# $(call skip_run,FOLDER,MODE,RUN,LOG), where MODE may be a shell variable
skip_run = cd $(1) && $(SIMULATE) -f tb/srp_tb.f $$(test "$(2)" = bound && echo tb/srp_tb_bound.sv) --top srp_tb \
  +test=$(3) > $(4) 2>&1

skip-mutants-baseline:
	$(call skip_fresh_copy,$(SKIP_MUTANT_WORK)/baseline)
	for mode in ports bound; do for run in $(SKIP_BASELINE_RUNS); do \
	  log=$(SKIP_MUTANT_WORK)/baseline/$$mode.$$run.log; \
	  $(call skip_run,$(SKIP_MUTANT_WORK)/baseline,$$mode,$$run,$$log) || true; \
	  if grep -q 'BENCH ERROR\|^BENCH FAIL$$' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
	    echo "baseline $$run ($$mode): FAIL"; grep -m 3 'BENCH ERROR\|rror' $$log; exit 1; fi; \
	done; done
	@echo "skip-mutants-baseline: every run passed without a mutant"

# A mutant is killed when a run that compiled and started ends with a bench error and BENCH FAIL.
# A patch that does not apply, or no run that catches it, is recorded and fails the check above.
skip-mutant-%: skip-mutants-baseline
	rm -f $(SKIP_MUTANT_WORK)/$*.result
	test -n "$(SKIP_MUTANT_$*)" || { echo "$*: no runs given"; exit 1; }
	test -f $(SKIP_MUTANT_CASES)/$*.patch || { echo "$*: no patch"; exit 1; }
	$(call skip_fresh_copy,$(SKIP_MUTANT_WORK)/$*)
	if ! patch -p1 -s -N -F0 --no-backup-if-mismatch -d $(SKIP_MUTANT_WORK)/$* < $(SKIP_MUTANT_CASES)/$*.patch; then \
	  echo "not applied" > $(SKIP_MUTANT_WORK)/$*.result; exit 0; fi; \
	for run in $(wordlist 2,20,$(SKIP_MUTANT_$*)); do \
	  log=$(SKIP_MUTANT_WORK)/$*/$$run.log; \
	  $(call skip_run,$(SKIP_MUTANT_WORK)/$*,$(word 1,$(SKIP_MUTANT_$*)),$$run,$$log) || true; \
	  if grep -q 'configured, running' $$log && grep -q 'BENCH ERROR' $$log && grep -q '^BENCH FAIL$$' $$log \
	     && ! grep -q '^BENCH PASS$$' $$log; then \
	    echo "killed by $$run: $$(grep -m 1 'BENCH ERROR' $$log)" > $(SKIP_MUTANT_WORK)/$*.result; exit 0; fi; \
	done; \
	echo "survived $(wordlist 2,20,$(SKIP_MUTANT_$*))" > $(SKIP_MUTANT_WORK)/$*.result
