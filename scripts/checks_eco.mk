# Own checks of release 1.3 on the ECO's final layout, beside the partitions of release 1.2

ECO_WORK ?= $(PROJECT_ROOT)/build/srp_top_eco
ECO_SRC ?= $(ECO_WORK)/src
ECO_RESULTS ?= $(ECO_WORK)/results/asap7/srp_top/base
ECO_REPORTS ?= $(ECO_WORK)/reports/asap7/srp_top/base
ECO_SPARE_MAP ?= $(ECO_REPORTS)/eco_spares.csv
ECO_BASE_RESULTS ?= $(TOP_RESULTS)

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco
ECO_FLAT = $(PROJECT_ROOT)/build/flat_eco
ECO_MAKE = $(MAKE) --no-print-directory

# The 1.2 checks run on the ECO's top through these overrides, in folders of their own. The
# partitions are those of release 1.2.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_STAGE=6_final CHECK_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
  FLAT=$(ECO_FLAT) FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_TOP_STAGE=6_final FLAT_PART_STAGE=6_final
ECO_TOP_NETLIST = $(ECO_CHECKS)/srp_top/6_final.v
ECO_PART_NETLIST = $(ECO_CHECKS)/srp_part/6_final.v

OWN_CHECKS_ECO = check-scan-eco check-cases-scan-eco xprop-eco check-cases-xprop-eco bench-bound-eco \
  check-slvt-eco flat-checks-eco check-scan-order-eco srp_top_eco-hold-table check-hold-goals-eco \
  ir-probes-eco check-spares-eco check-cases-spares-eco handoff-compare-eco check-eco-goals \
  check-cases-eco-goals

.PHONY: own-checks-eco $(OWN_CHECKS_ECO) eco-inputs eco-netlists srp_top_eco-ir-probe

own-checks-eco:
	$(ECO_MAKE) -k $(OWN_CHECKS_ECO)

# A missing ECO layout fails every check that reads it.
eco-inputs:
	@for file in $(addprefix $(ECO_RESULTS)/6_final.,odb def v sdc spef gds); do \
	  test -s $$file || { echo "FAIL eco: no $$file"; exit 1; }; \
	done

eco-netlists: eco-inputs
	$(ECO_MAKE) $(ECO_CHECK_VARS) check-netlist-srp_part check-netlist-srp_top

# scan shift
# Release 1.3 changes no chain, so the chains are held to the lengths of release 1.2, and the
# partitions' chains are shifted through their own netlist linked into the top's.
check-scan-eco: eco-inputs
	$(ECO_MAKE) $(ECO_CHECK_VARS) check-scan-srp_top

# The length comparison must fail with the 1.1 lengths, where every clk chain was shorter, and
# pass the ring chains, whose lengths did not change.
ECO_SCAN_CASES = $(ECO_CHECKS)/scan_cases
ECO_SCAN_LENGTHS_1_1 = $(ECO_SCAN_CASES)/lengths_1_1.txt
check-cases-scan-eco: eco-netlists
	rm -rf $(ECO_SCAN_CASES) && mkdir -p $(ECO_SCAN_CASES)
	! $(SCAN_FLUSH) --top srp_top --netlist $(ECO_TOP_NETLIST) --netlist $(ECO_PART_NETLIST) \
	  --ring-chains 3,7,11,15,19 --lengths $(PROJECT_ROOT)/doc/interface.rst --release "Release 1.1" \
	  --work $(ECO_SCAN_CASES)/scan_flush > $(ECO_SCAN_LENGTHS_1_1) 2>&1
	for chain in 0 1 2; do \
	  grep -q "^chain  $$chain: length  278[67], .*, 2773 flops expected: FAIL" $(ECO_SCAN_LENGTHS_1_1) \
	    || { echo "scan flush missed the length of chain $$chain"; exit 1; }; \
	done
	test $$(grep -c 'bits shifted through, [0-9]* flops expected: FAIL$$' $(ECO_SCAN_LENGTHS_1_1)) = 15
	test $$(grep -c 'clock ring_clk, [0-9]* bits shifted through: PASS$$' $(ECO_SCAN_LENGTHS_1_1)) = 5
	@echo "check-cases-scan-eco: the 1.1 lengths failed the 15 clk chains on length alone and passed the 5 ring chains"

