# Project checks beside the sign-off command: scan shift, four-state reset run, SLVT share

PROJECT_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ifndef OPENROAD_EXE
include $(PROJECT_ROOT)/tools/tools.mk
endif

CHECKS = $(PROJECT_ROOT)/build/checks
CHECK_STAGE ?= 3_place
CHECK_PART_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_PART_ODB = $(PROJECT_ROOT)/build/srp_part/results/asap7/srp_part/base/$(CHECK_PART_STAGE).odb
CHECK_TOP_ODB = $(PROJECT_ROOT)/build/srp_top/results/asap7/srp_top/base/$(CHECK_TOP_STAGE).odb
CHECK_PART_NETLIST = $(CHECKS)/srp_part/$(CHECK_PART_STAGE).v
CHECK_TOP_NETLIST = $(CHECKS)/srp_top/$(CHECK_TOP_STAGE).v

# Function views: the RVT libraries and models stand for every flavour.
KIT_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
  SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz)
# empty.v gives the fill and decap cells of a routed netlist.
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CHECK_MODELS = $(addprefix $(PROJECT_ROOT)/tb/models/, ICGx1_ASAP7_75t_R.v fakeram_256x64.v \
  fakeram_256x128.v)

SCAN_FLUSH = python3 $(PROJECT_ROOT)/scripts/scan_flush.py $(addprefix --liberty ,$(KIT_LIBERTY)) \
  $(addprefix --kit-model ,$(KIT_MODELS)) $(addprefix --model ,$(CHECK_MODELS)) \
  --simulate "$(SIMULATE_GATES)"
XPROP = python3 $(PROJECT_ROOT)/scripts/xprop.py --design $(PROJECT_ROOT)/designs/srp_top.json \
  --harness $(PROJECT_ROOT)/scripts/xprop_tb.sv $(addprefix --model ,$(CHECK_MODELS)) \
  --simulate "$(SIMULATE)"
SLVT_SHARE = python3 $(PROJECT_ROOT)/scripts/slvt_share.py --limit 32

.PHONY: check-scan-srp_part check-scan-srp_top check-xprop check-slvt-srp_part check-slvt-srp_top \
  check-cases-own check-netlist-srp_part check-netlist-srp_top

# netlists of the databases
LEVEL_srp_part = PART
LEVEL_srp_top = TOP
# A database that is not there fails the check that needs it.
check-netlist-srp_part check-netlist-srp_top: check-netlist-%:
	@test -n "$(OPENROAD_EXE)" || { echo "FAIL: no router to read the database"; exit 1; }
	@test -f $(CHECK_$(LEVEL_$*)_ODB) || { echo "FAIL $*: no database $(CHECK_$(LEVEL_$*)_ODB)"; exit 1; }
	mkdir -p $(CHECKS)/$*
	NETLIST_ODB=$(CHECK_$(LEVEL_$*)_ODB) NETLIST_FILE=$(CHECK_$(LEVEL_$*)_NETLIST) \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/flow/common/write_netlist.tcl \
	  > $(CHECK_$(LEVEL_$*)_NETLIST).log 2>&1 || { tail -5 $(CHECK_$(LEVEL_$*)_NETLIST).log; exit 1; }

# scan shift through every chain
# Chain lengths are held to Interface, Scan.
SCAN_LENGTHS = --lengths $(PROJECT_ROOT)/doc/interface.rst --release "Release 1.5"
check-scan-srp_part: check-netlist-srp_part
	$(SCAN_FLUSH) --top srp_part --netlist $(CHECK_PART_NETLIST) --ring-chains 3 $(SCAN_LENGTHS) \
	  --work $(CHECKS)/srp_part/scan_flush

# The partition's netlist is linked into the top's, so its chains are shifted through the
# partition's own flops.
check-scan-srp_top: check-netlist-srp_part check-netlist-srp_top
	$(SCAN_FLUSH) --top srp_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PART_NETLIST) \
	  --ring-chains 3,7,11,15,19 $(SCAN_LENGTHS) --work $(CHECKS)/srp_top/scan_flush

# control outputs known after reset
check-xprop:
	$(XPROP) --work $(CHECKS)/xprop

# SLVT share of each level and of the flat assembly
check-slvt-srp_part: check-netlist-srp_part
	$(SLVT_SHARE) --level srp_part=$(CHECK_PART_NETLIST)

check-slvt-srp_top: check-netlist-srp_part check-netlist-srp_top
	$(SLVT_SHARE) --level srp_part=$(CHECK_PART_NETLIST) --level srp_top=$(CHECK_TOP_NETLIST)

# Each check must fail on its planted fault in tests/cases.
CASES_OWN = $(CHECKS)/cases
check-cases-own: check-netlist-srp_part
	rm -rf $(CASES_OWN) && mkdir -p $(CASES_OWN)
	CASE_ODB=$(CHECK_PART_ODB) CASE_NETLIST=$(CASES_OWN)/scan_damaged.v \
	  $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/tests/cases/scan_flush_damaged.tcl \
	  > $(CASES_OWN)/scan_damage.log 2>&1 || { tail -5 $(CASES_OWN)/scan_damage.log; exit 1; }
	! $(SCAN_FLUSH) --top srp_part --netlist $(CASES_OWN)/scan_damaged.v --ring-chains 3 \
	  --work $(CASES_OWN)/scan_flush > $(CASES_OWN)/scan_flush.txt 2>&1
	for item in 'bits wrong' 'clock ring_clk on 1 flops' 'broken' 'on no chain'; do \
	  grep -q "$$item.*FAIL\|FAIL.*$$item" $(CASES_OWN)/scan_flush.txt || { echo "scan flush missed: $$item"; exit 1; }; \
	done
	! $(SCAN_FLUSH) --top srp_part --netlist $(CHECK_PART_NETLIST) --ring-chains 3 \
	  --lengths $(PROJECT_ROOT)/doc/interface.rst --release "Release 1.0" \
	  --work $(CASES_OWN)/scan_lengths > $(CASES_OWN)/scan_lengths.txt 2>&1
	grep -q 'chain  0: length  [0-9]*, .*1775 flops expected: FAIL' $(CASES_OWN)/scan_lengths.txt || { echo "scan flush missed the 1.0 lengths"; exit 1; }
	cp -r $(PROJECT_ROOT)/rtl $(CASES_OWN)/rtl
	patch -p1 -d $(CASES_OWN) < $(PROJECT_ROOT)/tests/cases/xprop_skid_no_reset.patch
	! $(XPROP) --rtl-root $(CASES_OWN) --work $(CASES_OWN)/xprop > $(CASES_OWN)/xprop.txt 2>&1
	grep -q '^fill_ready .* FAIL$$' $(CASES_OWN)/xprop.txt || { echo "xprop missed the skid reset"; exit 1; }
	! $(SLVT_SHARE) --level slvt_heavy=$(PROJECT_ROOT)/tests/cases/slvt_heavy.v > $(CASES_OWN)/slvt.txt 2>&1
	grep -q 'SLVT share 40.00% .*FAIL' $(CASES_OWN)/slvt.txt || { echo "slvt share missed the heavy netlist"; exit 1; }
	@echo "check-cases-own: every planted fault was found"

# scan order and spare cells
include $(PROJECT_ROOT)/scripts/scan.mk
