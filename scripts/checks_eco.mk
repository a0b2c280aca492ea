# Own checks of release 1.4 on the ECO's final layout, beside the partitions of release 1.2

ECO_WORK ?= $(PROJECT_ROOT)/build/srp_top_eco
ECO_SRC ?= $(ECO_WORK)/src
ECO_RESULTS ?= $(ECO_WORK)/results/asap7/srp_top/base
ECO_REPORTS ?= $(ECO_WORK)/reports/asap7/srp_top/base
ECO_SPARE_MAP ?= $(ECO_REPORTS)/eco_spares.csv
ECO_BASE_RESULTS ?= $(TOP_RESULTS)

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco
ECO_FLAT = $(PROJECT_ROOT)/build/flat_eco
ECO_BASE_FLAT = $(ECO_CHECKS)/flat_1_2
ECO_MAKE = $(MAKE) --no-print-directory

# The 1.2 checks run on the ECO's top through these overrides, in folders of their own. The
# partitions are those of release 1.2.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_STAGE=6_final CHECK_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
  FLAT=$(ECO_FLAT) FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_TOP_STAGE=6_final FLAT_PART_STAGE=6_final
ECO_TOP_NETLIST = $(ECO_CHECKS)/srp_top/6_final.v
ECO_PART_NETLIST = $(ECO_CHECKS)/srp_part/6_final.v

# Flat sessions of either top with the 1.2 partitions, each on inputs of its own
ECO_FLAT_VARS = FLAT=$(ECO_FLAT) FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_TOP_STAGE=6_final FLAT_PART_STAGE=6_final
ECO_BASE_FLAT_VARS = FLAT=$(ECO_BASE_FLAT) FLAT_TOP_RESULTS=$(ECO_BASE_RESULTS) FLAT_TOP_STAGE=6_final \
  FLAT_PART_STAGE=6_final

OWN_CHECKS_ECO = check-scan-eco check-cases-scan-eco xprop-eco check-cases-xprop-eco bench-bound-eco \
  check-slvt-eco flat-checks-eco check-scan-order-eco srp_top_eco-hold-table check-hold-goals-eco \
  ir-probes-eco check-spares-eco check-cases-spares-eco handoff-compare-eco check-clock-arrivals-eco \
  check-cases-clock-arrivals-eco check-eco-goals check-cases-eco-goals

.PHONY: own-checks-eco $(OWN_CHECKS_ECO) eco-inputs eco-netlists srp_top_eco-ir-probe clock-arrival-table \
  decision-slack-named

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
# The ECO changes no chain, since its registers are spare flops already on their chains, so the
# chains are held to the lengths of release 1.2. The partitions' chains are shifted through their
# own netlist linked into the top's.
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

# spare cells
# The 1.2 check runs on the 1.2 top for its table, then on the ECO's top with the ECO's map, every
# 1.2 spare held to that table and the groups that the ECO added left aside. The ECO's own check
# (scripts/eco_spares.tcl) then holds every 1.2 spare as it was and its gates unused, lists the
# spare flops used with their function, and counts the added gates near the five anchors: the
# four schedulers' fill_wait and node 0's read data register.
ECO_SPARES_BASE = $(ECO_CHECKS)/base
ECO_SPARE_ANCHORS = $(foreach p,0 1 2 3,g_part[$(p)].u_sched.fill_wait$$_DFF_P_) \
  u_regs.u_ring_node.u_access.access_rdata[0]$$_DFFE_PP_
ECO_SPARE_NEAR = 50 180
ECO_SPARE_WORK = $(ECO_CHECKS)/spares_eco
ECO_SPARE_SUMMARY = /^(PASS|FAIL|  [a-z_0-9]+ |NEAR|USED|ADDED|eco_spares)/p
eco_spare_table = ECO_SPARES_ODB=$(1) ECO_SPARES_WRITE=$(2) $(OPENROAD_EXE) -exit -no_init \
  $(PROJECT_ROOT)/scripts/eco_spares.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
eco_spare_check = ECO_SPARES_ODB=$(1) ECO_SPARES_MAP=$(2) ECO_SPARES_1_2=$(3) \
  ECO_SPARES_ANCHORS='$(ECO_SPARE_ANCHORS)' ECO_SPARES_NEAR='$(ECO_SPARE_NEAR)' \
  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/eco_spares.tcl

