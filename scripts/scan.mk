# Scan order by clock leaf after the tree, and the spare cells of the final layout, at each level

SCAN_THREADS ?= 2
SCAN_ROUTER = $(OPENROAD_EXE) -threads $(SCAN_THREADS) -exit -no_init
SCAN_PLATFORM = $(FLOW_HOME)/platforms/asap7
SCAN_PART_RESULTS ?= $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base
SCAN_TOP_RESULTS ?= $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base
SCAN_PART_VIEW_FF ?= $(PROJECT_ROOT)/build/srp_part/views/srp_part_FF.lib

# Leaves are compared at FF, with every flavour of the cells, and the macros' typical views.
SCAN_FF_CELLS = $(foreach vt,LVT RVT SLVT,$(addprefix $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
  SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz))
SCAN_LIBERTY_PART = $(SCAN_FF_CELLS) $(SCAN_PLATFORM)/lib/NLDM/fakeram_256x64.lib
SCAN_LIBERTY_TOP = $(SCAN_FF_CELLS) $(SCAN_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(SCAN_PART_VIEW_FF)
SCAN_SDC_PART = $(PROJECT_ROOT)/constraints/srp_part_func.sdc
SCAN_SDC_TOP = $(PROJECT_ROOT)/constraints/srp_top_func.sdc

# The order check reads a database after the tree: the stage of the other checks, or 4_cts while
# they are on the placed design. Chain members come from the placed database beside it.
SCAN_ORDER_STAGE ?= $(if $(filter 3_place,$(CHECK_STAGE)),4_cts,$(CHECK_STAGE))
SCAN_ORDER_PART_ODB ?= $(SCAN_PART_RESULTS)/$(SCAN_ORDER_STAGE).odb
SCAN_ORDER_TOP_ODB ?= $(SCAN_TOP_RESULTS)/$(SCAN_ORDER_STAGE).odb
SCAN_ORDER_PART_PLACED ?= $(dir $(SCAN_ORDER_PART_ODB))3_place.odb
SCAN_ORDER_TOP_PLACED ?= $(dir $(SCAN_ORDER_TOP_ODB))3_place.odb
# The chains are ordered by leaf at the tree, with placement estimates, and after the tree no
# hop may go onto a later leaf without a lockup. Routing then moves leaves' arrivals: one hop of
# a partition chain by 5.4 ps, and 14 hops of the top's chains 0 and 1 by up to 11.8 ps, as the
# clock wires were routed. So the final layout may have up to ten such hops a chain (1.0
# had 205 at the top and 127 in the partition); the scan-hop hold buffers have their own goal.
SCAN_ORDER_TOLERANCE ?= 5
SCAN_ORDER_BOUND ?= $(if $(filter 4_cts,$(SCAN_ORDER_STAGE)),0,10)
SCAN_ORDER_SUMMARY = /^Scan order/p;/^Database/p;/^Parasitics/p;/^Hops/p;/^chain  /,/^\(later/p;/^FAIL/p;/^PASS/p;/^ORDER /p;/^scan_order/p

# A final database is read with the flow's own SPEF if that is not older, else with the
# placement estimate.
scan_parasitics = spef=$(basename $(1)).spef; \
  if [ -f $$spef ] && [ ! $(1) -nt $$spef ]; then echo $$spef; else echo estimate; fi

scan_order_env = ORDER_LEVEL=$(1) ORDER_LIBERTY="$(SCAN_LIBERTY_$(LEVEL_$(1)))" \
  ORDER_SDC=$(SCAN_SDC_$(LEVEL_$(1))) PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(SCAN_PLATFORM) \
  ORDER_TOLERANCE=$(SCAN_ORDER_TOLERANCE) ORDER_BOUND=$(SCAN_ORDER_BOUND)

.PHONY: check-scan-order-srp_part check-scan-order-srp_top check-cases-scan-order

check-scan-order-srp_part check-scan-order-srp_top: check-scan-order-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@for odb in $(SCAN_ORDER_$(LEVEL_$*)_ODB) $(SCAN_ORDER_$(LEVEL_$*)_PLACED); do \
	  test -f $$odb || { echo "FAIL $*: no database $$odb"; exit 1; }; done
	@rm -rf $(CHECKS)/$*/scan_order && mkdir -p $(CHECKS)/$*/scan_order
	@ORDER_LEVEL=$* ORDER_ODB=$(SCAN_ORDER_$(LEVEL_$*)_PLACED) \
	  ORDER_WRITE_MEMBERS=$(CHECKS)/$*/scan_order/placed_members.txt \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/scan_order.tcl > $(CHECKS)/$*/scan_order/placed_members.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS)/$*/scan_order/placed_members.log || tail -5 $(CHECKS)/$*/scan_order/placed_members.log; exit 1; }
	@$(call scan_order_env,$*) ORDER_ODB=$(SCAN_ORDER_$(LEVEL_$*)_ODB) \
	  ORDER_PARASITICS=$$($(call scan_parasitics,$(SCAN_ORDER_$(LEVEL_$*)_ODB))) \
	  ORDER_MEMBERS=$(CHECKS)/$*/scan_order/placed_members.txt \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/scan_order.tcl > $(CHECKS)/$*/scan_order/scan_order.txt 2>&1; \
	  status=$$?; sed -En '$(SCAN_ORDER_SUMMARY)' $(CHECKS)/$*/scan_order/scan_order.txt; \
	  grep -Eq '^(scan_order: |FAIL input)' $(CHECKS)/$*/scan_order/scan_order.txt || tail -5 $(CHECKS)/$*/scan_order/scan_order.txt; \
	  exit $$status

