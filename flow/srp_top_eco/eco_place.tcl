# Placement, taps and holds of the release 1.4 ECO, sourced by eco.tcl

proc is_new {inst} {
  return [expr {![dict exists $::start_cells [$inst getName]]}]
}

proc new_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[is_new $inst] ? $inst : [continue]}}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the middles of its nets' other pins, a few rounds over, so
# that a chain of new cells settles between the 1.2 pins at its ends.
proc place_new_cells {} {
  set cells [lsearch -all -inline -not -glob [new_cells] spare_g*]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $cells {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set nx 0
        set ny 0
        set others 0
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [inst_center [$other getInst]] x y
          incr nx $x
          incr ny $y
          incr others
        }
        if {$others} {
          incr xs [expr {$nx / $others}]
          incr ys [expr {$ny / $others}]
          incr count
        }
      }
      if {$count} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$xs / $count - $width / 2}] [expr {$ys / $count}]
      }
    }
  }
}

# Only new cells move: the 1.2 cells are locked around each step that legalizes, and get their
# status back after it.
proc hold_start_cells {script} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  uplevel #0 $script
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [dict get $::start_cells $name]
    }
  }
}

proc legalize_new {} {
  hold_start_cells detailed_placement
}

# Every 1.2 cell, and every 1.2 net that the change leaves alone, is dont_touch for the repairs,
# so that they size only new cells and buffer only new nets and the tapped ones.
set ::held_design {}
proc hold_start_design {on} {
  if {!$on} {
    foreach object $::held_design {
      $object setDoNotTouch 0
    }
    set ::held_design {}
    return
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_design $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $::start_nets $name] && ![dict exists $::eco_nets $name] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_design $net
    }
  }
  utl::report "eco: [llength $::held_design] 1.2 cells and nets held"
}

# the slowest arc of a net's driver into the net, at placement; none for a port or a block
proc driver_delay {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    set out [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst 0
    foreach edge [get_timing_edges -to $out] {
      foreach property {delay_max_rise delay_max_fall} {
        set delay [get_property $edge $property]
        if {$delay ne "" && $delay > $worst} {
          set worst $delay
        }
      }
    }
    return $worst
  }
  return ""
}

# a pin moved between nets, with the holds of spare cells lifted for the move
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# Input pins that the change hung on a 1.2 net: pins of new cells, and the D pins of spare flops
# that it took.
proc new_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_new $inst] || ([dict exists $::eco_registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D")} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Taps: a 1.2 net that the change reads gets a buffer at the tap, unless its new loads add under
# 5 ps to its driver at placement, since no 1.2 driver may be sized up for them.
proc buffer_taps {} {
  set block [ord::get_db_block]
  set taps {}
  dict for {name net} $::eco_nets {
    if {![dict exists $::start_nets $name] || [$net getSigType] ne "SIGNAL" || [string match spare_g*_tie_lo $name]} {
      continue
    }
    if {[llength [new_loads $net]]} {
      lappend taps $net
    }
  }

  estimate_parasitics -placement
  set with [dict create]
  foreach net $taps {
    dict set with [$net getName] [driver_delay $net]
  }
  set loads [dict create]
  foreach net $taps {
    set pins [new_loads $net]
    dict set loads [$net getName] $pins
    foreach iterm $pins {
      rewire $iterm NULL
    }
  }
  estimate_parasitics -placement
  set without [dict create]
  foreach net $taps {
    dict set without [$net getName] [driver_delay $net]
    foreach iterm [dict get $loads [$net getName]] {
      rewire $iterm $net
    }
  }

  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffered {}
  set rows {}
  foreach net $taps {
    set name [$net getName]
    set before [dict get $without $name]
    set after [dict get $with $name]
    set added [expr {$before eq "" ? "" : $after - $before}]
    if {$added ne "" && $added < 5.0} {
      lappend rows [list $name [format %.1f $before] [format %.1f $after] [format %.1f $added] no]
      continue
    }
    # the buffer stands at the 1.2 pin nearest to the new loads
    set pins [dict get $loads $name]
    set points [lmap iterm $pins {inst_center [$iterm getInst]}]
    set mx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set my [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $pins $iterm] >= 0} {
        continue
      }
      lassign [inst_center [$iterm getInst]] x y
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    set inst [odb::dbInst_create $block $buffer "eco_tap_[llength $buffered]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block "eco_tap_[llength $buffered]_out"]
    foreach iterm $pins {
      rewire $iterm NULL
      rewire $iterm $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    # the repairs would take a tap buffer out again
    $inst setDoNotTouch 1
    dict set ::eco_nets [$out getName] $out
    lappend ::eco_cells [list [$inst getName] [$buffer getName] tap $name]
    lappend buffered $net
    lappend rows [list $name [expr {$before eq "" ? "-" : [format %.1f $before]}] [format %.1f $after] \
      [expr {$added eq "" ? "-" : [format %.1f $added]}] yes]
  }

  estimate_parasitics -placement
  set stream [open $::env(REPORTS_DIR)/eco_taps.txt w]
  puts $stream "net before_ps tapped_ps added_ps buffered buffered_ps"
  foreach row $rows {
    set net [$block findNet [lindex $row 0]]
    set now [driver_delay $net]
    puts $stream "[join $row { }] [expr {$now eq "" ? "-" : [format %.1f $now]}]"
  }
  close $stream
  note "taps: [llength $taps] 1.2 nets read by the change, [llength $buffered] buffered"
}

# Puts back the 1.2 cells that a repair moved and places the new cells round them; the nets of
# every cell that moved are routed again.
proc restore_start_places {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_place $name]} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::start_place $name]} {
      lappend moved $inst
    }
  }
  note "[llength $moved] 1.2 cells stand off their 1.2 places"
  if {![llength $moved]} {
    return 0
  }
  eco_open
  foreach inst $moved {
    lassign [dict get $::start_place [$inst getName]] x y orient
    note "[$inst getName] goes back from [$inst getLocation] to $x $y"
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  legalize_new
  hold_start_cells eco_route
  return [llength $moved]
}

# new cells by kind, and the worst slack, for the record
proc report_new_cells {stage} {
  set kinds [dict create]
  foreach inst [new_cells] {
    set name [$inst getName]
    if {[string match spare_g* $name]} {
      set kind spare
    } elseif {[string match eco_tap_* $name]} {
      set kind tap
    } elseif {[string match eco_* $name]} {
      set kind change
    } else {
      set kind repair
    }
    dict incr kinds $kind
  }
  with_output_to_variable slack {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }
  note "$stage: new cells $kinds; [string map {\n " "} [string trim $slack]]"
}
