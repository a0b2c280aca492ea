# Own checks of release 1.1 on the ECO's final layout, beside the partitions of release 1.0

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco
ECO_FLAT = $(PROJECT_ROOT)/build/flat_eco

# The 1.0 checks run on the ECO's top through these overrides, in folders of their own.
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) CHECK_STAGE=6_final CHECK_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
  FLAT=$(ECO_FLAT) FLAT_TOP_RESULTS=$(ECO_RESULTS)
ECO_CHECK_NETLIST = $(ECO_CHECKS)/srp_top/6_final.v
ECO_PART_NETLIST = $(ECO_CHECKS)/srp_part/6_final.v

OWN_CHECKS_ECO = check-scan-eco check-cases-scan-eco check-slvt-eco flat-checks-eco \
  srp_top_eco-hold-table ir-probes-eco compare-eco-clocks

.PHONY: own-checks-eco $(OWN_CHECKS_ECO) eco-netlists srp_top_eco-ir-probe

own-checks-eco:
	$(MAKE) -k $(OWN_CHECKS_ECO)

# scan shift through every chain of the top, with each chain's length against Interface, Scan
ECO_RELEASE = Release 1.1
eco-netlists:
	$(MAKE) $(ECO_CHECK_VARS) check-netlist-srp_part check-netlist-srp_top

check-scan-eco: eco-netlists
	$(SCAN_FLUSH) --top srp_top --netlist $(ECO_CHECK_NETLIST) --netlist $(ECO_PART_NETLIST) \
	  --ring-chains 3,7,11,15,19 --lengths $(PROJECT_ROOT)/doc/interface.rst --release "$(ECO_RELEASE)" \
	  --work $(ECO_CHECKS)/srp_top/scan_flush

# The length comparison must fail with the 1.0 lengths, and on a damaged length table.
ECO_SCAN_CASES = $(ECO_CHECKS)/cases
check-cases-scan-eco: eco-netlists
	rm -rf $(ECO_SCAN_CASES) && mkdir -p $(ECO_SCAN_CASES)
	! $(SCAN_FLUSH) --top srp_top --netlist $(ECO_CHECK_NETLIST) --netlist $(ECO_PART_NETLIST) \
	  --ring-chains 3,7,11,15,19 --lengths $(PROJECT_ROOT)/doc/interface.rst --release "Release 1.0" \
	  --work $(ECO_SCAN_CASES)/scan_flush > $(ECO_SCAN_CASES)/lengths_1.0.txt 2>&1
	for chain in 0 1 2; do \
	  grep -q "^chain  $$chain: length  2773, .*, 275[12] flops expected: FAIL" $(ECO_SCAN_CASES)/lengths_1.0.txt \
	    || { echo "scan flush missed the length of chain $$chain"; exit 1; }; \
	done
	! grep -q "^chain  3: .*FAIL" $(ECO_SCAN_CASES)/lengths_1.0.txt
	sed '0,/^     - 2773$$/s//     - 2,773/' $(PROJECT_ROOT)/doc/interface.rst > $(ECO_SCAN_CASES)/interface.rst
	! $(SCAN_FLUSH) --top srp_top --netlist $(ECO_CHECK_NETLIST) --netlist $(ECO_PART_NETLIST) \
	  --ring-chains 3,7,11,15,19 --lengths $(ECO_SCAN_CASES)/interface.rst --release "$(ECO_RELEASE)" \
	  --work $(ECO_SCAN_CASES)/scan_flush > $(ECO_SCAN_CASES)/damaged_table.txt 2>&1
	grep -q "^FAIL scan_flush: unparsed chain length row '0 | 2,773' of srp_top" $(ECO_SCAN_CASES)/damaged_table.txt \
	  || { echo "scan flush took a damaged length table"; exit 1; }
	@echo "check-cases-scan-eco: the 1.0 lengths and the damaged table were both found"

check-slvt-eco: eco-netlists
	$(SLVT_SHARE) --level srp_part=$(ECO_PART_NETLIST) --level srp_top=$(ECO_CHECK_NETLIST)

# flat timing in both modes, budgets in all four placements, clocks and floorplan, on one set
# of flat inputs
flat-checks-eco:
	$(MAKE) -k $(ECO_CHECK_VARS) flat-timing check-budgets check-clocks check-top-floorplan