# The order check must pass on a partition re-stitched by leaf with lockups (tests/cases) and
# fail on the same with a bypassed and a misclocked lockup, a chain in name order, a flop moved
# between chains and a ring chain cut. The scan flush must shift through the lockups, and fail on
# a lockup clocked by ring_clk and on a latch open while its clock is high.
SCAN_CASES = $(CHECKS)/scan_order_cases
# The floorplan check runs in the partition flow's settings, with its logs in the cases folder.
SCAN_PART_FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/tools/tools.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/srp_part/config.mk FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(SCAN_CASES)/flow OPENROAD_ARGS="-no_init -threads $(SCAN_THREADS)" run \
  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_STAGE=placed
SCAN_CASE_ODB ?= $(SCAN_PART_RESULTS)/4_cts.odb
SCAN_CASE_PLACED ?= $(dir $(SCAN_CASE_ODB))3_place.odb
scan_case_check = $(call scan_order_env,srp_part) ORDER_BOUND=0 ORDER_PARASITICS=estimate \
  ORDER_MEMBERS=$(SCAN_CASES)/placed_members.txt ORDER_ODB=$(SCAN_CASES)/$(1).odb \
  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/scan_order.tcl > $(SCAN_CASES)/$(1).txt 2>&1
check-cases-scan-order:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@for odb in $(SCAN_CASE_ODB) $(SCAN_CASE_PLACED); do \
	  test -f $$odb || { echo "FAIL: no database $$odb"; exit 1; }; done
	@rm -rf $(SCAN_CASES) && mkdir -p $(SCAN_CASES)
	@for source in placed:$(SCAN_CASE_PLACED) case:$(SCAN_CASE_ODB); do \
	  ORDER_LEVEL=srp_part ORDER_ODB=$${source#*:} ORDER_WRITE_MEMBERS=$(SCAN_CASES)/$${source%%:*}_members.txt \
	    $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/scan_order.tcl > $(SCAN_CASES)/$${source%%:*}_members.log 2>&1 \
	    || { tail -5 $(SCAN_CASES)/$${source%%:*}_members.log; exit 1; }; \
	done
	@for case in by_leaf: faulty:1; do \
	  $(call scan_order_env,srp_part) CASE_ODB=$(SCAN_CASE_ODB) CASE_MEMBERS=$(SCAN_CASES)/case_members.txt \
	    CASE_OUT=$(SCAN_CASES)/$${case%:*}.odb CASE_FAULTS=$${case#*:} \
	    $(SCAN_ROUTER) $(PROJECT_ROOT)/tests/cases/scan_order_restitch.tcl > $(SCAN_CASES)/$${case%:*}.log 2>&1 \
	    || { tail -5 $(SCAN_CASES)/$${case%:*}.log; exit 1; }; \
	done
	@$(call scan_case_check,by_leaf) || { sed -En '/^(FAIL|scan_order)/p' $(SCAN_CASES)/by_leaf.txt; \
	  echo "scan order failed on the chains stitched by leaf"; exit 1; }
	@grep -q '^PASS chain_0: .* [1-9][0-9]* onto a later leaf through a lockup' $(SCAN_CASES)/by_leaf.txt \
	  || { echo "scan order saw no lockup on chain 0 stitched by leaf"; exit 1; }
	@echo "by_leaf: passed as it should, $$(grep '^ORDER' $(SCAN_CASES)/by_leaf.txt)"
	@! $(call scan_case_check,faulty)
	@for item in 'chain_0: .* [1-9][0-9]* onto a later leaf without one' 'chain_0: .*lockup scan_lockup_0_1 clocked from' \
	    'chain_1: .* [1-9][0-9]* onto a later leaf without one' 'chain_1: .*1 flops not on the placed chain' \
	    'chain_2: .*1 flops of the placed chain missing' 'chain_3: broken' chain_balance chain_cover; do \
	  grep -q "^FAIL $$item" $(SCAN_CASES)/faulty.txt || { echo "scan order missed $$item"; exit 1; }; \
	done; echo "faulty: failed as it should, $$(grep -c '^FAIL' $(SCAN_CASES)/faulty.txt) items"
	@NETLIST_ODB=$(SCAN_CASES)/by_leaf.odb NETLIST_FILE=$(SCAN_CASES)/by_leaf.v \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/flow/common/write_netlist.tcl > $(SCAN_CASES)/by_leaf_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_CASES)/by_leaf_netlist.log; exit 1; }
	@$(SCAN_FLUSH) --top srp_part --netlist $(SCAN_CASES)/by_leaf.v --ring-chains 3 \
	  --work $(SCAN_CASES)/flush_by_leaf > $(SCAN_CASES)/flush_by_leaf.txt 2>&1 \
	  || { grep '^chain\|FAIL' $(SCAN_CASES)/flush_by_leaf.txt; echo "scan flush failed on the chains stitched by leaf"; exit 1; }
	@grep -q '^chain  0: .*, [1-9][0-9]* lockups, .*: PASS' $(SCAN_CASES)/flush_by_leaf.txt \
	  || { echo "scan flush saw no lockup on chain 0"; exit 1; }
	@echo "flush_by_leaf: passed as it should, $$(grep -c 'lockups, .*PASS$$' $(SCAN_CASES)/flush_by_leaf.txt) chains"
	@CASE_ODB=$(SCAN_CASES)/by_leaf.odb CASE_NETLIST=$(SCAN_CASES)/lockup_damaged.v CASE_OUT=$(SCAN_CASES)/lockup_damaged.odb \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/tests/cases/scan_lockup_damaged.tcl > $(SCAN_CASES)/lockup_damage.log 2>&1 \
	  || { tail -5 $(SCAN_CASES)/lockup_damage.log; exit 1; }
	@! $(SCAN_FLUSH) --top srp_part --netlist $(SCAN_CASES)/lockup_damaged.v --ring-chains 3 \
	  --work $(SCAN_CASES)/flush_lockup_damaged > $(SCAN_CASES)/flush_lockup_damaged.txt 2>&1
	@for item in 'chain  1: .*lockups clocked by ring_clk' 'chain  2: broken'; do \
	  grep -q "^$$item.*FAIL" $(SCAN_CASES)/flush_lockup_damaged.txt || { echo "scan flush missed $$item"; exit 1; }; \
	done; echo "flush_lockup_damaged: failed as it should"
	@$(SCAN_PART_FLOW_RUN) RUN_LOG_NAME_STEM=floorplan_by_leaf CHECK_ODB=$(SCAN_CASES)/by_leaf.odb \
	  > $(SCAN_CASES)/floorplan_by_leaf.txt 2>&1; \
	  for k in 0 1 2 3; do grep -q "^PASS chain_$$k: .* [0-9]* lockups$$" $(SCAN_CASES)/floorplan_by_leaf.txt \
	    || { grep chain $(SCAN_CASES)/floorplan_by_leaf.txt; echo "floorplan check failed chain $$k stitched by leaf"; exit 1; }; \
	  done; grep -q '^PASS chain_cover' $(SCAN_CASES)/floorplan_by_leaf.txt || { echo "floorplan check: no chain cover"; exit 1; }
	@echo "floorplan_by_leaf: chain items passed as they should"
	@! $(SCAN_PART_FLOW_RUN) RUN_LOG_NAME_STEM=floorplan_lockup_damaged CHECK_ODB=$(SCAN_CASES)/lockup_damaged.odb \
	  > $(SCAN_CASES)/floorplan_lockup_damaged.txt 2>&1
	@for item in 'chain_1: .*lockup scan_lockup_1_0 on ring_clk' 'chain_2: .*0 SI pins after'; do \
	  grep -q "^FAIL $$item" $(SCAN_CASES)/floorplan_lockup_damaged.txt || { echo "floorplan check missed $$item"; exit 1; }; \
	done; echo "floorplan_lockup_damaged: failed as it should"
	@echo "check-cases-scan-order: every planted fault was found"

