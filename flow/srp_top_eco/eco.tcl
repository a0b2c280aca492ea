# Release 1.1 ECO on the 1.0 top's final database
# The logic edits, the new cells placed with every 1.0 cell held where it is, slew and load
# repair on the new nets, routing of the changed nets, setup and hold repair on extracted
# parasitics, then fillers again. The routing and repair steps are the router's own (ECO_TOOL_TCL).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_TOOL_TCL)
set block [ord::get_db_block]

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_sdc $::env(RESULTS_DIR)/$name.sdc
}

# Fillers fill every free site of the final database, so they go first.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::report "eco: $fillers fillers removed"

set start_cells {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

eco_open
source $::env(TOP_ECO)/eco_edits.tcl

# Only new cells move: the 1.0 cells are locked around each step that legalizes, and get their
# status back after it. The router's repair on extracted parasitics nudged nine of them by a
# site when they were free.
proc hold_start_cells {script} {
  global start_cells
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  uplevel #0 $script
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      $inst setPlacementStatus [dict get $start_cells $name]
    }
  }
}
proc legalize_new {} {
  hold_start_cells detailed_placement
}
legalize_new

# The repairs may add buffers and size new cells, never size or move a 1.0 cell.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
write_stage 6_0_edited

# slew, capacitance, fanout and setup on the new nets, at placement
# The copied cones come without the buffers that 1.0 had on the threshold wires from the spine.
# 1.0 nets that touch no new cell are held too, since the placement estimate would find misses
# on them that their routed wires don't have.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set old 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set old 0
      break
    }
  }
  if {$old} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACED_SETUP_MARGIN)
legalize_new
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_stage 6_0_repaired

# a placement trial ends here, for its congestion map
if {[info exists ::env(ECO_STOP_AFTER)] && $::env(ECO_STOP_AFTER) eq "repaired"} {
  exit
}

eco_route
write_stage 6_0_routed
hold_start_cells eco_repair

# The repair at placement legalizes with the 1.0 cells free, and moved five of them by a site
# to fit its buffers; locked there, it placed its cells far off and the route missed setup by
# 10 to 47 ps. So the repair keeps its room, and afterwards the 1.0 cells go back to their
# places, the new cells that they overlap are placed round them, and the nets of both are
# routed again and repaired once more.
source $::env(TOP_ECO)/restore.tcl
if {[restore_start_places]} {
  hold_start_cells eco_repair
}
write_stage 6_0_timed

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set stream [open $::env(REPORTS_DIR)/eco_edits.rpt w]
puts $stream [join $eco_report \n]
close $stream
write_stage 5_route
