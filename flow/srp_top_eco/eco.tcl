# Release 1.4 ECO on the release 1.2 top's final database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# the flow's cell list holds for the repairs of the ECO too
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_TOOL_TCL)
source $::env(ECO_SCRIPTS)/eco_place.tcl
set block [ord::get_db_block]

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_sdc $::env(RESULTS_DIR)/$name.sdc
}

# fillers out
# Fillers fill every free site, so they go first and are laid again at the end.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::report "eco: $fillers fillers removed"

# what 1.2 left
set ::start_cells [dict create]
set ::start_place [dict create]
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [$inst getPlacementStatus]
  dict set ::start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set ::start_nets [dict create]
foreach net [$block getNets] {
  dict set ::start_nets [$net getName] 1
}

# Clock nets stay out of every repair and route of the ECO. No sink joins or leaves them, since
# the new registers are spare flops already on their leaves.
set ::clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend ::clock_nets $net
  }
}
utl::report "eco: [llength $::clock_nets] clock nets held"

# the change
eco_open
source $::env(ECO_SCRIPTS)/eco_edits.tcl
place_new_cells
legalize_new
write_stage 6_0_edited

# taps
estimate_parasitics -placement
buffer_taps
legalize_new

# added spare groups
if {$::env(ECO_SPARE_GROUPS)} {
  source $::env(ECO_SCRIPTS)/spare_groups.tcl
  add_spare_groups -report $::env(REPORTS_DIR)/eco_spare_groups.csv
  # fixed, as 1.2's spares are, so that no later legalization moves them
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [is_new $inst]} {
      $inst setPlacementStatus FIRM
    }
  }
}
global_connect

# repair at placement
# Only new cells are sized, and only new nets are buffered: every 1.2 cell and every 1.2 net is
# held for it.
hold_start_design 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACED_SETUP_MARGIN)
legalize_new
report_new_cells placed
write_stage 6_0_repaired
if {$::env(ECO_STOP_AFTER) eq "repaired"} {
  exit
}

# route and repair on extracted parasitics
eco_route
write_stage 6_0_routed
hold_start_cells eco_repair

# A repair may have legalized a 1.2 cell off its place; it goes back, the new cells that it
# overlaps are placed round it, and their nets are routed and repaired once more.
if {[restore_start_places]} {
  hold_start_cells eco_repair
  if {[restore_start_places]} {
    error "eco: 1.2 cells moved again in the second repair"
  }
}
report_new_cells routed
write_stage 6_0_timed
hold_start_design 0

# fill
foreach inst [$block getInsts] {
  if {![dict exists $::start_cells [$inst getName]] && ![string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach net $::clock_nets {
  $net setDoNotTouch 0
}

set stream [open $::env(REPORTS_DIR)/eco_new_cells.txt w]
foreach inst [new_cells] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
set stream [open $::env(REPORTS_DIR)/eco_edits.rpt w]
puts $stream [join $::eco_log \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