# spare cells of the final layout, with their table
SPARES_PART_ODB ?= $(SCAN_PART_RESULTS)/6_final.odb
SPARES_TOP_ODB ?= $(SCAN_TOP_RESULTS)/6_final.odb
SPARES_SUMMARY = /^(PASS|FAIL|check_spares)/p
# An ECO that builds logic from spares names the map of those it used (spare,function); without
# one every spare must be unused. An ECO that may move no cell also names the spare table of the
# layout it started from, and every spare must keep its master and place.
SPARES_PART_MAP ?=
SPARES_TOP_MAP ?=
SPARES_PART_BASE ?=
SPARES_TOP_BASE ?=

.PHONY: check-spares-srp_part check-spares-srp_top check-cases-spares
check-spares-srp_part check-spares-srp_top: check-spares-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@test -f $(SPARES_$(LEVEL_$*)_ODB) || { echo "FAIL $*: no database $(SPARES_$(LEVEL_$*)_ODB)"; exit 1; }
	@rm -rf $(CHECKS)/$*/spares && mkdir -p $(CHECKS)/$*/spares
	@SPARES_ODB=$(SPARES_$(LEVEL_$*)_ODB) SPARES_LEVEL=$* SPARES_TABLE=$(CHECKS)/$*/spares/spares.csv \
	  SPARES_MAP=$(SPARES_$(LEVEL_$*)_MAP) SPARES_USED_TABLE=$(CHECKS)/$*/spares/spares_used.csv \
	  SPARES_BASE_TABLE=$(SPARES_$(LEVEL_$*)_BASE) \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/check_spares.tcl > $(CHECKS)/$*/spares/check_spares.txt 2>&1; \
	  status=$$?; sed -En '/^(PASS|FAIL|  spare_|SPARE|USED|      name|      spare|spare table|used spare table|check_spares)/p' \
	  $(CHECKS)/$*/spares/check_spares.txt; \
	  grep -Eq '^(check_spares: |FAIL input)' $(CHECKS)/$*/spares/check_spares.txt || tail -5 $(CHECKS)/$*/spares/check_spares.txt; \
	  exit $$status

