# LLR buffer macros: four columns by two rows in the south-west corner of the core
# Columns face each other in pairs across the two read-modify-write channels. The west channel
# holds lanes 0 to 31 (u_lanes_low) and the east channel lanes 32 to 63 (u_lanes_high), each
# with the even macros on its west side and the odd ones on its east side. Row k holds macro k
# of each group (lanes 16k to 16k+15). The north row is flipped, so that the address, control
# and clock pins of both rows meet in the middle of the block.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site 0.054
set m4_pitch 0.048
set channel 12.0

# The macros' M4 obstructions are wide metal, which wants 0.072 um to the next one.
set apart 0.072

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_lanes_(low|high)\.g_macro\[([01])\]\.u_(even|odd)\.u_ram$} $name -> half row group]} {
    error "macro placement: unexpected macro $name"
  }
  dict set macros $half,$group,$row $inst
}
if {[dict size $macros] != 8} {
  error "macro placement: found [dict size $macros] LLR buffer macros, not 8"
}

set master [[dict get $macros low,even,0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# columns from west to east; MY turns the pins to the east edge
set column_a [snap_up $core_x $site]
set column_b [snap_up [expr {$column_a + $width + $channel}] $site]
set column_c [snap_up [expr {$column_b + $width + $apart}] $site]
set column_d [snap_up [expr {$column_c + $width + $channel}] $site]
set columns [list \
  low even $column_a MY \
  low odd $column_b R0 \
  high even $column_c MY \
  high odd $column_d R0]

# Pins sit 0.06 um above a multiple of 0.288 um in the macro, so the south row starts on a
# multiple of the M4 pitch and the flipped north row half a pitch off one.
set south_y [snap_up $core_y $m4_pitch]
set north_y [expr {[snap_up [expr {$south_y + $height + $apart - $m4_pitch / 2}] $m4_pitch] + $m4_pitch / 2}]

foreach {half group x orientation} $columns {
  set flipped [dict get {R0 MX MY R180} $orientation]
  foreach {row y turn} [list 0 $south_y $orientation 1 $north_y $flipped] {
    set inst [dict get $macros $half,$group,$row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $turn -exact
    $inst setPlacementStatus FIRM
  }
}

# The strip between the block and the spine edge carries the clock wire and nothing else. A
# soft blockage let the timing-driven placer and the port buffers in, so it is a hard one.
set block_east [expr {$column_d + $width}]
set block_north [expr {$north_y + $height}]
odb::dbBlockage_create $block [ord::microns_to_dbu $block_east] [$core yMin] [$core xMax] \
  [ord::microns_to_dbu $block_north]

# The wires of both channels leave through their north openings. A soft blockage over the top
# 12 um of each channel keeps the placer from packing logic there.
foreach {west east} [list $column_a $column_b $column_c $column_d] {
  set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$west + $width}]] \
    [ord::microns_to_dbu [expr {$block_north - 12.0}]] [ord::microns_to_dbu $east] \
    [ord::microns_to_dbu $block_north]]
  $mouth setSoft
}
