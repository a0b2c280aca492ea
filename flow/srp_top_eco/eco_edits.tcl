# Release 1.1 logic edits of the 1.0 top's database
# The cones come from eco_netlist.py (ECO_CONES). The changed registers keep their cells and
# take their D pin from the new cone; the new registers are scan flops from the start, stitched
# into chains 0 to 2 and clocked by a leaf buffer of their own for each partition. Gates that
# drive nothing afterwards are removed.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

set eco_report {}
proc note {text} {
  global eco_report
  lappend eco_report $text
  utl::report "eco: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the 1.0 database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_edge_[incr ::edge_count]"]
    $iterm connect $net
  }
  return $net
}
set edge_count 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# new flops, as the scan twins of synthesis's flops
set cone_nets {}
set new_flops {}
foreach {name master} $eco_new_flops {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  set net [odb::dbNet_create $block "eco_q_[llength $new_flops]"]
  [$flop findITerm QN] connect $net
  lappend new_flops $flop
}
note "[llength $new_flops] new flops"

# cone cells
proc cone_net {name} {
  global cone_nets
  if {![dict exists $cone_nets $name]} {
    dict set cone_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $cone_nets $name]
}

proc source_net {kind what} {
  switch $kind {
    net {
      return [cone_net $what]
    }
    pin {
      return [pin_net {*}$what]
    }
    default {
      error "eco: a cone reads the port $what, which is not handled"
    }
  }
}

set cone_cells {}
foreach {name master pins} $eco_cone_cells {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set cell [odb::dbInst_create $block $cell_master $name]
  foreach {pin kind what} $pins {
    [$cell findITerm $pin] connect [source_net $kind $what]
  }
  lappend cone_cells $cell
}
note "[llength $cone_cells] cone cells"

# register inputs
set old_inputs {}
foreach {name kind what} $eco_register_inputs {
  set d [[find_inst $name] findITerm D]
  set old [$d getNet]
  if {$old ne "NULL"} {
    $d disconnect
    lappend old_inputs [$old getName]
  }
  $d connect [source_net $kind $what]
}

# dead gates
# Only what fed the old D pins can have lost its loads. A gate goes once none of its outputs
# has a load; sequential cells, blocks and clock tree cells stay.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending $old_inputs
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend pending [$input getName]
    }
  }
  lappend removed [$inst getName]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
note "[llength $removed] gates removed"
set stream [open $::env(ECO_REMOVED) w]
puts $stream [join [lsort $removed] \n]
close $stream

# places
# Each last_weight copy starts on its partition's pass count, in the spine, and the
# configuration bit on PASS_LIMIT; the legalizer then finds free sites nearby.
proc partner {name} {
  if {[regexp {^(g_part\\\[[0-3]\\\]\.u_sched)\.last_weight} $name -> scheduler]} {
    return "$scheduler.$::env(ECO_HOME_REGISTER)"
  }
  if {[string match {u_regs.stall_stop*} $name]} {
    return {u_regs.pass_limit\[0\]$_DFF_P_}
  }
  error "eco: no partner register for $name"
}
foreach flop $new_flops {
  $flop setLocation {*}[location [find_inst [partner [$flop getName]]]]
  $flop setPlacementStatus PLACED
}

# Cone cells are placed by repeated averaging over the cells they are wired to, with the 1.0
# cells and the new flops held. Nets from the ring registers and the resets reach all four
# partitions from the spine, so they pull no cell, and nor do cells east of ECO_CONE_EAST_EDGE:
# the channel between the east partitions, where the weight and decision registers sit, is
# full, and routing through it detoured every new net there by tens of microns. The cones
# stay beside their own partition's codeword registers in the spine, and repair puts repeaters
# on the long nets.
proc shared_net {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [regexp {^u_(regs|reset)\.} [[$driver getInst] getName]]}]
}

