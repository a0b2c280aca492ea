# Scan stitch by location, after a first global placement
# Chains 0 to 2 take the clk flops and chain 3 the ring_clk flops. Each chain runs from its
# scan_in port through SI/QN, so it inverts at every flop, to its scan_out port. Flops are taken
# in horizontal bands, east to west and back, and the clk sequence is cut into three chains of
# equal length. A chain never ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]

# The pins are placed, so the flow skipped this placement; the flops need places to be ordered.
if {[catch {global_placement -density $::env(PLACE_DENSITY)} message]} {
  error "scan stitch: first global placement failed: $message"
}
source $::env(COMMON_FLOW)/spares.tcl

proc stitch_clock_of {net} {
  # The clock port behind a flop's clock net, through clock gates and buffers.
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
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
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc stitch_is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[|\$|$)} [$inst getName]]
}

# scan flops by clock
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [stitch_clock_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock', neither clk nor ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Bands of 10 rows, from north to south; east to west in the first, then alternating.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc stitch_order {places band} {
  set bands {}
  foreach place $places {
    lassign $place x y inst
    dict lappend bands [expr {-($y / $band)}] $place
  }
  set order {}
  set west 0
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$west} {
      set row [lreverse $row]
    }
    foreach place $row {
      lappend order [lindex $place 2]
    }
    set west [expr {!$west}]
  }
  return $order
}

set core_order [stitch_order [dict get $flops clk] $band]
set ring_order [stitch_order [dict get $flops ring_clk] $band]
set count [llength $core_order]
set chains {}
for {set k 0} {$k < 3} {incr k} {
  set first [expr {$k * $count / 3}]
  set last [expr {($k + 1) * $count / 3 - 1}]
  lappend chains $k [lrange $core_order $first $last]
}
lappend chains 3 $ring_order

proc stitch_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

foreach {k chain} $chains {
  if {![llength $chain]} {
    error "scan stitch: chain $k has no flops"
  }

  # The last flop must not be a synchronizer's first stage: move the nearest other one to the end.
  set end [expr {[llength $chain] - 1}]
  for {set i $end} {$i >= 0 && [stitch_is_first_stage [lindex $chain $i]]} {incr i -1} {}
  if {$i < 0} {
    error "scan stitch: chain $k holds only synchronizer first stages"
  }
  if {$i != $end} {
    set flop [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $flop]]
  }

  # scan_in to the first SI, each QN to the next SI
  set previous [stitch_port_net $block scan_in\[$k\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; its tie cell goes, and the last QN drives the port through a buffer.
  set port [$block findBTerm scan_out\[$k\]]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan stitch: scan_out\[$k\] is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    $port disconnect
    odb::dbNet_destroy $tie_net
  }
  set out_net [odb::dbNet_create $block scan_out\[$k\]]
  $port connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $k, [llength $chain] flops"
}