# four-state reset run on the netlists
# The harness connects to srp_top by name, so the ECO's netlist is renamed and a wrapper with the
# netlist's ports under the old name is written beside it. The kit's models are RVT only, and
# every flavour has the same function. In the RTL the scan outputs are tied low, but in the
# netlists each one is the last flop of its chain, which holds data in functional mode, so the
# harness watches them as data.
ECO_XPROP = $(ECO_CHECKS)/xprop
ECO_XPROP_FLAVOURS = s/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g
ECO_XPROP_RUN = python3 $(PROJECT_ROOT)/scripts/xprop.py $(addprefix --model ,$(CHECK_MODELS)) \
  --simulate "$(SIMULATE_GATES) $(addprefix -v ,$(KIT_MODELS))"
eco_xprop_inputs = mkdir -p $(1) && \
  sed 's/`WATCH_CORE(scan_out)/`WATCH_DATA(scan_out)/' $(PROJECT_ROOT)/scripts/xprop_tb.sv > $(1)/xprop_tb.sv && \
  grep -q '`WATCH_DATA(scan_out)' $(1)/xprop_tb.sv && \
  sed -E -e 's/^module srp_top \(/module srp_top_netlist (/' -e '$(ECO_XPROP_FLAVOURS)' $(2) > $(1)/srp_top_netlist.v && \
  sed -E '$(ECO_XPROP_FLAVOURS)' $(ECO_PART_NETLIST) > $(1)/srp_part_netlist.v && \
  awk '/^module srp_top_netlist /{inside = 1; next} \
    inside && /^ *(input|output|inout) /{sub(/^ +/, ""); sub(/;$$/, ""); ports[count++] = $$0} \
    inside && /^ *(wire|endmodule)/{exit} \
    END {print "// wrapper of the netlist, written by scripts/checks_eco.mk"; print "`timescale 1ns/1ps"; \
      print "module srp_top ("; \
      for (number = 0; number < count; number++) print "  " ports[number] (number < count - 1 ? "," : ""); \
      print ");"; print "  srp_top_netlist u_netlist (.*);"; print "endmodule"}' \
    $(1)/srp_top_netlist.v > $(1)/srp_top.sv && \
  grep -q '^  output' $(1)/srp_top.sv && \
  printf '{"top": "srp_top", "files": ["%s", "%s", "%s"]}\n' $(1)/srp_top.sv $(1)/srp_top_netlist.v \
    $(1)/srp_part_netlist.v > $(1)/design.json

xprop-eco: eco-netlists
	rm -rf $(ECO_XPROP)
	$(call eco_xprop_inputs,$(ECO_XPROP),$(ECO_TOP_NETLIST))
	$(ECO_XPROP_RUN) --harness $(ECO_XPROP)/xprop_tb.sv --design $(ECO_XPROP)/design.json --work $(ECO_XPROP)/run

# The run must fail on the same netlist with the driver of fill_ready cut off its port.
ECO_XPROP_CASES = $(ECO_CHECKS)/xprop_cases
check-cases-xprop-eco: eco-netlists
	rm -rf $(ECO_XPROP_CASES) && mkdir -p $(ECO_XPROP_CASES)
	sed -f $(PROJECT_ROOT)/tests/cases/xprop_netlist_undriven.sed $(ECO_TOP_NETLIST) > $(ECO_XPROP_CASES)/undriven.v
	! cmp -s $(ECO_TOP_NETLIST) $(ECO_XPROP_CASES)/undriven.v || { echo "no driver of fill_ready to cut"; exit 1; }
	$(call eco_xprop_inputs,$(ECO_XPROP_CASES),$(ECO_XPROP_CASES)/undriven.v)
	! $(ECO_XPROP_RUN) --harness $(ECO_XPROP_CASES)/xprop_tb.sv --design $(ECO_XPROP_CASES)/design.json \
	  --work $(ECO_XPROP_CASES)/run > $(ECO_XPROP_CASES)/xprop.txt 2>&1
	grep -q '^fill_ready .* FAIL$$' $(ECO_XPROP_CASES)/xprop.txt || { echo "xprop missed the cut fill_ready"; exit 1; }
	test $$(grep -Ec '^\w+ +control .* FAIL$$' $(ECO_XPROP_CASES)/xprop.txt) = 1 \
	  || { grep ' FAIL$$' $(ECO_XPROP_CASES)/xprop.txt; echo "xprop failed more than fill_ready"; exit 1; }
	@echo "check-cases-xprop-eco: the cut fill_ready failed as it should"

