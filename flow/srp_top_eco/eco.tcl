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
set fixed {}
set fix_mode [expr {[info exists ::env(ECO_FIX_WIRES)] ? $::env(ECO_FIX_WIRES) : "none"}]
if {$fix_mode ne "none"} {
  foreach net $held {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED" && ($fix_mode eq "all" || [high_wire $net])} {
      $net setWireType FIXED
      lappend fixed $net
    }
  }
  utl::report "eco: [llength $fixed] held nets' wires fixed for the route"
}
# With every other wire fixed, the global layer range binds the changed nets alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5
# A touched net that already has wire on M6 and above keeps it: the router goes on from the
# old wires, and its new parts, like every other changed net, stay below M6.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-M5 [get_nets [dict keys $::eco_nets]]
eco_route
foreach net $held {
  $net setDoNotTouch 0
}
foreach net $fixed {
  $net setWireType ROUTED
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