# hold buffers of the ECO's final database, written beside the other checks
srp_top_eco-hold-table:
	mkdir -p $(ECO_CHECKS)/hold_table
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/hold_table.tcl RUN_LOG_NAME_STEM=hold_table_6_final \
	  REPORT_STAGE=6_final REPORTS_DIR=$(ECO_CHECKS)/hold_table LOG_DIR=$(ECO_CHECKS)/hold_table

# the drop probes of review finding R10 on the ECO's DEF
srp_top_eco-ir-probe:
	mkdir -p $(ECO_CHECKS)/ir_probe
	IR_LEFS="$(IR_LEFS)" IR_LIBS="$(IR_LIBERTY)" IR_DEF=$(ECO_RESULTS)/6_final.def \
	  IR_SDC=$(PROJECT_ROOT)/constraints/srp_top_func.sdc IR_SOURCES=$(IR_SOURCES) \
	  IR_OUT=$(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES) \
	  $(IR_EXE) -threads 4 -exit -no_init $(PROJECT_ROOT)/flow/srp_top/ir_probe.tcl \
	  > $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log 2>&1 \
	  || { tail -5 $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log; exit 1; }
	grep -E 'IR probe|^Net|Percentage drop' $(ECO_CHECKS)/ir_probe/ir_probe_$(IR_SOURCES).log

ir-probes-eco:
	$(MAKE) srp_top_eco-ir-probe IR_SOURCES=points
	$(MAKE) srp_top_eco-ir-probe IR_SOURCES=pads

# Review finding E3: clock arrival at the syndrome port registers and the decision outputs' slack
# of 1.0 and 1.1, and the new flops against their neighbours' leaf
ECO_COMPARE = $(PROJECT_ROOT)/build/compare_eco
COMPARE_ECO_CLOCKS = python3 $(PROJECT_ROOT)/scripts/compare_eco_clocks.py --edits $(ECO_REPORTS)/eco_edits.rpt \
  $(foreach release,1.0 1.1,$(foreach corner,SS FF,--report $(release):$(corner)=$(ECO_COMPARE)/$(release)/eco_clocks_$(corner).txt))

.PHONY: compare-eco-clocks eco-clocks-sessions
eco-clocks-sessions: flat-inputs
	@failed=0; for corner in SS FF; do \
	  if [ $$corner = SS ]; then liberty="$(call flat_liberty,SS)"; else liberty="$(call flat_liberty,FF)"; fi; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" ECO_CLOCKS_RELEASE=$(ECO_CLOCKS_RELEASE) \
	    $(FLAT_ROUTER) $(PROJECT_ROOT)/scripts/eco_clocks.tcl > $(FLAT)/eco_clocks_$$corner.txt 2>&1 \
	    || { failed=1; tail -3 $(FLAT)/eco_clocks_$$corner.txt; }; \
	done; exit $$failed

compare-eco-clocks:
	$(MAKE) eco-clocks-sessions FLAT=$(ECO_COMPARE)/1.0 ECO_CLOCKS_RELEASE=1.0
	$(MAKE) eco-clocks-sessions FLAT=$(ECO_COMPARE)/1.1 ECO_CLOCKS_RELEASE=1.1 FLAT_TOP_RESULTS=$(ECO_RESULTS)
	$(COMPARE_ECO_CLOCKS) --out $(ECO_COMPARE)/eco_clocks.txt
	mkdir -p $(ECO_COMPARE)/cases
	sed -f $(PROJECT_ROOT)/tests/cases/eco_clocks_cut.sed $(ECO_COMPARE)/1.1/eco_clocks_SS.txt \
	  > $(ECO_COMPARE)/cases/eco_clocks_SS.txt
	! $(subst $(ECO_COMPARE)/1.1/eco_clocks_SS,$(ECO_COMPARE)/cases/eco_clocks_SS,$(COMPARE_ECO_CLOCKS)) \
	  --out $(ECO_COMPARE)/cases/eco_clocks.txt > $(ECO_COMPARE)/cases/cut.txt 2>&1
	grep -q '^FAIL compare_eco_clocks: .*no syndrome registers of 2$$' $(ECO_COMPARE)/cases/cut.txt \
	  || { echo "compare-eco-clocks took a report without its partition 2 syndrome registers"; exit 1; }
	@echo "compare-eco-clocks: the cut report failed as it should"
