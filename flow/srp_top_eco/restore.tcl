# Puts back the 1.0 cells that a repair moved, and places the new cells round them
# Sourced by eco.tcl once the repairs are done. start_place holds each 1.0 cell's location and
# orientation as the 1.0 database gave them; hold_start_cells locks the 1.0 cells around a step.
# The new cells that the restored cells now overlap are legalized with every 1.0 cell locked,
# and the nets of every cell that moved are routed again and extracted.
proc restore_start_places {} {
  global start_place
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
      continue
    }
    lassign [dict get $start_place $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $inst
    }
  }
  utl::report "eco: [llength $moved] 1.0 cells stand off their 1.0 places"
  if {![llength $moved]} {
    return 0
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  eco_open
  foreach inst $moved {
    lassign [dict get $start_place [$inst getName]] x y orient
    utl::report "eco: [$inst getName] goes back from [$inst getLocation] to $x $y"
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  hold_start_cells detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]
        && ![dict exists $start_place $name]} {
      utl::report "eco: new cell $name moves from [dict get $before $name] to [$inst getLocation]"
    }
  }
  hold_start_cells eco_route
  return [llength $moved]
}
