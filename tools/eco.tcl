# Hook after detailed routing: the ECO stage on the routed database
# laypnr's repair_routed_timing mends the timing and limit misses that routing left, on extracted parasitics at
# every corner, and routes only the nets that changed again. The margins are what the flow's routed
# figures and sign-off's differed by (under 1 ps on both levels), with flat timing's 4 to 6 ps
# on hold.
set eco_log $::env(REPORTS_DIR)/5_eco.rpt
with_output_to_variable before {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_worst_slack -min
}
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -setup_margin 5 -hold_margin 6
with_output_to_variable after {
  report_worst_slack -max
  report_worst_slack -min
}
set stream [open $eco_log w]
puts $stream "ECO on the routed database\nbefore:\n$before\nafter:\n$after"
close $stream
utl::report [exec cat $eco_log]

# a level's own step after the repair, on the same routed database (ECO_FOLLOW_TCL)
if {[info exists ::env(ECO_FOLLOW_TCL)]} {
  source $::env(ECO_FOLLOW_TCL)
}