# pin-level bench checks and their planted faults, on the patched sources
# The copy's bound.mk must run the bench inside the copy. Left as released, it would run in the
# project's root on the 1.2 RTL and pass, so a dry run shows where it goes first.
ECO_BENCH = $(MAKE) --no-print-directory -f $(ECO_SRC)/tb/bound.mk SOURCE_ROOT=$(ECO_SRC) \
  BOUND_WORK=$(ECO_CHECKS)/tb_bound BENCH_CASES=$(ECO_CHECKS)/tb_cases

# The copy's case of stall_stop_not_read takes a patch made against the patched RTL, by a
# command-line override of its line, so that the fault is planted in the 1.3 read mux as it stands.
ECO_STALL_STOP_CASE = 'CASE_stall_stop_not_read=stall_stop_not_read_eco registers ports node 0 register 002 reads 0009, expected 0019'
bench-bound-eco:
	$(ECO_MAKE) eco-src
	@test -f $(ECO_SRC)/tb/bound.mk || { echo "FAIL bench-bound-eco: no $(ECO_SRC)/tb/bound.mk"; exit 1; }
	@$(ECO_BENCH) -n check-bench-bound | grep -qF 'cd $(ECO_SRC) ' \
	  || { echo "FAIL bench-bound-eco: $(ECO_SRC)/tb/bound.mk does not run the bench in the patched copy"; exit 1; }
	@$(ECO_BENCH) -n bench-case-stall_stop_not_read $(ECO_STALL_STOP_CASE) | grep -qF stall_stop_not_read_eco.patch \
	  || { echo "FAIL bench-bound-eco: the case stall_stop_not_read does not take the release 1.3 patch"; exit 1; }
	$(ECO_BENCH) check-bench-bound check-cases-bench $(ECO_STALL_STOP_CASE)

check-slvt-eco: eco-inputs
	$(ECO_MAKE) $(ECO_CHECK_VARS) check-slvt-srp_top

# flat timing in both modes at SS and FF, budgets in all four placements, clocks, the top's
# floorplan, their bad inputs, and the decision outputs against release 1.0, all on one set of
# flat inputs
flat-checks-eco: eco-inputs
	$(ECO_MAKE) -k $(ECO_CHECK_VARS) flat-timing check-budgets check-clocks check-top-floorplan \
	  check-cases-timing check-cases-clocks check-decision-goals

# Scan order at the final layout, up to ten hops a chain onto a later leaf. The ECO keeps every
# chain, so the members at placement come from the 1.2 top's placed database.
check-scan-order-eco: eco-inputs
	$(ECO_MAKE) $(ECO_CHECK_VARS) SCAN_ORDER_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
	  SCAN_ORDER_TOP_PLACED=$(ECO_BASE_RESULTS)/3_place.odb check-scan-order-srp_top

# hold buffers by group
# The table runs in the top's flow on a copy of the ECO's database, since the flow writes its
# reports beside it.
ECO_HOLD_WORK = $(ECO_CHECKS)/hold
ECO_HOLD_REPORT = $(ECO_HOLD_WORK)/reports/asap7/srp_top/base/6_final_hold.rpt
srp_top_eco-hold-table: eco-inputs
	rm -rf $(ECO_HOLD_WORK) && mkdir -p $(ECO_HOLD_WORK)/results/asap7/srp_top/base
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_HOLD_WORK)/results/asap7/srp_top/base/
	$(ECO_MAKE) hold-table-srp_top HOLD_STAGE=6_final HOLD_WORK_srp_top=$(ECO_HOLD_WORK)

