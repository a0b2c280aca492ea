# Release 1.3 ECO on the release 1.2 top's final database
# The edits from spares (eco_edits.tcl), then the changed nets routed on M1 to M5 with every
# other wire held, and the timing on extracted parasitics. No cell is added, moved or resized,
# so the fillers stay. The router's own steps are in ECO_TOOL_TCL.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_TOOL_TCL)

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Every cell of 1.2 is held in place, fillers included, and gets its own status back at the end.
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

eco_open
source $::env(ECO_SCRIPTS)/eco_edits.tcl
write_db $::env(RESULTS_DIR)/6_0_edited.odb

# Every net that the edits left alone is held, and the new nets stay below M6, which the frozen
# check holds with every layer above it.
set held {}
foreach net [$block getNets] {
  if {![dict exists $::eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set low_nets {}
foreach name [dict keys $::eco_nets] {
  if {$name ni $::eco_high_nets} {
    lappend low_nets $name
  }
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-M5 [get_nets $low_nets]
eco_route
foreach net $held {
  $net setDoNotTouch 0
}

foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}

set stream [open $::env(REPORTS_DIR)/eco_edits.rpt w]
puts $stream [join $::eco_log \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {[llength [$block getInsts]] != $start_cells} {
  error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