set links {}
foreach cell $cone_cells {
  set others {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [shared_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell} {
        lappend others [$other getInst]
      }
    }
  }
  dict set links $cell $others
}
set east_edge [ord::microns_to_dbu $::env(ECO_CONE_EAST_EDGE)]
set places {}
foreach cell $cone_cells {
  foreach other [dict get $links $cell] {
    if {[$other isPlaced] && [lindex [location $other] 0] < $east_edge} {
      dict set places $other [location $other]
    }
  }
}
for {set sweep 0} {$sweep < 40} {incr sweep} {
  foreach cell $cone_cells {
    set x 0
    set y 0
    set count 0
    foreach other [dict get $links $cell] {
      if {[dict exists $places $other]} {
        lassign [dict get $places $other] ox oy
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
    }
    if {$count} {
      dict set places $cell [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
set unplaced 0
foreach cell $cone_cells {
  if {![dict exists $places $cell]} {
    incr unplaced
    continue
  }
  $cell setLocation {*}[lmap value [dict get $places $cell] {expr {int($value)}}]
  $cell setPlacementStatus PLACED
}
if {$unplaced} {
  error "eco: $unplaced cone cells are wired to no placed cell"
}

# scan
# Chains 0 to 2 are followed from their scan inputs, through hold and repair buffers, flop by
# flop. The weight copies, taken from south to north, go to chains 0, 1 and 2 in shares of 22,
# 21 and 21, and the configuration bit, which sits elsewhere, to chain 1, which keeps the chains
# balanced. Each share is one run of flops, in nearest-neighbour order, behind the chain's flop
# nearest to it, so a chain gets only two long links for it.
proc next_flop {net} {
  set queue [list $net]
  for {set step 0} {$step < [llength $queue] && $step < 4096} {incr step} {
    foreach iterm [[lindex $queue $step] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach iterm [[lindex $queue $step] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

set chain_flops {}
for {set chain 0} {$chain < 3} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set si [next_flop $net]] ne ""} {
    set flop [$si getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  note "chain $chain has [llength $members] flops in 1.0"
  dict set chain_flops $chain $members
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc by_place {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}
set cluster {}
set apart {}
foreach flop $new_flops {
  if {[string match {g_part*} [$flop getName]]} {
    lappend cluster $flop
  } else {
    lappend apart $flop
  }
}
set ordered [lsort -command by_place $cluster]
set runs [list 0 [lrange $ordered 0 21] 1 [lrange $ordered 22 42] 2 [lrange $ordered 43 end] 1 $apart]
set added {0 0 1 0 2 0}
foreach {chain share} $runs {
  set share_count [llength $share]
  set best ""
  foreach member [dict get $chain_flops $chain] {
    foreach flop $share {
      set gap [distance $member $flop]
      if {$best eq "" || $gap < $best_gap} {
        set best $member
        set best_gap $gap
      }
    }
  }
  set follower [next_flop [[$best findITerm QN] getNet]]
  if {$follower eq ""} {
    error "eco: no successor of [$best getName] in chain $chain"
  }
  set link [$follower getNet]
  $follower disconnect
  set scan_enable [[$best findITerm SE] getNet]
  set previous $best
  set length 0
  while {[llength $share]} {
    set next ""
    foreach flop $share {
      set gap [distance $previous $flop]
      if {$next eq "" || $gap < $next_gap} {
        set next $flop
        set next_gap $gap
      }
    }
    set share [lsearch -all -inline -not -exact $share $next]
    [$next findITerm SI] connect $link
    [$next findITerm SE] connect $scan_enable
    set link [[$next findITerm QN] getNet]
    incr length $next_gap
    set previous $next
    dict incr added $chain
  }
  $follower connect $link
  incr length [distance $previous [$follower getInst]]
  note "chain $chain gains $share_count flops behind [$best getName], [format %.1f [expr {$best_gap / 1000.0}]] um away; [format %.1f [expr {$length / 1000.0}]] um of links in all"
}

note "chains 0 to 2 gain [dict get $added 0], [dict get $added 1] and [dict get $added 2] flops"

# clock leaves
# Each partition's new flops hang from a leaf buffer of their own, a copy of the leaf of the
# pass count beside them, on that leaf's parent, as the banks do. No 1.0 leaf gains a load, so
# the weight registers and the syndrome port registers keep their clock. The configuration bit
# joins the leaf of PASS_LIMIT.
set leaves {}
foreach flop $new_flops {
  set name [$flop getName]
  if {[regexp {^g_part\\\[([0-3])\\\]} $name -> part]} {
    dict lappend leaves $part $flop
  } else {
    [$flop findITerm CLK] connect [pin_net {u_regs.pass_limit\[0\]$_DFF_P_} CLK]
    note "$name on the leaf of PASS_LIMIT"
  }
}
dict for {part flops} $leaves {
  set home_leaf [pin_net "g_part\\\[$part\\\].u_sched.$::env(ECO_HOME_REGISTER)" CLK]
  set leaf_driver [[driver_of $home_leaf] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "eco_clock_leaf_$part"]
  set net [odb::dbNet_create $block "eco_clock_leaf_${part}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
    lassign [location $flop] fx fy
    incr x $fx
    incr y $fy
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  note "eco_clock_leaf_$part ([[$leaf_driver getMaster] getName]) from [$parent getName], beside [$leaf_driver getName], drives [llength $flops] flops"
}
