# srp_part pins: one group on the spine (east) edge, beside the lane array
# Every third M4 track carries a pin, from just north of the macro block upwards.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_east [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]
source $::env(PART_FLOW)/pin_order.tcl

set track_offset 0.012
set track_pitch 0.048
set pitch [expr {3 * $track_pitch}]

# The group starts 1 um north of the macro block's top edge.
set block_north 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set block_north [expr {max($block_north, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set start [expr {$block_north + 1.0}]
set first_track [expr {int(ceil(($start - $track_offset) / $track_pitch))}]
set y [expr {$track_offset + $first_track * $track_pitch}]

set pins [ordered_pins $block $pin_order]
set last [expr {$y + ([llength $pins] - 1) * $pitch}]
if {$last > $die_north - 1.0} {
  error "pins: [llength $pins] pins from y $y reach $last, past the north end of the edge"
}
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_east $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "pins: [llength $pins] on the east edge from y [format %.3f [expr {$last - ([llength $pins] - 1) * $pitch}]] to [format %.3f $last]"
