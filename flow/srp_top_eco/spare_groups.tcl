# Spare gate groups added in the spine's free sites, near the schedulers and node 0

namespace eval spare_groups {
  variable kinds {
    tie TIELOx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nand2_2 NAND2x2_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    nor2_2 NOR2x2_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    buf_1 BUFx4_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
  }

  # The database keeps the backslash before each bracket of these names.
  variable anchors {
    sched0 {g_part\[0\].u_sched.fill_wait$_DFF_P_}
    sched1 {g_part\[1\].u_sched.fill_wait$_DFF_P_}
    sched2 {g_part\[2\].u_sched.fill_wait$_DFF_P_}
    sched3 {g_part\[3\].u_sched.fill_wait$_DFF_P_}
    node0 {u_regs.u_ring_node.u_access.access_rdata\[0\]$_DFFE_PP_}
  }
}

proc spare_groups::um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc spare_groups::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The anchor nearest a point and its Manhattan distance
proc spare_groups::nearest {x y places} {
  set best ""
  set best_distance 0
  dict for {label place} $places {
    lassign $place anchor_x anchor_y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $label
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The start nearest an anchor for a run of the group's width in one free interval, and the
# distance of its farthest gate from that anchor.
proc spare_groups::slot {interval anchor width gate_centers} {
  lassign $interval low high origin site y_center
  lassign $anchor anchor_x anchor_y
  if {$high - $low < $width} {
    return {}
  }
  set start [expr {$anchor_x - $width / 2}]
  set start [expr {$origin + round(double($start - $origin) / $site) * $site}]
  set start [expr {min(max($start, $low), $high - $width)}]
  set dy [expr {abs($y_center - $anchor_y)}]
  set farthest 0
  foreach offset $gate_centers {
    set farthest [expr {max($farthest, abs($start + $offset - $anchor_x) + $dy)}]
  }
  return [list $start $farthest]
}

# How many whole groups one interval can take with every gate within reach of the anchor
proc spare_groups::capacity {interval anchor reach width gate_centers} {
  lassign $interval low high origin site y_center
  lassign $anchor anchor_x anchor_y
  set room [expr {$reach - abs($y_center - $anchor_y)}]
  if {$room < 0} {
    return 0
  }
  set first [expr {max($low, $anchor_x - $room - [lindex $gate_centers 0])}]
  set last [expr {min($high - $width, $anchor_x + $room - [lindex $gate_centers end])}]
  set first [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]
  if {$last < $first} {
    return 0
  }
  return [expr {($last - $first) / $width + 1}]
}

proc add_spare_groups {args} {
  if {[llength $args] % 2} {
    error "spares: add_spare_groups takes option pairs (-gates N -reach UM -report FILE), not '$args'"
  }
  set options [dict create -gates 180 -reach 50 -report ""]
  foreach {key value} $args {
    if {![dict exists $options $key]} {
      error "spares: add_spare_groups has no option $key"
    }
    dict set options $key $value
  }
  set gate_goal [dict get $options -gates]
  set reach [ord::microns_to_dbu [dict get $options -reach]]
  set report [dict get $options -report]

  set block [ord::get_db_block]
  set db [ord::get_db]

  # masters and the run's layout
  set masters {}
  set offsets {}
  set gate_centers {}
  set width 0
  set height 0
  foreach {role name} $spare_groups::kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name in the libraries"
    }
    dict set masters $role $master
    dict set offsets $role $width
    if {$role ne "tie"} {
      lappend gate_centers [expr {$width + [$master getWidth] / 2}]
    }
    incr width [$master getWidth]
    set height [expr {max($height, [$master getHeight])}]
  }
  set gates_per_group [llength $gate_centers]
  set group_goal [expr {($gate_goal + $gates_per_group - 1) / $gates_per_group}]

  # anchors
  set places {}
  foreach {label name} $spare_groups::anchors {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: no anchor $name in the database"
    }
    dict set places $label [spare_groups::center [$inst getBBox]]
  }

  # The fillers must be out and every cell of the change placed, since any cell placed later
  # would be legalized into the sites taken here.
  set next 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "spares: filler [$inst getName] still placed; remove the fillers first"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "spares: [$inst getName] is not placed"
    }
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> digits]} {
      set next [expr {max($next, [scan $digits %d] + 1)}]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_g(\d+)_} [$net getName] -> digits]} {
      set next [expr {max($next, [scan $digits %d] + 1)}]
    }
  }

  # window round the anchors
  set anchor_xs [lmap {label place} $places {lindex $place 0}]
  set anchor_ys [lmap {label place} $places {lindex $place 1}]
  set window_x0 [expr {[tcl::mathfunc::min {*}$anchor_xs] - $reach - $width}]
  set window_x1 [expr {[tcl::mathfunc::max {*}$anchor_xs] + $reach + $width}]
  set window_y0 [expr {[tcl::mathfunc::min {*}$anchor_ys] - $reach - $height}]
  set window_y1 [expr {[tcl::mathfunc::max {*}$anchor_ys] + $reach + $height}]

  # rows in the window, by height step
  set segments {}
  set row_base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
  }
  set by_step {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dy] != $height} {
      continue
    }
    if {([$box yMin] - $row_base) % $height} {
      error "spares: row [$row getName] is off the row grid of $height"
    }
    if {[$box yMax] < $window_y0 || [$box yMin] > $window_y1 || \
        [$box xMax] < $window_x0 || [$box xMin] > $window_x1} {
      continue
    }
    dict lappend by_step [expr {([$box yMin] - $row_base) / $height}] [llength $segments]
    lappend segments [list $row $box [[$row getSite] getWidth] {}]
  }
  if {![llength $segments]} {
    error "spares: no row of height $height near the anchors"
  }

  # taken spans
  # Every placed cell counts, whatever its status, so that no cell has to move.
  set obstacles {}
  foreach inst [$block getInsts] {
    lappend obstacles [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach box $obstacles {
    if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || \
        [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} {
      continue
    }
    set low_step [expr {([$box yMin] - $row_base) / $height}]
    set high_step [expr {([$box yMax] - 1 - $row_base) / $height}]
    for {set step $low_step} {$step <= $high_step} {incr step} {
      if {![dict exists $by_step $step]} {
        continue
      }
      foreach index [dict get $by_step $step] {
        set taken [lindex $segments $index 3]
        lappend taken [list [$box xMin] [$box xMax]]
        lset segments $index 3 $taken
      }
    }
  }

  # free intervals on the site grid
  set intervals {}
  foreach entry $segments {
    lassign $entry row box site taken
    set origin [$box xMin]
    set y_center [expr {[$box yMin] + $height / 2}]
    set cursor $origin
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_low span_high
      set low [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + ((min($span_low, [$box xMax]) - $origin) / $site) * $site}]
      if {$high > $low} {
        lappend intervals [list $low $high $origin $site $y_center $row]
      }
      set cursor [expr {max($cursor, $span_high)}]
    }
  }

  # free room near each anchor
  dict for {label place} $places {
    set area 0
    set slots 0
    foreach interval $intervals {
      lassign $interval low high origin site y_center
      lassign $place anchor_x anchor_y
      set room [expr {$reach - abs($y_center - $anchor_y)}]
      if {$room >= 0} {
        set overlap [expr {min($high, $anchor_x + $room) - max($low, $anchor_x - $room)}]
        incr area [expr {max(0, $overlap)}]
      }
      incr slots [spare_groups::capacity $interval $place $reach $width $gate_centers]
    }
    utl::report [format "spares: %s free room within %s um: %.1f um2 of sites, %d whole group runs" \
      $label [spare_groups::um $reach] [expr {[ord::dbu_to_microns $area] * [ord::dbu_to_microns $height]}] $slots]
  }

  # plan
  # Groups go to the anchors in turn, each into the free run nearest its anchor, and an anchor
  # whose reach holds no run of the group's width drops out of the turn. Nothing is created until
  # the whole plan stands, so a shortfall leaves the database as it was.
  set plan {}
  set turn [dict keys $places]
  set position 0
  while {[llength $plan] < $group_goal && [llength $turn]} {
    set label [lindex $turn [expr {$position % [llength $turn]}]]
    set place [dict get $places $label]
    set best ""
    set best_distance 0
    set index 0
    foreach interval $intervals {
      set found [spare_groups::slot $interval $place $width $gate_centers]
      if {[llength $found]} {
        lassign $found start farthest
        if {$farthest <= $reach && ($best eq "" || $farthest < $best_distance)} {
          set best [list $index $start]
          set best_distance $farthest
        }
      }
      incr index
    }
    if {$best eq ""} {
      utl::report "spares: no free run of [spare_groups::um $width] um left within reach of $label"
      set turn [lsearch -all -inline -not -exact $turn $label]
      continue
    }
    lassign $best index start
    lassign [lindex $intervals $index] low high origin site y_center row
    lappend plan [list $label $row $start]
    set pieces {}
    if {$start > $low} {
      lappend pieces [list $low $start $origin $site $y_center $row]
    }
    if {$high > $start + $width} {
      lappend pieces [list [expr {$start + $width}] $high $origin $site $y_center $row]
    }
    set intervals [lreplace $intervals $index $index {*}$pieces]
    incr position
  }

  # gates within reach of the nearest anchor
  set within 0
  foreach entry $plan {
    lassign $entry label row start
    set y_center [expr {[[$row getBBox] yMin] + $height / 2}]
    foreach offset $gate_centers {
      if {[lindex [spare_groups::nearest [expr {$start + $offset}] $y_center $places] 1] <= $reach} {
        incr within
      }
    }
  }
  if {$within < $gate_goal} {
    error [format "spares: only %d spare gates (%d groups) fit within %s um of the anchors, %d wanted" \
      $within [llength $plan] [spare_groups::um $reach] $gate_goal]
  }

  # the groups
  set groups {}
  set group $next
  foreach entry $plan {
    lassign $entry label row start
    set prefix [format spare_g%02d $group]
    set row_y [[$row getBBox] yMin]
    set y_center [expr {$row_y + $height / 2}]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    if {$tie_net eq "NULL"} {
      error "spares: net ${prefix}_tie_lo exists"
    }
    set cells {}
    set created {}
    set farthest 0
    foreach {role name} $spare_groups::kinds {
      set master [dict get $masters $role]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      if {$inst eq "NULL"} {
        error "spares: instance ${prefix}_$role exists"
      }
      set x [expr {$start + [dict get $offsets $role]}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$role eq "tie"} {
        [$inst findITerm L] connect $tie_net
      }
      lappend created $inst
      lassign [spare_groups::nearest [expr {$x + [$master getWidth] / 2}] $y_center $places] \
        nearest distance
      if {$role ne "tie"} {
        set farthest [expr {max($farthest, $distance)}]
      }
      lappend cells [list [$inst getName] [$master getName] [spare_groups::um $x] \
        [spare_groups::um $row_y] $nearest [spare_groups::um $distance]]
    }
    foreach inst $created {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1

    set group_entry [dict create name $prefix anchor $label row [$row getName] \
      x_um [spare_groups::um $start] y_um [spare_groups::um $row_y] orient [$row getOrient] \
      farthest_um [spare_groups::um $farthest] cells $cells]
    lappend groups $group_entry
    utl::report [format "spares: %s %d cells in %s %s at %s..%s %s um, for %s, farthest gate %s um from its nearest anchor" \
      $prefix [llength $cells] [$row getName] [$row getOrient] [spare_groups::um $start] \
      [spare_groups::um [expr {$start + $width}]] [spare_groups::um $row_y] $label \
      [spare_groups::um $farthest]]
    incr group
  }
  utl::report [format "spares: %d groups spare_g%02d to spare_g%02d, %d gates within %s um of the anchors" \
    [llength $groups] $next [expr {$group - 1}] $within [spare_groups::um $reach]]

  # table
  if {$report ne ""} {
    set stream [open $report w]
    puts $stream "group,anchor,cell,master,x_um,y_um,nearest_anchor,distance_um"
    foreach group_entry $groups {
      foreach cell [dict get $group_entry cells] {
        puts $stream [join [concat [dict get $group_entry name] [dict get $group_entry anchor] $cell] ,]
      }
    }
    close $stream
  }
  set ::spare_groups_added $groups
  return $groups
}