check-hold-goals-eco:
	$(GOALS) hold-check --report $(ECO_HOLD_REPORT) --reference $(REFERENCE_1_0)/hold_srp_top.txt

# the drop probes of review finding R10 on the ECO's DEF
srp_top_eco-ir-probe: eco-inputs
	mkdir -p $(ECO_CHECKS)/ir_probe
	IR_LEFS="$(IR_LEFS)" IR_LIBS="$(IR_LIBERTY)" IR_DEF=$(ECO_RESULTS)/6_final.def \
	  IR_SDC=$(PROJECT_ROOT)/constraints/srp_top_func.sdc IR_SOURCES=$(IR_SOURCES) \
	  IR_OUT=$(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES) \
	  $(IR_EXE) -threads 4 -exit -no_init $(PROJECT_ROOT)/flow/srp_top/ir_probe.tcl \
	  > $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log; exit 1; }
	grep -E 'IR probe|^Net|Percentage drop' $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log

ir-probes-eco:
	$(ECO_MAKE) srp_top_eco-ir-probe IR_SOURCES=points
	$(ECO_MAKE) srp_top_eco-ir-probe IR_SOURCES=pads

# Spare cells, the used ones against the map that the ECO writes, and every one with the master
# and place that the 1.2 top's table gives.
ECO_SPARES_BASE = $(ECO_CHECKS)/base
check-spares-eco: eco-inputs
	$(ECO_MAKE) CHECKS=$(ECO_SPARES_BASE) SPARES_TOP_ODB=$(ECO_BASE_RESULTS)/6_final.odb check-spares-srp_top \
	  > $(ECO_SPARES_BASE).txt 2>&1 || { tail -5 $(ECO_SPARES_BASE).txt; echo "FAIL: the spare check of the 1.2 top"; exit 1; }
	$(ECO_MAKE) CHECKS=$(ECO_CHECKS) SPARES_TOP_ODB=$(ECO_RESULTS)/6_final.odb SPARES_TOP_MAP=$(ECO_SPARE_MAP) \
	  SPARES_TOP_BASE=$(ECO_SPARES_BASE)/srp_top/spares/spares.csv check-spares-srp_top

