# Figures of the ECO's run record that no check holds

ECO_TAP_WORK = $(PROJECT_ROOT)/build/eco_records
.PHONY: eco-tap-paths
# setup slack of the 1.2 paths through each tapped 1.2 driver, on the 1.2 top and on the ECO's, with the partitions'
# timing views
eco-tap-paths:
	@mkdir -p $(ECO_TAP_WORK)
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/eco_tap_paths.tcl RUN_LOG_NAME_STEM=7_tap_paths_1_2 \
	  TAP_STAGE=6_0_start TAP_SPEF=$(TOP_RESULTS)/6_final.spef TAP_LIST=$(ECO_REPORTS)/eco_taps.txt TAP_NEW_CELLS=$(ECO_REPORTS)/eco_new_cells.txt \
	  TAP_SPARES=$(ECO_REPORTS)/eco_spares.csv \
	  TAP_OUT=$(ECO_TAP_WORK)/tap_slack_1_2.txt
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/eco_tap_paths.tcl RUN_LOG_NAME_STEM=7_tap_paths_eco \
	  TAP_STAGE=6_final TAP_SPEF=$(ECO_RESULTS)/6_final.spef TAP_LIST=$(ECO_REPORTS)/eco_taps.txt TAP_NEW_CELLS=$(ECO_REPORTS)/eco_new_cells.txt \
	  TAP_SPARES=$(ECO_REPORTS)/eco_spares.csv \
	  TAP_OUT=$(ECO_TAP_WORK)/tap_slack_eco.txt
	sort $(ECO_TAP_WORK)/tap_slack_1_2.txt > $(ECO_TAP_WORK)/tap_slack_1_2.sorted
	sort $(ECO_TAP_WORK)/tap_slack_eco.txt > $(ECO_TAP_WORK)/tap_slack_eco.sorted
	join $(ECO_TAP_WORK)/tap_slack_1_2.sorted $(ECO_TAP_WORK)/tap_slack_eco.sorted \
	  | awk 'BEGIN {print "net driver slack_1_2_ps slack_eco_ps change_ps"} $$3 != "none" && $$4 != "none" {printf "%s %s %s %s %.1f\n", $$1, $$2, $$3, $$5, $$5 - $$3}' \
	  | sort -k5 -g > $(ECO_TAP_WORK)/tap_slack.txt
	head -12 $(ECO_TAP_WORK)/tap_slack.txt

# the ECO's new cells by kind and the spare flops it took, with the schedulers' fill_wait
# registers and node 0's read data register marked (runs/eco_cells_1_4.png)
ECO_CELLS_PICTURE ?= $(ECO_TAP_WORK)/eco_cells.png
.PHONY: eco-cells-picture
eco-cells-picture:
	@mkdir -p $(ECO_TAP_WORK)
	python3 $(PROJECT_ROOT)/scripts/eco_cells_picture.py --def $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef $(PROJECT_ROOT)/build/srp_part/views/srp_part.lef \
	  --cells $(ECO_REPORTS)/eco_new_cells.txt --map $(ECO_REPORTS)/eco_spares.csv \
	  $(foreach p,0 1 2 3,--mark 'g_part[$(p)].u_sched.fill_wait$$_DFF_P_') \
	  --mark 'u_regs.u_ring_node.u_access.access_rdata[0]$$_DFFE_PP_' --out $(ECO_CELLS_PICTURE)
