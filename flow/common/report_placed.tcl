# A stage (REPORT_STAGE: 3_place, 4_cts or 5_route): timing at both corners, area, and the
# routing demand before routing
set stage $::env(REPORT_STAGE)
set routed [string match 5_* $stage]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
file delete $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_design_area >> $report

# cells without taps, end caps and fill, and their area
set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {WELLTAP|SPACER} [$master getType]]} {
    continue
  }
  incr count
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set channel [open $report a]
puts $channel [format "cells %d, cell area %.1f um2" $count $area]
close $channel

# routing demand by a global route that keeps its overflow
if {!$routed} {
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
}

