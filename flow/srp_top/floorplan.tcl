# srp_top floorplan: partitions 2x2 around the spine, two bank columns facing the crossbar channel

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Positions snap to 0.432 um in x, a common multiple of the site and the M3 to M5 pitches, and
# to 0.048 um in y, the M4 pitch, so that every copy's pins fall on the top's tracks.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# partitions
# The partition's pins are on its east edge as drawn, so the west pair is placed R0 and the east
# pair MY. The north and south copies of a pair are separated by the plain 12 um channel.
lassign [master_size srp_part] part_width part_height
set part_master [[ord::get_db] findMaster srp_part]
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [[$mterm getBBox] xMax] != [$part_master getWidth]} {
    error "floorplan: partition pin [$mterm getName] is not on the east edge"
  }
}
set channel 12.0
set part_stack [expr {2 * $part_height + $channel}]
if {$part_stack > $core_ury - $core_lly + 0.01} {
  error "floorplan: two partitions and the channel ($part_stack um) exceed the core height"
}
set south_y [snap [expr {$core_lly + ($core_ury - $core_lly - $part_stack) / 2}] 0.048]
set north_y [expr {$south_y + $part_height + $channel}]
set west_x [snap $core_llx 0.432]
set east_x [expr {[snap [expr {$core_urx - $part_width}] 0.432] - 0.432}]

foreach {name x y orientation} [list \
    u_part_nw $west_x $north_y R0 \
    u_part_sw $west_x $south_y R0 \
    u_part_ne $east_x $north_y MY \
    u_part_se $east_x $south_y MY] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  place_fixed $inst $x $y $orientation
}

# spine
set spine_left [expr {$west_x + $part_width}]
set spine_right $east_x
set spine_width [expr {$spine_right - $spine_left}]
utl::report "Spine from [format %.3f $spine_left] to [format %.3f $spine_right] um, [format %.1f $spine_width] um wide"

# The rows left north and south of the partition stacks serve nothing on their side of the
# spine, so they are closed to the placer.
set north_top [expr {$north_y + $part_height}]
foreach {x0 x1} [list $core_llx $spine_left $spine_right $core_urx] {
  foreach {y0 y1} [list $core_lly $south_y $north_top $core_ury] {
    if {$y1 > $y0} {
      odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
  }
}

# bank columns
# Banks 0 to 3 form the west column and 4 to 7 the east one, bank 0 and 4 at the north end. The
# fakeram pins are on the macro's west edge, so the west column is mirrored to face east. The
# crossbar channel between the columns is centered on the spine, and each column on the channel
# between the partitions. The 1.08 um between banks is less than two row halos, so no row is
# left between them.
lassign [master_size fakeram_256x128] bank_width bank_height
set crossbar 50.0
set bank_gap 1.08
set west_bank_x [snap [expr {($spine_left + $spine_right - $crossbar) / 2 - $bank_width}] 0.432]
set east_bank_x [snap [expr {($spine_left + $spine_right + $crossbar) / 2}] 0.432]
set bank_stack [expr {4 * $bank_height + 3 * $bank_gap}]
set bank_top [expr {$north_y - $channel / 2 + $bank_stack / 2}]
if {$bank_top > $core_ury || $bank_top - $bank_stack < $core_lly} {
  error "floorplan: four banks ($bank_stack um) do not fit in the core height"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      error "floorplan: no bank number in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] banks found, 8 expected"
}

foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set row [expr {$index % 4}]
  set y [snap_down [expr {$bank_top - ($row + 1) * $bank_height - $row * $bank_gap}] 0.048]
  if {$index < 4} {
    place_fixed $inst $west_bank_x $y MY
  } else {
    place_fixed $inst $east_bank_x $y R0
  }
}

# Check where every macro ended up, since place_macro moves a copy onto the tracks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::report [format "%-40s %-16s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# scan flops
# The swap builds each flop anew, so it comes ahead of the group below.
source $::env(COMMON_FLOW)/scan_swap.tcl

# syndrome registers
# Weight and decision registers have 356 ps to and from their east-edge pins. Placed freely,
# the decision registers sit by the thresholds in the spine, 150 um from their pins, and keep
# only 67 ps of it, so they and the weight registers are held to the east end of the east
# channel, where the pins are.
set region_box [list [expr {$east_x + $part_width - 24.0}] [expr {$south_y + $part_height + 0.54}] \
  $core_urx [expr {$north_y - 0.54}]]
set region [odb::dbRegion_create $block syndrome_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region syndrome_registers]
set held 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_part\[\d\]\.u_sched\.(weight|weight_valid|syn_ready|dec_valid|dec_code)(\[\d+\])?\$} $name]} {
    $group addInst $inst
    incr held
  }
}
if {$held != 4 * 21} {
  error "floorplan: $held syndrome registers found, [expr {4 * 21}] expected"
}
