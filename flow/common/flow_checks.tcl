# Placed design: fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Each query of the committed SDC must find something. The queries are wrapped while the SDC is
# read, in this session only.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_checks_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flow_checks_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::flow_checks_$query ::$query
}
if {[llength $::unmatched]} {
  lappend failures "constraints that match nothing: [join $::unmatched {; }]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained endpoints or missing constraints"
}

# macros: fixed, inside the core, on the manufacturing grid, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
      [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies: every supply pin on a supply net, and each supply net's grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} ok] || !$ok} {
    lappend failures "the $net grid is not in one piece"
  }
}

foreach failure $failures {
  puts "flow check: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "flow check: constraints, endpoints, macros and supplies are clean"