check-spares-eco: eco-inputs
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	$(ECO_MAKE) CHECKS=$(ECO_SPARES_BASE) SPARES_TOP_ODB=$(ECO_BASE_RESULTS)/6_final.odb check-spares-srp_top \
	  > $(ECO_SPARES_BASE).txt 2>&1 || { tail -5 $(ECO_SPARES_BASE).txt; echo "FAIL: the spare check of the 1.2 top"; exit 1; }
	@rm -rf $(ECO_SPARE_WORK) && mkdir -p $(ECO_SPARE_WORK)
	@$(call eco_spare_table,$(ECO_BASE_RESULTS)/6_final.odb,$(ECO_SPARE_WORK)/spares_1_2.csv)
	@failed=0; \
	$(ECO_MAKE) CHECKS=$(ECO_CHECKS) SPARES_TOP_ODB=$(ECO_RESULTS)/6_final.odb SPARES_TOP_MAP=$(ECO_SPARE_MAP) \
	  SPARES_TOP_BASE=$(ECO_SPARES_BASE)/srp_top/spares/spares.csv check-spares-srp_top || failed=1; \
	$(call eco_spare_check,$(ECO_RESULTS)/6_final.odb,$(ECO_SPARE_MAP),$(ECO_SPARE_WORK)/spares_1_2.csv) \
	  > $(ECO_SPARE_WORK)/eco_spares.txt 2>&1 || failed=1; \
	sed -En '$(ECO_SPARE_SUMMARY)' $(ECO_SPARE_WORK)/eco_spares.txt; \
	grep -Eq '^(eco_spares: |FAIL input)' $(ECO_SPARE_WORK)/eco_spares.txt || tail -5 $(ECO_SPARE_WORK)/eco_spares.txt; \
	exit $$failed

# The planted cases of the 1.2 check wire spares of their own (spare_g00_aoi21, spare_g04_flop and
# others), which the ECO may have used, so they start from the 1.2 top, whose spares are all free.
# So do the cases of the ECO's own check: the 1.2 top with 16 groups added round the anchors and
# one spare flop used (scripts/eco_spares_case.tcl) must pass both checks, and fail the ECO's on a
# used 1.2 spare gate, on a moved and a turned 1.2 spare, on 14 added groups (168 gates near the
# anchors), on an added group with a flop, on a map that names a spare gate, and without a map.
ECO_SPARE_CASES = $(ECO_CHECKS)/spares_eco_cases
eco_spare_case = CASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb CASE_OUT=$(ECO_SPARE_CASES)/$(1).odb \
  CASE_MAP=$(ECO_SPARE_CASES)/$(1).csv CASE_ANCHORS='$(ECO_SPARE_ANCHORS)' CASE_FAULTS=$(2) \
  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/eco_spares_case.tcl > $(ECO_SPARE_CASES)/$(1).log 2>&1 \
  || { tail -5 $(ECO_SPARE_CASES)/$(1).log; exit 1; }
eco_spare_case_table = $(ECO_SPARE_CASES)/spares_1_2.csv
eco_spare_case_check = $(call eco_spare_check,$(ECO_SPARE_CASES)/$(1).odb,$(ECO_SPARE_CASES)/$(2),$(eco_spare_case_table)) \
  > $(ECO_SPARE_CASES)/$(1).txt 2>&1
eco_spare_expect = grep -Eq "^$(1)" $(ECO_SPARE_CASES)/$(2).txt || { echo "eco spare check missed $(1) in $(2)"; exit 1; }
eco_spare_only = test "$$(grep -c '^FAIL' $(ECO_SPARE_CASES)/$(1).txt)" = 1 \
  || { grep '^FAIL' $(ECO_SPARE_CASES)/$(1).txt; echo "$(1): more than its fault failed"; exit 1; }

