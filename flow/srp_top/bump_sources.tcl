# Supply sources for the top's IR analysis: points on the M9 straps under each bump pad
# Bumps of each rail sit on a 50 um grid, VDD from (25, 25) and VSS 25 um east of each VDD bump,
# and each pad is 16 um square. Every M9 strap of the pad's rail that crosses the pad gets a
# point every 4 um along it. Prints the [power] sources lines for the sign-off configuration.
# Run on a layout with the grid built (make srp_top-sources).

set pitch 50.0
set pad 16.0
set step 4.0

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# M9 straps by net, as {x_low x_high y_low y_high}
proc straps {block name} {
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [lmap dbu [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {ord::dbu_to_microns $dbu}]
      }
    }
  }
  return $found
}

foreach {name offset} {VDD 25.0 VSS 50.0} {
  set points {}
  set pads 0
  for {set x $offset} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y 25.0} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      set covered 0
      foreach strap [straps $block $name] {
        lassign $strap x_low x_high y_low y_high
        set center [expr {($x_low + $x_high) / 2}]
        if {abs($center - $x) > $pad / 2} {
          continue
        }
        for {set along [expr {$y - $pad / 2}]} {$along <= $y + $pad / 2} {set along [expr {$along + $step}]} {
          if {$along >= $y_low && $along <= $y_high} {
            lappend points [format {["M9", %.3f, %.3f]} $center $along]
            set covered 1
          }
        }
      }
      if {!$covered} {
        error "bump sources: the $name pad at ($x, $y) covers no $name strap on M9"
      }
      incr pads
    }
  }
  puts "# $name: $pads pads, [llength $points] points"
  puts "sources.$name = \[[join $points {, }]\]"
}
