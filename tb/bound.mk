# The bench's pin-level checks, and each bench check on its planted fault from tests/cases
#
#   make -f tb/bound.mk check-bench-bound   every run of the bench with tb/srp_tb_bound.sv
#   make -f tb/bound.mk check-cases-bench   the same checks on patched copies of the RTL

PROJECT_ROOT ?= $(CURDIR)
ifndef SIMULATE
include $(PROJECT_ROOT)/tools/tools.mk
endif

BOUND_WORK ?= $(PROJECT_ROOT)/build/tb_bound
BENCH_CASES ?= $(PROJECT_ROOT)/build/tb_cases
BENCH_RUNS = workload core_reset ring_reset backpressure registers decisions neighbor table ring_release \
  commit_search stall stall_workload skip skip_workload nbr_stall ring_core_reset ring_write_sweep ring_write_slow \
  ring_write_bound ring_read_bound
BENCH_ARGS_backpressure = +seed=2
BENCH_ARGS_registers = +core_period_ns=3.7

.PHONY: check-bench-bound check-cases-bench

# Every run passes with the pin checks bound in, and each reports how much it checked.
check-bench-bound:
	rm -rf $(BOUND_WORK) && mkdir -p $(BOUND_WORK)
	cd $(PROJECT_ROOT) && for run in $(BENCH_RUNS); do \
	  case $$run in backpressure) args="$(BENCH_ARGS_backpressure)" ;; registers) args="$(BENCH_ARGS_registers)" ;; *) args="" ;; esac; \
	  $(SIMULATE) -f tb/srp_tb.f tb/srp_tb_bound.sv --top srp_tb +test=$$run $$args \
	    > $(BOUND_WORK)/$$run.log 2>&1 || { echo "$$run: the simulator failed"; tail -5 $(BOUND_WORK)/$$run.log; exit 1; }; \
	  if grep -q 'BENCH ERROR\|^BENCH FAIL$$' $(BOUND_WORK)/$$run.log || ! grep -q '^BENCH PASS$$' $(BOUND_WORK)/$$run.log; \
	  then echo "$$run: FAIL"; grep -m 5 'BENCH ERROR' $(BOUND_WORK)/$$run.log; exit 1; fi; \
	  grep 'checked at the pins' $(BOUND_WORK)/$$run.log || { echo "$$run: no pin check summary"; exit 1; }; \
	  grep 'checked by cycle' $(BOUND_WORK)/$$run.log || { echo "$$run: no skip check summary"; exit 1; }; \
	done
	@echo "check-bench-bound: every run passed"

# case: patch, run, whether the pin checks are bound in, and the line the fault must bring
CASE_buffer_enable_idle = tb_buffer_enable_idle workload bound read with no pass running
CASE_buffer_enable_in_pass = tb_buffer_enable_in_pass workload bound read with no write-back three cycles later
CASE_buffer_read_in_pass_zero = tb_buffer_read_in_pass_zero workload bound read in pass 0
CASE_bank_enable_idle = tb_bank_enable_idle workload bound read with no neighbor pass
CASE_access_doubled_gate = tb_ring_access_doubled workload bound enabled in two cycles in a row
CASE_access_doubled_commit = tb_ring_access_doubled commit_search ports read 1 after the copy that its pass used
CASE_table_select_held = tb_table_select_held table bound enable is x

# the stall row and STALL_STOP
CASE_stall_above_neighbor = stall_above_neighbor stall ports first example on partition 0: codes 1 3, expected 1 2 3
CASE_stall_first_weight = stall_first_weight stall ports first weight equal to the last one of the codeword before
CASE_stall_last_weight_from_stray = stall_last_weight_from_stray stall ports higher stray weight in a pass on partition 1: codes 1 1, expected 1 3
CASE_stall_last_weight_when_set = stall_last_weight_when_set stall ports STALL_STOP set in mid-codeword on partition 2: codes 1, expected 3
CASE_stall_compare_greater = stall_compare_greater stall ports neighbor read ordered by the first weight on partition 2: codes 2 1, expected 2 3
CASE_stall_compare_signed = stall_compare_signed stall ports higher weight across bit 15 on partition 1: codes 1 1, expected 1 3
CASE_stall_stop_not_read = stall_stop_not_read registers ports node 0 register 002 reads 0009, expected 0019
CASE_stall_last_weight_open_only = stall_last_weight_open_only stall bound last weight 320 after the decided weight 330

BENCH_CASE_NAMES = buffer_enable_idle buffer_enable_in_pass buffer_read_in_pass_zero bank_enable_idle \
  access_doubled_gate access_doubled_commit table_select_held \
  stall_above_neighbor stall_first_weight stall_last_weight_from_stray stall_last_weight_when_set \
  stall_compare_greater stall_compare_signed stall_stop_not_read stall_last_weight_open_only

check-cases-bench: $(addprefix bench-case-,$(BENCH_CASE_NAMES))
	@echo "check-cases-bench: every planted fault was found"

# A patched copy of the RTL must end its run with the fault's line and BENCH FAIL. The
# simulator may also stop on an RTL assertion, so its exit code is not read.
bench-case-%:
	rm -rf $(BENCH_CASES)/$* && mkdir -p $(BENCH_CASES)/$*
	cp -r $(PROJECT_ROOT)/rtl $(BENCH_CASES)/$*/rtl
	patch -p1 -d $(BENCH_CASES)/$* < $(PROJECT_ROOT)/tests/cases/$(word 1,$(CASE_$*)).patch
	sed 's#^rtl/#$(BENCH_CASES)/$*/rtl/#' $(PROJECT_ROOT)/tb/srp_tb.f > $(BENCH_CASES)/$*/srp_tb.f
	test "$(word 3,$(CASE_$*))" = ports || echo tb/srp_tb_bound.sv >> $(BENCH_CASES)/$*/srp_tb.f
	cd $(PROJECT_ROOT) && $(SIMULATE) -f $(BENCH_CASES)/$*/srp_tb.f --top srp_tb +test=$(word 2,$(CASE_$*)) \
	  > $(BENCH_CASES)/$*.log 2>&1 || true
	grep -q 'BENCH ERROR .*$(wordlist 4,20,$(CASE_$*))' $(BENCH_CASES)/$*.log \
	  || { echo "the bench missed $*"; tail -5 $(BENCH_CASES)/$*.log; exit 1; }
	grep -q '^BENCH FAIL$$' $(BENCH_CASES)/$*.log || { echo "$*: no BENCH FAIL"; exit 1; }
	! grep -q '^BENCH PASS$$' $(BENCH_CASES)/$*.log
	grep -m 1 'BENCH ERROR' $(BENCH_CASES)/$*.log