# The spare check must pass on a final partition with spares (its own, or groups added to one
# without them) and fail on the same with a bad input of each kind (tests/cases).
SPARES_CASES = $(CHECKS)/spares_cases
SPARES_CASE_ODB ?= $(SPARES_PART_ODB)
SPARES_CASE_GROUPS ?= 19
spares_case = CASE_ODB=$(SPARES_CASE_ODB) CASE_GROUPS=$(SPARES_CASE_GROUPS) CASE_OUT=$(SPARES_CASES)/$(1).odb \
  CASE_FAULTS=$(2) $(SCAN_ROUTER) $(PROJECT_ROOT)/tests/cases/spares_add.tcl > $(SPARES_CASES)/$(1).log 2>&1 \
  || { tail -5 $(SPARES_CASES)/$(1).log; exit 1; }; \
  SPARES_ODB=$(SPARES_CASES)/$(1).odb SPARES_LEVEL=srp_part \
  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/check_spares.tcl > $(SPARES_CASES)/$(1).txt 2>&1
check-cases-spares:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@test -f $(SPARES_CASE_ODB) || { echo "FAIL: no database $(SPARES_CASE_ODB)"; exit 1; }
	@rm -rf $(SPARES_CASES) && mkdir -p $(SPARES_CASES)
	@$(call spares_case,good,) || { sed -En '$(SPARES_SUMMARY)' $(SPARES_CASES)/good.txt; \
	  echo "spare check failed on good spares"; exit 1; }
	@echo "good: passed as it should, $$(grep '^PASS spare_count' $(SPARES_CASES)/good.txt)"
	@! { $(call spares_case,faulty,1); }
	@for item in 'spare_inputs spare_g00_nand2_0/B on' 'spare_outputs spare_g01_buf/Y drives' \
	    'spare_flops spare_g02_flop/D on' 'spare_dont_touch spare_g03_nor2_1 not dont_touch' \
	    'spare_placement spare_g03_nor2_1 is PLACED' 'spare_placement spare_g04_aoi22 at .* on no site' \
	    'spare_flops spare_g05_flop/QN loads' 'spare_placement spare_g06_inv_1 overlaps'; do \
	  grep -q "^  $$item" $(SPARES_CASES)/faulty.txt || { echo "spare check missed $$item"; exit 1; }; \
	done; echo "faulty: failed as it should, $$(grep -c '^FAIL' $(SPARES_CASES)/faulty.txt) items"
	@echo "check-cases-spares: every planted fault was found"

