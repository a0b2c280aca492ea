# After the tree: port budgets count from its mean arrival, so the constraints are read again
# before timing repair, which the stock step leaves out (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC_FILE)
# a level's flow-only margins on its constraints (FLOW_SDC_MARGINS)
if {[info exists ::env(FLOW_SDC_MARGINS)]} {
  source $::env(FLOW_SDC_MARGINS)
}
estimate_parasitics -placement

# The spare flops go on the tree's leaves, and the chains follow the leaves before hold repair
# sees their hops.
source $::env(COMMON_FLOW)/spares_clock.tcl
spares_clock_on
estimate_parasitics -placement
source $::env(COMMON_FLOW)/scan_restitch.tcl
estimate_parasitics -placement
# A level may narrow the repair's setup moves (POST_CTS_REPAIR_ARGS).
if {[info exists ::env(POST_CTS_REPAIR_ARGS)]} {
  repair_timing_helper {*}$::env(POST_CTS_REPAIR_ARGS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
