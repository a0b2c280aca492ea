# Spare flops and the clock tree
# Left on the clock net, the 19 spare flops of the partition took the tree builder from 253 leaves
# to 317, mostly small ones, and from 358 clock buffers to 424; the registers' hold buffers rose
# from 1,020 to 1,379 with the wider skew between leaves. So the spare flops leave the clock net
# while the tree is built and each is then hung on the nearest leaf of clk's own tree, where the
# tree clocks it like the flops beside it.

proc spares_clock_off {} {
  set block [ord::get_db_block]
  set ::spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_g*_flop [$inst getName]]} {
      [$inst findITerm CLK] disconnect
      lappend ::spare_flops [$inst getName]
    }
  }
  utl::report "spares: [llength $::spare_flops] spare flops off the clock net while the tree is built"
}

# The clock port behind a net, through buffers and inverters only
proc spares_tree_source {net} {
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

proc spares_clock_on {} {
  set block [ord::get_db_block]
  if {![info exists ::spare_flops] || ![llength $::spare_flops]} {
    error "spares: no spare flops were taken off the clock net"
  }

  # leaves of clk's own tree, each at its driver
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g*_flop [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    if {[spares_tree_source $net] ne "clk"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [[$iterm getInst] getLocation]
      }
    }
  }
  if {![dict size $leaves]} {
    error "spares: no leaf of clk's own tree"
  }

  foreach name $::spare_flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {net place} $leaves {
      lassign $place leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm CLK] connect [$block findNet $best]
  }
  utl::report "spares: [llength $::spare_flops] spare flops hung on the nearest leaves of clk"
}
