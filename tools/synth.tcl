# gatesyn script for one level of the layout flow, run from the project's root by tools.mk

# libraries
# The slow corner of every threshold flavour, macros last, since the first file sets the units.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Flip-flops come only from the DFFHQN family, whose SDFH twins the scan swap puts in after the
# floorplan.
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_thread_count $::env(NUM_CORES)

# design
set parameters {}
foreach {name value} $::env(VERILOG_TOP_PARAMS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters -ignore_assertions {*}$::env(VERILOG_FILES)

# Registers pair by name with the RTL and keep their polarity, for the equivalence check and
# the register-level checks of sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(SYNTH_STAGES_DIR)
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