# With a map, the spare check must pass on a final top whose logic uses a few spares, all wired
# and listed, and fail on the same with a used AOI21 left with B on its tie net, on a map that
# misses a used spare and names an unused one, on two spares that swapped places, and without a
# map (tests/cases/spares_used_tied.tcl). Each is held to the spare table of the top it came from.
SPARES_USED_CASES = $(CHECKS)/spares_used_cases
SPARES_USED_CASE_ODB ?= $(SPARES_TOP_ODB)
spares_used_case = CASE_ODB=$(SPARES_USED_CASE_ODB) CASE_OUT=$(SPARES_USED_CASES)/$(1).odb \
  CASE_MAP=$(SPARES_USED_CASES)/$(1).csv CASE_FAULTS=$(2) \
  $(SCAN_ROUTER) $(PROJECT_ROOT)/tests/cases/spares_used_tied.tcl > $(SPARES_USED_CASES)/$(1).log 2>&1 \
  || { tail -5 $(SPARES_USED_CASES)/$(1).log; exit 1; }; \
  SPARES_ODB=$(SPARES_USED_CASES)/$(1).odb SPARES_LEVEL=srp_top SPARES_MAP=$(SPARES_USED_CASES)/$(3).csv \
  SPARES_BASE_TABLE=$(SPARES_USED_CASES)/base.csv \
  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/check_spares.tcl > $(SPARES_USED_CASES)/$(1).txt 2>&1
