# srp_top pins by edge, beside the logic that each group serves

set block [ord::get_db_block]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^(${pattern})(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return $names
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

lassign [macro_box u_part_nw] - north_y spine_left north_top
lassign [macro_box u_part_sw] - south_y - south_top
lassign [macro_box u_part_ne] spine_right
set channel_mid [expr {($south_top + $north_y) / 2}]

# The partitions' pins are in the north part of each copy, beside the lane array, so streams and
# LLR ports enter and leave the die level with them and run straight over the partitions on M6.
set north_band [span [expr {$north_y + 0.45 * ($north_top - $north_y)}] [expr {$north_top - 2}]]
set south_band [span [expr {$south_y + 0.35 * ($south_top - $south_y)}] [expr {$south_top - 6}]]
set channel_band [span [expr {$channel_mid - 14}] [expr {$channel_mid + 14}]]

# west edge: channel streams of the north and south pairs, commands at the channel
set_io_pin_constraint -region left:$north_band \
  -pin_names [ports_matching {ch[0145]_data|ch[0145]_valid|ch[0145]_ready}]
set_io_pin_constraint -region left:$south_band \
  -pin_names [ports_matching {ch[2367]_data|ch[2367]_valid|ch[2367]_ready}]
set_io_pin_constraint -region left:$channel_band \
  -pin_names [ports_matching {cmd[0-7]_valid|cmd[0-7]_ready|cmd[0-7]_op|cmd[0-7]_pass}]

# east edge: LLR ports of the north and south pairs, weights and decisions at the channel
set_io_pin_constraint -region right:$north_band \
  -pin_names [ports_matching {llr[02]_data|llr[02]_valid|llr[02]_last|llr[02]_ready}]
set_io_pin_constraint -region right:$south_band \
  -pin_names [ports_matching {llr[13]_data|llr[13]_valid|llr[13]_last|llr[13]_ready}]
set_io_pin_constraint -region right:$channel_band \
  -pin_names [ports_matching {syn[0-3]_valid|syn[0-3]_ready|syn[0-3]_weight|dec[0-3]_valid|dec[0-3]_code}]

# north edge, over the spine: fill over the crossbar channel, clocks and resets at the middle,
# ring and scan over the slices
set spine_mid [expr {($spine_left + $spine_right) / 2}]
set_io_pin_constraint -region top:[span [expr {$spine_mid - 20}] [expr {$spine_mid + 20}]] \
  -pin_names [ports_matching {fill_valid|fill_ready|fill_addr|fill_data|fill_last}]
set_io_pin_constraint -region top:[span [expr {$spine_mid - 24}] [expr {$spine_mid + 24}]] \
  -pin_names [ports_matching {clk|ring_clk|rst_n|ring_rst_n}]
set_io_pin_constraint -region top:[span [expr {$spine_left + 2}] [expr {$spine_left + 24}]] \
  -pin_names [ports_matching {ring_in|ring_out}]
set_io_pin_constraint -region top:[span [expr {$spine_left + 2}] [expr {$spine_left + 24}]] \
  -pin_names [ports_matching {scan_en|scan_in|scan_out}]

# Release 1.0's pins
# The constraints above leave the pin placer free within each group, and with release 1.2's
# netlist it placed 1,386 of the 1,667 signal pins elsewhere in their groups than release 1.0
# did, which the hand-off check fails. So every signal pin is placed where release 1.0's hand-off
# abstract has it (TOP_PIN_REFERENCE, written by scripts/handoff_reference.py from the views of
# clean-4), with its layer and shape, and the placer places none.
if {[info exists ::env(TOP_PIN_REFERENCE)] && $::env(TOP_PIN_REFERENCE) ne ""} {
  set stream [open $::env(TOP_PIN_REFERENCE)]
  set placed 0
  while {[gets $stream line] >= 0} {
    if {![regexp {^pin (\S+) (INPUT|OUTPUT|INOUT) SIGNAL (M\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} \
        $line -> name direction layer x_low y_low x_high y_high]} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: reference pin $name is no port of the top"
    }
    # the shape as it stands, since place_pin rounds a pin's size (0.069 um to 0.070 um)
    set bterm [$block findBTerm $name]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    set units [$block getDefUnits]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
      [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $stream
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: $placed pins in $::env(TOP_PIN_REFERENCE), $signals signal ports"
  }
  utl::report "pins: $placed signal pins placed as in release 1.0"
}
