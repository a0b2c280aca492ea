# Spare cells, after global placement and before the chains are stitched
# SPARE_GROUPS groups, SPARE_NEAR_SHARE of them among the cells whose names match SPARE_NEAR and
# the rest spread over the rows. A group is one row run of gates for a small fix and one scan
# flop, with a tie cell that holds every input low.

set block [ord::get_db_block]
set db [ord::get_db]
set group_count $::env(SPARE_GROUPS)
set near_share $::env(SPARE_NEAR_SHARE)
set near_pattern $::env(SPARE_NEAR)

set spare_kinds {
  tie TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}

set group_width 0
foreach {role name} $spare_kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
}

# free intervals of each row
# Taps, end caps, macros and hard blockages are fixed by now; the placed cells move later.
set ::rows {}
set ::rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows_at [$box yMin] [llength $::rows]
  lappend ::rows [list $row $box [[$row getSite] getWidth] {}]
}
set ::row_height [[lindex $::rows 0 1] dy]

proc spare_take {box} {
  set first [expr {[$box yMin] - $::row_height + 1}]
  dict for {y indices} $::rows_at {
    if {$y < $first || $y >= [$box yMax]} {
      continue
    }
    foreach index $indices {
      set taken [lindex $::rows $index 3]
      lappend taken [list [$box xMin] [$box xMax]]
      lset ::rows $index 3 $taken
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    spare_take [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    spare_take [$blockage getBBox]
  }
}

proc spare_fits {start width taken} {
  foreach span $taken {
    lassign $span low high
    if {$start < $high && $start + $width > $low} {
      return 0
    }
  }
  return 1
}

# The nearest site run of the group's width to a point, in the nearest row segments first.
proc spare_slot {x y width} {
  set order {}
  set index 0
  foreach entry $::rows {
    set box [lindex $entry 1]
    set outside [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    lappend order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + $outside}] $index]
    incr index
  }
  foreach pick [lrange [lsort -integer -index 0 $order] 0 11] {
    set index [lindex $pick 1]
    lassign [lindex $::rows $index] row box site taken
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
      continue
    }
    set start [expr {$low + (max($low, min($high, $x)) - $low) / $site * $site}]
    for {set step 0} {$step * $site <= [$box dx]} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate >= $low && $candidate <= $high && [spare_fits $candidate $width $taken]} {
          lappend taken [list $candidate [expr {$candidate + $width}]]
          lset ::rows $index 3 $taken
          return [list $row $candidate [$box yMin]]
        }
      }
    }
  }
  error "spares: no room for a group near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# spread points
# Farthest-point picks from the candidates, so that each new group lands as far as it can from
# those already placed.
proc spread {candidates count chosen} {
  set picked {}
  while {[llength $picked] < $count && [llength $candidates]} {
    set best ""
    set best_distance -1
    foreach point $candidates {
      lassign $point x y
      set nearest 1e18
      foreach other [concat $chosen $picked] {
        lassign $other ox oy
        set nearest [expr {min($nearest, abs($x - $ox) + abs($y - $oy))}]
      }
      if {$nearest > $best_distance} {
        set best $point
        set best_distance $nearest
      }
    }
    lappend picked $best
    set candidates [lsearch -all -inline -not -exact $candidates $best]
  }
  if {[llength $picked] < $count} {
    error "spares: [llength $picked] distinct places for $count groups"
  }
  return $picked
}

set near_points {}
foreach inst [$block getInsts] {
  if {[regexp $near_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend near_points [$inst getLocation]
  }
}
if {![llength $near_points]} {
  error "spares: no cell matches '$near_pattern'"
}
set near_count [expr {int(round($group_count * $near_share))}]
set step [expr {max(1, [llength $near_points] / 400)}]
set near_candidates {}
for {set index 0} {$index < [llength $near_points]} {incr index $step} {
  lappend near_candidates [lindex $near_points $index]
}
set targets [spread $near_candidates $near_count {}]

# candidates for the rest on a grid of about 6 x 5.4 um over the rows
set row_candidates {}
set row_step [expr {max(1, [ord::microns_to_dbu 5.4] / $::row_height)}]
set index 0
foreach entry $::rows {
  lassign $entry row box
  set y [$box yMin]
  if {($y - [[lindex $::rows 0 1] yMin]) / $::row_height % $row_step} {
    continue
  }
  for {set x [expr {[$box xMin] + $group_width}]} {$x < [$box xMax] - $group_width} \
      {incr x [ord::microns_to_dbu 6.0]} {
    lappend row_candidates [list $x [expr {$y + $::row_height / 2}]]
  }
}
set thinned $row_candidates
set targets [concat $targets [spread $thinned [expr {$group_count - $near_count}] $targets]]

# Each group goes beside the nearest flop on the clock port's own net, so that a leaf of that
# net's tree is at hand for its flop (spares_clock.tcl).
set clock [[$block findBTerm clk] getNet]
set flop_places {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flop_places [$inst getLocation]
  }
}
if {![llength $flop_places]} {
  error "spares: no flop on the clock port's net"
}
set snapped {}
foreach target $targets {
  lassign $target x y
  set best $target
  set best_distance -1
  foreach place $flop_places {
    lassign $place fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend snapped $best
}
set targets $snapped

# the groups
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$vdd eq "NULL" || $vss eq "NULL" || $scan_enable eq "NULL" || $clock eq "NULL"} {
  error "spares: supply, scan_en or clk net missing"
}

set group 0
set untouched {}
foreach target $targets {
  lassign $target x y
  lassign [spare_slot $x $y $group_width] row place_x place_y
  set prefix [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach {role name} $spare_kinds {
    set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    incr place_x [[dict get $masters $role] getWidth]
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
        $iterm connect $tie_net
      }
    }
    if {$role eq "tie"} {
      [$inst findITerm L] connect $tie_net
    }
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
    } else {
      lappend untouched $inst
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
foreach inst $untouched {
  $inst setDoNotTouch 1
}
if {$group != $group_count} {
  error "spares: $group groups placed, not $group_count"
}
utl::report "spares: $group groups, $near_count of them near '$near_pattern'"