# The change plan's goals that the sign-off command holds no figure for: at most half of the
# top's spare gates and half of its spare flops used, and every decision output within 20 ps of
# its release 1.2 slack. The 1.2 slacks come from the 1.2 top beside the same partitions, and
# the spare counts from the 1.2 top's spare table (check-spares-eco writes both inputs).
ECO_GOAL_INPUTS = --map $(ECO_SPARE_MAP) --spare-table $(ECO_SPARES_BASE)/srp_top/spares/spares.csv
ECO_DECISION_BASE = $(ECO_CHECKS)/decision_1_2.txt
check-eco-goals: eco-inputs
	$(ECO_MAKE) decision-slack DECISION_REPORT=$(ECO_DECISION_BASE) > $(ECO_CHECKS)/decision_1_2.log 2>&1 	  || { tail -5 $(ECO_CHECKS)/decision_1_2.log; echo "FAIL: the decision slack of the 1.2 top"; exit 1; }
	@test -s $(ECO_FLAT)/decision_slack.txt || { echo "FAIL: no decision slack of the ECO's top (flat-checks-eco)"; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/eco_goals.py $(ECO_GOAL_INPUTS) --decisions $(ECO_FLAT)/decision_slack.txt \
	  --reference $(ECO_DECISION_BASE)

# The goal check passes on the 1.2 decisions against themselves, and fails on a map that uses
# more than half the spare flops and on a decision report with a damaged line.
ECO_GOAL_CASES = $(ECO_CHECKS)/goal_cases
check-cases-eco-goals: eco-inputs
	rm -rf $(ECO_GOAL_CASES) && mkdir -p $(ECO_GOAL_CASES)
	python3 $(PROJECT_ROOT)/scripts/eco_goals.py $(ECO_GOAL_INPUTS) --decisions $(ECO_DECISION_BASE) \
	  --reference $(ECO_DECISION_BASE) > $(ECO_GOAL_CASES)/same.txt \
	  || { cat $(ECO_GOAL_CASES)/same.txt; echo "goal cases: the 1.2 decisions against themselves failed"; exit 1; }
	{ cat $(ECO_SPARE_MAP); awk -F, '$$2 == "flop" {print $$1 ",flop,case,case,0"}' \
	  $(ECO_SPARES_BASE)/srp_top/spares/spares.csv | head -8; } > $(ECO_GOAL_CASES)/flops.csv
	! python3 $(PROJECT_ROOT)/scripts/eco_goals.py --map $(ECO_GOAL_CASES)/flops.csv \
	  --spare-table $(ECO_SPARES_BASE)/srp_top/spares/spares.csv --decisions $(ECO_DECISION_BASE) \
	  --reference $(ECO_DECISION_BASE) > $(ECO_GOAL_CASES)/flops.txt
	grep -q '^FAIL spare flops' $(ECO_GOAL_CASES)/flops.txt
	sed '0,/^SLACK/s/ ps from / from /' $(ECO_DECISION_BASE) > $(ECO_GOAL_CASES)/damaged.txt
	! python3 $(PROJECT_ROOT)/scripts/eco_goals.py $(ECO_GOAL_INPUTS) --decisions $(ECO_GOAL_CASES)/damaged.txt \
	  --reference $(ECO_DECISION_BASE) > $(ECO_GOAL_CASES)/damaged.out
	grep -q '^FAIL input: .*unparsed line' $(ECO_GOAL_CASES)/damaged.out
	@echo "check-cases-eco-goals: every bad input was found"

# The planted cases wire spares of their own (spare_g00_aoi21, spare_g04_flop and others), which
# the ECO may have used, so they start from the 1.2 top, whose spares are all free.
check-cases-spares-eco: eco-inputs
	$(ECO_MAKE) CHECKS=$(ECO_CHECKS) SPARES_USED_CASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb check-cases-spares-used

# The hand-off views of the ECO's top, with the partition's of release 1.2, against release
# 1.0's reference files: pins, pin order, port delays and budgets equal, and the clk reference
# within 5 ps.
handoff-compare-eco: eco-inputs
	$(ECO_MAKE) handoff-eco HANDOFF_ECO_RESULTS=$(ECO_RESULTS)
	$(ECO_MAKE) handoff-check-ports HANDOFF_CHECK_DIR=$(HANDOFF_ECO) HANDOFF_CHECK_WORK=$(HANDOFF_ECO_WORK)/check

# A picture of the spares that the ECO uses, over the top's outline, partitions and banks, with
# the four schedulers' fill_wait registers and node 0's read data register marked
# (runs/eco_spares_1_3.png); it reads the spare table that check-spares-eco writes.
ECO_SPARE_PICTURE ?= $(ECO_CHECKS)/eco_spares.png
ECO_PICTURE_MARKS = $(foreach p,0 1 2 3,--mark 'g_part[$(p)].u_sched.fill_wait$$_DFF_P_') \
  --mark 'u_regs.u_ring_node.u_access.access_rdata[0]$$_DFFE_PP_'
.PHONY: eco-spare-picture
eco-spare-picture: eco-inputs
	python3 $(PROJECT_ROOT)/scripts/eco_spare_picture.py --def $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(PROJECT_ROOT)/build/srp_part/views/srp_part.lef \
	  --spares $(ECO_SPARES_BASE)/srp_top/spares/spares.csv --map $(ECO_SPARE_MAP) \
	  $(ECO_PICTURE_MARKS) --out $(ECO_SPARE_PICTURE)
