# srp_top scan chains 0 to 3, stitched by location after the first global placement
# Chains 0 to 2 take the clk flops in three equal parts of one serpentine through the spine and
# channels, chain 3 the ring_clk flops. The partitions' chains are wired to their ports in the
# RTL and are not touched here.

set block [ord::get_db_block]
# Every pin is placed by the floorplan (pins.tcl), so the flow skipped its placement without the
# pins; the spares and the chains need the cells' places, so that placement runs here.
if {[all_pins_placed]} {
  if {[catch {global_placement -skip_io -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)} message]} {
    error "scan stitch: first global placement failed: $message"
  }
}
source $::env(COMMON_FLOW)/spares.tcl

# The flop's clock port, followed back through clock gates, buffers and inverters.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc port_net {block name} {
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

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock, in serpentine order
# Bands 5.4 um high run across the die, west to east and back, so that neighbours in a chain are
# neighbours on the die.
set band 5.4
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {clk ring_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set row [expr {int([ord::dbu_to_microns $y] / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $along $inst]
}

proc serpentine {entries} {
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}

set core_flops [serpentine [dict get $flops clk]]
set ring_flops [serpentine [dict get $flops ring_clk]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $core_count / 3}]
  set last [expr {($chain + 1) * $core_count / 3 - 1}]
  lappend chains $chain [lrange $core_flops $first $last]
}
lappend chains 3 $ring_flops

# A chain must not end on a synchronizer's first stage, whose output is meant to settle for a
# whole cycle before it is used, so such a flop trades places with the one before it.
proc settle_end {members} {
  set end [lindex $members end]
  if {[llength $members] > 1 && [regexp {sync.*stage1} [$end getName]]} {
    set members [lreplace $members end-1 end $end [lindex $members end-1]]
  }
  return $members
}

# stitch
foreach {chain members} $chains {
  if {![llength $members]} {
    error "scan stitch: chain $chain has no flops"
  }
  set members [settle_end $members]
  set net [port_net $block "scan_in\[$chain\]"]
  set index 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }

  # The RTL ties the top's own scan outputs low. The tie is replaced by the chain's last flop.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $net
  utl::report "scan stitch: chain $chain with [llength $members] flops"
}