check-cases-spares-eco: eco-inputs
	$(ECO_MAKE) CHECKS=$(ECO_CHECKS) SPARES_USED_CASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb check-cases-spares-used
	@rm -rf $(ECO_SPARE_CASES) && mkdir -p $(ECO_SPARE_CASES)
	@$(call eco_spare_table,$(ECO_BASE_RESULTS)/6_final.odb,$(eco_spare_case_table))
	@SPARES_ODB=$(ECO_BASE_RESULTS)/6_final.odb SPARES_LEVEL=srp_top SPARES_TABLE=$(ECO_SPARE_CASES)/base.csv \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/check_spares.tcl > $(ECO_SPARE_CASES)/base.txt 2>&1 \
	  || { sed -En '/^(PASS|FAIL)/p' $(ECO_SPARE_CASES)/base.txt; echo "the 1.2 spare check failed on the 1.2 top"; exit 1; }
	@$(call eco_spare_case,good,)
	@$(call eco_spare_case_check,good,good.csv) \
	  || { sed -En '$(ECO_SPARE_SUMMARY)' $(ECO_SPARE_CASES)/good.txt; echo "good: the eco spare check failed"; exit 1; }
	@$(call eco_spare_expect,PASS added_near: 192 unused added gates,good)
	@$(call eco_spare_expect,USED spare_g04_flop +case: a register from a spare flop,good)
	@SPARES_ODB=$(ECO_SPARE_CASES)/good.odb SPARES_LEVEL=srp_top SPARES_MAP=$(ECO_SPARE_CASES)/good.csv \
	  SPARES_BASE_TABLE=$(ECO_SPARE_CASES)/base.csv $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/check_spares.tcl \
	  > $(ECO_SPARE_CASES)/good_1_2.txt 2>&1 \
	  || { sed -En '/^(PASS|FAIL|  spare_)/p' $(ECO_SPARE_CASES)/good_1_2.txt; echo "good: the 1.2 spare check failed"; exit 1; }
	@$(call eco_spare_expect,PASS spare_added: 16 groups,good_1_2)
	@echo "good: passed both checks as it should, $$(grep '^PASS added_near' $(ECO_SPARE_CASES)/good.txt)"
	@$(call eco_spare_case,used,used)
	@! $(call eco_spare_case_check,used,used.csv)
	@$(call eco_spare_expect,  unused_1_2 spare_g00_nand2_0/A on .*not on its group's tie net,used)
	@$(call eco_spare_only,used)
	@echo "used: failed as it should, $$(grep '^  unused_1_2' $(ECO_SPARE_CASES)/used.txt)"
	@$(call eco_spare_case,moved,moved)
	@! $(call eco_spare_case_check,moved,moved.csv)
	@$(call eco_spare_expect,  kept_1_2 spare_g05_inv_0 now INVx1_ASAP7_75t_R [0-9.]+ [0-9.]+ R0. in 1.2 INVx1,moved)
	@$(call eco_spare_expect,  kept_1_2 spare_g06_buf now BUFx2_ASAP7_75t_R ([0-9.]+ [0-9.]+) MY. in 1.2 BUFx2_ASAP7_75t_R \1 R0,moved)
	@$(call eco_spare_only,moved)
	@echo "moved: failed as it should, $$(grep -c '^  kept_1_2' $(ECO_SPARE_CASES)/moved.txt) rows"
	@$(call eco_spare_case,few,few)
	@! $(call eco_spare_case_check,few,few.csv)
	@$(call eco_spare_expect,FAIL added_near: 168 unused added gates,few)
	@$(call eco_spare_only,few)
	@echo "few: failed as it should"
	@$(call eco_spare_case,flop,flop)
	@! $(call eco_spare_case_check,flop,flop.csv)
	@$(call eco_spare_expect,  added_no_flop spare_g41_flop is a SDFH,flop)
	@$(call eco_spare_expect,  added_groups spare_g41_flop has no role of an added group,flop)
	@echo "flop: failed as it should"
	@{ cat $(ECO_SPARE_CASES)/good.csv; echo "spare_g07_nand2_1,nand2,case: a gate from a spare,none,0.0"; } \
	  > $(ECO_SPARE_CASES)/gate_map.csv
	@cp $(ECO_SPARE_CASES)/good.odb $(ECO_SPARE_CASES)/gate_map.odb
	@! $(call eco_spare_case_check,gate_map,gate_map.csv)
	@$(call eco_spare_expect,  flops_used spare_g07_nand2_1 is a spare nand2 in the map. and no spare gate may be used,gate_map)
	@$(call eco_spare_only,gate_map)
	@rm $(ECO_SPARE_CASES)/gate_map.odb
	@echo "gate_map: failed as it should"
	@! $(call eco_spare_case_check,good,none.csv)
	@$(call eco_spare_expect,FAIL input: no map of used spares,good)
	@echo "no map: failed as it should"
	@echo "check-cases-spares-eco: every planted fault was found"

# The hand-off views of the ECO's top, with the partition's of release 1.2, against release
# 1.0's reference files: pins, pin order, port delays and budgets equal, and the clk reference
# within 5 ps of 1.0's 488.5 ps. Both clocks' references are printed beside 1.0's. The same views
# must then fail against a copy of the reference files whose clk reference is 6.5 ps earlier.
handoff-compare-eco: eco-inputs
	$(ECO_MAKE) handoff-eco HANDOFF_ECO_RESULTS=$(ECO_RESULTS)
	$(ECO_MAKE) handoff-check-ports HANDOFF_CHECK_DIR=$(HANDOFF_ECO) HANDOFF_CHECK_WORK=$(HANDOFF_ECO_WORK)/check
	$(ECO_MAKE) handoff-reference-case-eco HANDOFF_CHECK_DIR=$(HANDOFF_ECO) HANDOFF_CHECK_WORK=$(HANDOFF_ECO_WORK)/check
	@echo "handoff-compare-eco: the clk reference moved 6.5 ps failed as it should"

.PHONY: handoff-reference-case-eco
handoff-reference-case-eco:
	$(call handoff_reference_case,reference_arrival_moved,srp_top_references.txt,the clk reference of mode func arrives at)

# clock arrivals
# Every register of 1.2 (each flop and latch on clk in the 1.2 top and its partitions) must see
# clk at SS within 10 ps of its 1.2 arrival, flat with the 1.2 partitions. The report has the
# shift by 1 ps bin, the ten largest shifts and the registers that only the ECO has.
CLOCK_ARRIVAL_TABLE ?= $(FLAT)/clock_arrivals.txt
clock-arrival-table: flat-inputs
	@$(FLAT_ENV) FLAT_LIBERTY="$(call flat_liberty,SS)" \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/eco_clock_arrivals.tcl > $(CLOCK_ARRIVAL_TABLE) 2>&1; \
	  status=$$?; grep -E '^(Clock|Sources|FAIL|arrivals)' $(CLOCK_ARRIVAL_TABLE); exit $$status

ECO_ARRIVALS = $(ECO_CHECKS)/clock_arrivals
ECO_ARRIVAL_BOUND = 10
check-clock-arrivals-eco: eco-inputs
	@rm -rf $(ECO_ARRIVALS) && mkdir -p $(ECO_ARRIVALS)
	$(ECO_MAKE) $(ECO_BASE_FLAT_VARS) clock-arrival-table CLOCK_ARRIVAL_TABLE=$(ECO_ARRIVALS)/table_1_2.txt
	$(ECO_MAKE) $(ECO_FLAT_VARS) clock-arrival-table CLOCK_ARRIVAL_TABLE=$(ECO_ARRIVALS)/table_eco.txt
	python3 $(PROJECT_ROOT)/scripts/eco_clock_arrivals.py --reference $(ECO_ARRIVALS)/table_1_2.txt \
	  --layout $(ECO_ARRIVALS)/table_eco.txt --bound $(ECO_ARRIVAL_BOUND) --report $(ECO_ARRIVALS)/clock_arrivals.txt

# The comparison must pass the 1.2 table against itself with no shift, a copy of it with one
# register moved by 9.9 ps, and the ECO's table with a register of its own, which is listed apart.
# It must fail the copy with one register moved by 11 ps, the ECO's table with one register set
# 11 ps from its 1.2 arrival, with a 1.2 register gone, with a damaged line, cut short, and missing.
ECO_ARRIVAL_CASES = $(ECO_CHECKS)/clock_arrival_cases
ECO_ARRIVAL_CHECK = python3 $(PROJECT_ROOT)/scripts/eco_clock_arrivals.py --reference $(ECO_ARRIVALS)/table_1_2.txt \
  --bound $(ECO_ARRIVAL_BOUND)
# The first register of the second table that the first has, set a number of ps (awk -v shift=N)
# from its arrival in the first
ECO_ARRIVAL_SHIFT = NR == FNR {if ($$1 == "ARRIVAL") base[$$2] = $$4; next} \
  $$1 == "ARRIVAL" && !done && ($$2 in base) {$$4 = sprintf("%.2f", base[$$2] + shift); done = 1} {print}
# A table with its first register gone, or with a register of its own, and the count fixed
ECO_ARRIVAL_DROP = $$1 == "ARRIVAL" && !done {done = 1; next} $$1 == "arrivals:" {$$2 = $$2 - 1} {print}
ECO_ARRIVAL_ADD = $$1 == "arrivals:" {print "ARRIVAL case_only_in_layout flop 480.00"; $$2 = $$2 + 1} {print}
eco_arrival_shift = awk -v shift=$(1) '$(ECO_ARRIVAL_SHIFT)' $(ECO_ARRIVALS)/table_1_2.txt $(ECO_ARRIVALS)/$(2).txt \
  > $(ECO_ARRIVAL_CASES)/$(3).table
eco_arrival_expect = grep -Eq "^$(1)" $(ECO_ARRIVAL_CASES)/$(2).txt || { echo "clock arrivals missed $(1) in $(2)"; exit 1; }

check-cases-clock-arrivals-eco:
	@for table in table_1_2 table_eco; do test -s $(ECO_ARRIVALS)/$$table.txt \
	  || { echo "FAIL: no $(ECO_ARRIVALS)/$$table.txt (check-clock-arrivals-eco)"; exit 1; }; done
	@rm -rf $(ECO_ARRIVAL_CASES) && mkdir -p $(ECO_ARRIVAL_CASES)
	@$(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVALS)/table_1_2.txt > $(ECO_ARRIVAL_CASES)/same.txt \
	  || { cat $(ECO_ARRIVAL_CASES)/same.txt; echo "same: the 1.2 table against itself failed"; exit 1; }
	@$(call eco_arrival_expect,PASS clock arrivals: .* largest \+0.00 ps,same)
	@echo "same: passed as it should"
	@$(call eco_arrival_shift,9.9,table_1_2,near)
	@$(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/near.table > $(ECO_ARRIVAL_CASES)/near.txt \
	  || { tail -3 $(ECO_ARRIVAL_CASES)/near.txt; echo "near: a register 9.9 ps from its 1.2 arrival failed"; exit 1; }
	@$(call eco_arrival_expect,PASS clock arrivals: .* largest \+9.90 ps,near)
	@echo "near: passed as it should"
	@awk '$(ECO_ARRIVAL_ADD)' $(ECO_ARRIVALS)/table_1_2.txt > $(ECO_ARRIVAL_CASES)/added.table
	@$(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/added.table > $(ECO_ARRIVAL_CASES)/added.txt \
	  || { tail -3 $(ECO_ARRIVAL_CASES)/added.txt; echo "added: a register of the layout's own failed"; exit 1; }
	@$(call eco_arrival_expect,Registers of the layout alone: 1$$,added)
	@$(call eco_arrival_expect,    480.00  case_only_in_layout,added)
	@echo "added: passed as it should, with the register listed apart"
	@$(call eco_arrival_shift,11,table_1_2,shifted)
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/shifted.table > $(ECO_ARRIVAL_CASES)/shifted.txt
	@$(call eco_arrival_expect,FAIL clock arrivals: 1 registers of 1.2 moved more than 10 ps. worst \+11.00 ps,shifted)
	@echo "shifted: failed as it should"
	@$(call eco_arrival_shift,11,table_eco,shifted_eco)
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/shifted_eco.table > $(ECO_ARRIVAL_CASES)/shifted_eco.txt
	@$(call eco_arrival_expect,FAIL clock arrivals: [0-9]+ registers of 1.2 moved more than 10 ps,shifted_eco)
	@echo "shifted_eco: failed as it should, $$(grep '^FAIL' $(ECO_ARRIVAL_CASES)/shifted_eco.txt)"
	@awk '$(ECO_ARRIVAL_DROP)' $(ECO_ARRIVALS)/table_eco.txt > $(ECO_ARRIVAL_CASES)/dropped.table
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/dropped.table > $(ECO_ARRIVAL_CASES)/dropped.txt
	@$(call eco_arrival_expect,FAIL clock arrivals: 1 registers of 1.2 not in the layout,dropped)
	@echo "dropped: failed as it should"
	@sed '0,/^ARRIVAL/s/ [0-9.]*$$/ unknown/' $(ECO_ARRIVALS)/table_eco.txt > $(ECO_ARRIVAL_CASES)/damaged.table
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/damaged.table > $(ECO_ARRIVAL_CASES)/damaged.txt
	@$(call eco_arrival_expect,FAIL input: .*unparsed line: ARRIVAL .* unknown,damaged)
	@echo "damaged: failed as it should"
	@sed '$$d' $(ECO_ARRIVALS)/table_eco.txt > $(ECO_ARRIVAL_CASES)/cut.table
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/cut.table > $(ECO_ARRIVAL_CASES)/cut.txt
	@$(call eco_arrival_expect,FAIL input: .*did not run to its end,cut)
	@echo "cut: failed as it should"
	@! $(ECO_ARRIVAL_CHECK) --layout $(ECO_ARRIVAL_CASES)/none.table > $(ECO_ARRIVAL_CASES)/missing.txt
	@$(call eco_arrival_expect,FAIL input: .*none.table,missing)
	@echo "missing: failed as it should"
	@echo "check-cases-clock-arrivals-eco: every bad input was found"

# decision goal
# Each decision output's setup slack at SS within 20 ps of its 1.2 slack, flat with the 1.2
# partitions. The port delays of both tops count from 1.2's clk reference register, so the goal
# measures the change rather than a new choice of reference. The slack from the ECO's own
# reference, which the hand-off carries, is printed beside it.
ECO_DECISION_REGISTER = g_part[0].u_sched.last_weight[11]$$_DFFE_PP_
DECISION_NAMED_REPORT ?= $(FLAT)/decision_slack_named.txt
decision-slack-named: flat-inputs
	@DECISION_CLOCK_REGISTER='$(ECO_DECISION_REGISTER)' DECISION_EXTRA_SDC='$(DECISION_EXTRA_SDC)' $(FLAT_ENV) \
	  FLAT_LIBERTY="$(call flat_liberty,SS)" \
	  $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/decision_slack.tcl > $(DECISION_NAMED_REPORT) 2>&1; \
	  status=$$?; grep -E '^(Decision|Sources|Extra|Port reference|SLACK|FAIL)|^decision ' $(DECISION_NAMED_REPORT); \
	  exit $$status

ECO_GOAL_WORK = $(ECO_CHECKS)/goals
ECO_GOAL_CHECK = python3 $(PROJECT_ROOT)/scripts/eco_goals.py --register '$(ECO_DECISION_REGISTER)'
check-eco-goals: eco-inputs
	@rm -rf $(ECO_GOAL_WORK) && mkdir -p $(ECO_GOAL_WORK)
	$(ECO_MAKE) $(ECO_BASE_FLAT_VARS) decision-slack-named DECISION_NAMED_REPORT=$(ECO_GOAL_WORK)/decision_1_2.txt
	$(ECO_MAKE) $(ECO_FLAT_VARS) decision-slack-named decision-slack \
	  DECISION_NAMED_REPORT=$(ECO_GOAL_WORK)/decision_eco.txt DECISION_REPORT=$(ECO_GOAL_WORK)/decision_eco_own.txt
	$(ECO_GOAL_CHECK) --reference $(ECO_GOAL_WORK)/decision_1_2.txt --decisions $(ECO_GOAL_WORK)/decision_eco.txt \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt

# The goal check must pass the 1.2 top against itself, and fail a report whose decision path is
# slowed, one whose port delays count from another register, one with a damaged line, one cut
# short, and a missing one. The slowed report comes from a flat session of the 1.2 top with the
# load outside dec2_valid raised from 5 to 40 fF, which costs its path about 24 ps. Being the 1.2
# top, the other eleven outputs are known to pass whatever the ECO's own figures are.
ECO_GOAL_CASES = $(ECO_CHECKS)/goal_cases
ECO_GOAL_1_2 = $(ECO_GOAL_WORK)/decision_1_2.txt
eco_goal_expect = grep -Eq "^$(1)" $(ECO_GOAL_CASES)/$(2).txt || { echo "goal check missed $(1) in $(2)"; exit 1; }

check-cases-eco-goals: eco-inputs
	@for report in decision_1_2 decision_eco decision_eco_own; do test -s $(ECO_GOAL_WORK)/$$report.txt \
	  || { echo "FAIL: no $(ECO_GOAL_WORK)/$$report.txt (check-eco-goals)"; exit 1; }; done
	@rm -rf $(ECO_GOAL_CASES) && mkdir -p $(ECO_GOAL_CASES)
	@$(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_1_2) --own $(ECO_GOAL_1_2) \
	  > $(ECO_GOAL_CASES)/same.txt || { cat $(ECO_GOAL_CASES)/same.txt; echo "same: 1.2 against itself failed"; exit 1; }
	@test "$$(grep -c '^PASS decision .*(+0.0, at most 20 ps lost)' $(ECO_GOAL_CASES)/same.txt)" = 12 \
	  || { echo "same: not every output at +0.0"; exit 1; }
	@echo "same: passed as it should"
	@printf 'set_load 40 [get_ports dec2_valid]\n' > $(ECO_GOAL_CASES)/slow.sdc
	$(ECO_MAKE) $(ECO_BASE_FLAT_VARS) decision-slack-named DECISION_NAMED_REPORT=$(ECO_GOAL_CASES)/slow.report \
	  DECISION_EXTRA_SDC=$(ECO_GOAL_CASES)/slow.sdc > $(ECO_GOAL_CASES)/slow.log 2>&1 \
	  || { tail -5 $(ECO_GOAL_CASES)/slow.log; echo "slow: the flat session failed"; exit 1; }
	@grep -q '^Extra constraints: .*slow.sdc' $(ECO_GOAL_CASES)/slow.report || { echo "slow: the extra load was not read"; exit 1; }
	@! $(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_CASES)/slow.report \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt > $(ECO_GOAL_CASES)/slow.txt
	@$(call eco_goal_expect,FAIL decision dec2_valid: ,slow)
	@test "$$(grep -c '^FAIL' $(ECO_GOAL_CASES)/slow.txt)" = 1 \
	  || { grep '^FAIL' $(ECO_GOAL_CASES)/slow.txt; echo "slow: more than dec2_valid failed"; exit 1; }
	@echo "slow: failed as it should, $$(grep '^FAIL decision' $(ECO_GOAL_CASES)/slow.txt)"
	@sed 's/^\(Port reference of clk: \)[^ ]*\/CLK/\1u_regs.case_register$$_DFF_P_\/CLK/' $(ECO_GOAL_WORK)/decision_eco.txt \
	  > $(ECO_GOAL_CASES)/other.report
	@! $(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_CASES)/other.report \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt > $(ECO_GOAL_CASES)/other.txt
	@$(call eco_goal_expect,FAIL input: .*counted from u_regs.case_register,other)
	@echo "other reference: failed as it should"
	@sed '0,/^SLACK/s/ ps from / from /' $(ECO_GOAL_WORK)/decision_eco.txt > $(ECO_GOAL_CASES)/damaged.report
	@! $(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_CASES)/damaged.report \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt > $(ECO_GOAL_CASES)/damaged.txt
	@$(call eco_goal_expect,FAIL input: .*unparsed line,damaged)
	@echo "damaged: failed as it should"
	@sed '/^decision slack: /d' $(ECO_GOAL_WORK)/decision_eco.txt > $(ECO_GOAL_CASES)/cut.report
	@! $(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_CASES)/cut.report \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt > $(ECO_GOAL_CASES)/cut.txt
	@$(call eco_goal_expect,FAIL input: .*did not run to its end,cut)
	@echo "cut: failed as it should"
	@! $(ECO_GOAL_CHECK) --reference $(ECO_GOAL_1_2) --decisions $(ECO_GOAL_CASES)/none.report \
	  --own $(ECO_GOAL_WORK)/decision_eco_own.txt > $(ECO_GOAL_CASES)/missing.txt
	@$(call eco_goal_expect,FAIL input: .*none.report,missing)
	@echo "missing: failed as it should"
	@echo "check-cases-eco-goals: every bad input was found"

# A picture of the spares that the ECO uses, over the top's outline, partitions and banks, with
# the four schedulers' fill_wait registers and node 0's read data register marked
# (runs/eco_spares_1_3.png); it reads the spare table that check-spares-eco writes.
ECO_SPARE_PICTURE ?= $(ECO_CHECKS)/eco_spares.png
ECO_PICTURE_MARKS = $(foreach anchor,$(ECO_SPARE_ANCHORS),--mark '$(anchor)')
.PHONY: eco-spare-picture
eco-spare-picture: eco-inputs
	python3 $(PROJECT_ROOT)/scripts/eco_spare_picture.py --def $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(PROJECT_ROOT)/build/srp_part/views/srp_part.lef \
	  --spares $(ECO_SPARES_BASE)/srp_top/spares/spares.csv --map $(ECO_SPARE_MAP) \
	  $(ECO_PICTURE_MARKS) --out $(ECO_SPARE_PICTURE)
