# Scan chains again, by clock leaf, once the tree is built and before hold repair
# Each chain keeps its flops and ports. The flops of one leaf follow each other, and at a change
# of leaf the chain goes on to a leaf that is clocked no later at FF, picked among the next
# SCAN_LEAF_WINDOW leaves in a serpentine over the leaves' middles. Where none of them is, it goes to the latest
# of them through a lockup latch, which is clocked by the leaf it leaves and open while that
# clock is low. Only scan inputs are moved.

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set window $::env(SCAN_LEAF_WINDOW)
# A leaf counts as no later only if it is SCAN_LEAF_GUARD ps ahead. Arrivals here come from
# placement estimates, which routing moved by up to 5.4 ps on a hop of the first top, but a
# guard of 2 ps took the partition from 19 lockups to 162, since many neighbouring leaves lie
# within 2 ps of each other, so it is 0.
set guard $::env(SCAN_LEAF_GUARD)
set_propagated_clock [all_clocks]

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan inputs that a net reaches, through buffers and inverter pairs
proc restitch_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[restitch_is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[restitch_scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# The pin that takes a chain's end to its scan_out port: the port itself, or the input of the
# first buffer of a run that serves the port alone. A buffer or inverter whose output also
# feeds the logic is left where it is, since moving its input would move the logic too.
proc restitch_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set pin $port
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan restitch: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![restitch_is_buffer $inst] || $loads != 1} {
      return [list $pin [restitch_source $net]]
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "scan restitch: scan_out\[$chain\] is behind too many buffers"
}

# The flop or latch behind a net, through buffers and inverters
proc restitch_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![restitch_is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc restitch_arrival {inst} {
  with_output_to_variable text {report_arrival -scene fast [$inst getName]/CLK}
  if {![regexp {\((clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "scan restitch: no clock arrival at [$inst getName]/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

proc restitch_output {block inst} {
  set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc restitch_first_stage {inst} {
  return [regexp {(^|\.)stage1(\[\d+\])?$} [string map {\\ {}} [$inst getName]]]
}

set lockups 0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
# The level's own chains 0 to 3; the top's later chains run through the partitions.
for {set chain 0} {$chain < 4} {incr chain} {
  # the chain as it stands, with old lockups dropped
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set members {}
  set head_net ""
  while 1 {
    set loads [restitch_scan_loads $net]
    if {![llength $loads]} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan restitch: chain $chain forks after [llength $members] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {$head_net eq ""} {
      set head_net [[lindex $loads 0] getNet]
    }
    if {![string match scan_lockup_* [$inst getName]]} {
      lappend members $inst
    }
    set net [restitch_output $block $inst]
    if {[llength $members] > 100000} {
      error "scan restitch: chain $chain loops"
    }
  }
  lassign [restitch_tail $block $chain] tail last
  if {$last ne [lindex $members end]} {
    error "scan restitch: chain $chain ends on [$last getName], not on its last flop"
  }

  # leaves, each with its flops, mean arrival and middle, in serpentine order of their middles
  # in bands SCAN_LEAF_BAND um high
  set flops {}
  set sums {}
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend flops $leaf $inst
    dict lappend sums $leaf [restitch_arrival $inst]
  }
  set band [ord::microns_to_dbu $::env(SCAN_LEAF_BAND)]
  set placed {}
  set leaf_arrival {}
  dict for {leaf insts} $flops {
    set values [dict get $sums $leaf]
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $insts]}]
    set row [expr {$y / [llength $insts] / $band}]
    lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  set leaves [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]

  # leaf order
  # From the next leaves of the serpentine, the latest one that is clocked at least the guard
  # ahead of the current leaf; failing that, the latest of them, through a lockup.
  set pending $leaves
  set order [list [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  set hops {}
  while {[llength $pending]} {
    set current [dict get $leaf_arrival [lindex $order end]]
    set best -1
    set latest -1
    set end [expr {min($window, [llength $pending]) - 1}]
    for {set index 0} {$index <= $end} {incr index} {
      set value [dict get $leaf_arrival [lindex $pending $index]]
      if {$value <= $current - $guard && ($best < 0 || $value > [dict get $leaf_arrival [lindex $pending $best]])} {
        set best $index
      }
      if {$latest < 0 || $value > [dict get $leaf_arrival [lindex $pending $latest]]} {
        set latest $index
      }
    }
    set lockup [expr {$best < 0}]
    set pick [expr {$lockup ? $latest : $best}]
    lappend order [lindex $pending $pick]
    lappend hops $lockup
    set pending [lreplace $pending $pick $pick]
  }

  # A chain must not end on a synchronizer's first stage, so such flops go to the front of the
  # last leaf.
  set last_leaf [lindex $order end]
  set settled {}
  set others {}
  foreach inst [dict get $flops $last_leaf] {
    if {[restitch_first_stage $inst]} {
      lappend settled $inst
    } else {
      lappend others $inst
    }
  }
  if {![llength $others]} {
    error "scan restitch: chain $chain ends on a leaf of synchronizer first stages only"
  }
  dict set flops $last_leaf [concat $settled $others]

  # Within a leaf each flop goes on to the nearest one left, from the flop nearest the one
  # before the leaf. A synchronizer's first stage is meant to feed its second stage alone for a
  # whole cycle, so it is never followed by a lockup latch either: where a leaf change through a
  # lockup would come right after one, the last other flop of the leaf is moved to the leaf's end.
  set sequence {}
  set lockup_after {}
  set here [[lindex $members 0] getLocation]
  foreach leaf $order hop [concat $hops 0] {
    set left [dict get $flops $leaf]
    set last_flop [expr {$leaf eq $last_leaf ? [lindex $left end] : ""}]
    if {$last_flop ne ""} {
      set left [lrange $left 0 end-1]
    }
    set begin [llength $sequence]
    while {[llength $left]} {
      lassign $here hx hy
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend sequence $inst
      set here [$inst getLocation]
      set left [lreplace $left $best $best]
    }
    if {$last_flop ne ""} {
      lappend sequence $last_flop
    }
    if {$hop && [restitch_first_stage [lindex $sequence end]]} {
      set moved -1
      for {set index [expr {[llength $sequence] - 1}]} {$index >= $begin} {incr index -1} {
        if {![restitch_first_stage [lindex $sequence $index]]} {
          set moved $index
          break
        }
      }
      if {$moved < 0} {
        error "scan restitch: chain $chain, leaf $leaf holds synchronizer first stages only"
      }
      set inst [lindex $sequence $moved]
      set sequence [concat [lreplace $sequence $moved $moved] [list $inst]]
    }
    if {$hop} {
      dict set lockup_after [[lindex $sequence end] getName] 1
    }
  }

  # old lockups go
  foreach inst [$block getInsts] {
    if {[string match "scan_lockup_${chain}_*" [$inst getName]]} {
      set q [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q ne "NULL" && ![llength [$q getITerms]] && ![llength [$q getBTerms]]} {
        odb::dbNet_destroy $q
      }
    }
  }

  # stitch
  set net $head_net
  set index 0
  set previous ""
  foreach inst $sequence {
    if {$previous ne "" && [dict exists $lockup_after [$previous getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
      [$latch findITerm VDD] connect $vdd
      [$latch findITerm VSS] connect $vss
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [restitch_output $block $latch]
      # beside the flop it follows, on whose leaf it is clocked, so that its clock wire is short
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      incr index
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [restitch_output $block $inst]
    set previous $inst
  }
  $tail disconnect
  $tail connect $net

  utl::report [format "scan restitch: chain %d, %d flops on %d leaves, %d lockups" \
    $chain [llength $sequence] [llength $order] [tcl::mathop::+ 0 {*}$hops]]
}

# Buffers that fed only scan inputs may now drive nothing.
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![restitch_is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::report "scan restitch: $lockups lockups in all, $removed buffers left without a load removed"