spares_used_expect = grep -Eq "^$(1)" $(SPARES_USED_CASES)/$(2).txt || { echo "spare check missed $(1) in $(2)"; exit 1; }

.PHONY: check-cases-spares-used
check-cases-spares-used:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@test -f $(SPARES_USED_CASE_ODB) || { echo "FAIL: no database $(SPARES_USED_CASE_ODB)"; exit 1; }
	@rm -rf $(SPARES_USED_CASES) && mkdir -p $(SPARES_USED_CASES)
	@SPARES_ODB=$(SPARES_USED_CASE_ODB) SPARES_LEVEL=srp_top SPARES_TABLE=$(SPARES_USED_CASES)/base.csv \
	  $(SCAN_ROUTER) $(PROJECT_ROOT)/scripts/check_spares.tcl > $(SPARES_USED_CASES)/base.txt 2>&1 \
	  || { sed -En '$(SPARES_SUMMARY)' $(SPARES_USED_CASES)/base.txt; echo "spare check failed on the top itself"; exit 1; }
	@$(call spares_used_case,good,,good) || { sed -En '$(SPARES_SUMMARY)' $(SPARES_USED_CASES)/good.txt; \
	  echo "spare check failed on spares used and mapped"; exit 1; }
	@$(call spares_used_expect,PASS spare_used: 3 spares used .2 gates. 1 flops.,good)
	@$(call spares_used_expect,PASS spare_kept: ,good)
	@$(call spares_used_expect,USED spare_g00_aoi21 +aoi21 +case: aoi21 on logic. all inputs,good)
	@$(call spares_used_expect,USED spare_g04_flop +flop +case: flop on logic,good)
	@echo "good: passed as it should, $$(grep '^PASS spare_used' $(SPARES_USED_CASES)/good.txt)"
	@! { $(call spares_used_case,tied,tied,tied); }
	@$(call spares_used_expect,[ ]+spare_used spare_g01_aoi21/B on its group's tie net,tied)
	@test $$(grep -c '^  spare_' $(SPARES_USED_CASES)/tied.txt) = 1 \
	  || { grep '^  spare_' $(SPARES_USED_CASES)/tied.txt; echo "tied: more than the tied input failed"; exit 1; }
	@echo "tied: failed as it should, $$(grep '^FAIL' $(SPARES_USED_CASES)/tied.txt)"
	@! { $(call spares_used_case,map,map,map); }
	@for item in 'spare_g02_nand2_0 is used but not in the map' 'spare_g03_inv_0 is in the map but not used'; do \
	  grep -q "^  spare_map $$item" $(SPARES_USED_CASES)/map.txt || { echo "spare check missed: $$item"; exit 1; }; \
	done; echo "map: failed as it should, $$(grep -c '^  spare_map' $(SPARES_USED_CASES)/map.txt) rows"
	@! { $(call spares_used_case,moved,moved,moved); }
	@for name in spare_g05_inv_0 spare_g05_inv_1; do \
	  grep -q "^  spare_kept $$name now INVx1_ASAP7_75t_R at " $(SPARES_USED_CASES)/moved.txt \
	    || { echo "spare check missed the move of $$name"; exit 1; }; \
	done; echo "moved: failed as it should, $$(grep -c '^  spare_kept' $(SPARES_USED_CASES)/moved.txt) rows"
	@! { $(call spares_used_case,unmapped,,none); }
	@$(call spares_used_expect,FAIL input: no map of used spares,unmapped)
	@echo "unmapped: failed as it should"
	@echo "check-cases-spares-used: every planted fault was found"
