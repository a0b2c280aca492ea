# After the tree: bank clock pins onto the register tree, then the common repair
set block [ord::get_db_block]

# The clock port behind a net, through buffers and inverters only, so that gated branches and
# the ring clock are never chosen.
proc tree_source {net} {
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
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaf nets of clk: the nets at register clock pins, with their driver's place
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {[tree_source $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict set leaves [$net getName] [list $x $y]
    }
  }
}
if {![dict size $leaves]} {
  error "post cts: no leaf net of clk found"
}

# Two levels up from a leaf: a bank hung there through a buffer of its own is clocked a little
# ahead of the leaf's registers, which its 50 ps hold time needs. On the leaf itself it came one
# buffer later than they did, which cost about four hold buffers on every bank input, and one
# level up it still came 28 ps late.
proc leaf_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

foreach name $::bank_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {net place} $leaves {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [leaf_parent [leaf_parent [$block findNet $best]]]
  $pin connect $parent

  # The bank's clock pin and its wire would slow the parent's edges past the 60 ps limit at the
  # typical corner, so the bank gets a buffer of its own.
  set index [regsub -all {\D} $name {}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name bank_clock_buffer_$index -net_name bank_clock_$index
  utl::report [format "Bank clock pin %s on net %s, two levels ahead of leaf %s, through its own buffer" \
    $name [$parent getName] $best]
}

# The partitions' own trunk, and the register tree's root delay to the clock reference
source $::env(TOP_FLOW)/clock_trunk.tcl
partition_trunk_on
register_root_delay

source $::env(TOP_FLOW)/partition_clocks.tcl
source $::env(COMMON_FLOW)/post_cts.tcl
