# Partition clock trunk and the register tree's root delay
#
# The tree builder reaches each partition's clock pin early by the latency in the partition's
# view, so the partitions set the whole tree's insertion delay: every top register is padded to
# the partitions' pin arrival plus their own latency. In release 1.2 the builder's fastest way to
# the partitions' pins took 247 ps at SS (release 1.0: 210 to 240 ps), through shared trunk
# buffers of 50 to 57 ps a stage, and every top register came 29 ps later with it; the clock
# reference that the top's port delays count from moved from 488.5 ps to 522.1 ps.
#
# So the partitions' clock pins leave the clock net while the tree is built (partition_clocks_off,
# before the tree), and the builder balances the top's registers alone (368 to 421 ps). After
# the tree, a head buffer at the clock port drives one chain of inverters for each partition pin
# (partition_trunk_on), an even count each, the nearer chains padded after their first stage
# until their pins come within 10 ps of the farthest one. Then the register tree's root is
# delayed at the port (register_root_delay) until the mean clock arrival of the top's registers
# at SS reaches CLOCK_REFERENCE_TARGET; clock_reference_eco.tcl sets it on the routed database.
# partition_clocks.tcl then brings each partition's registers in step with the top registers on
# its ports at FF, as before.

set ::partition_clock_parts {u_part_nw u_part_sw u_part_ne u_part_se}

proc partition_clocks_off {} {
  set block [ord::get_db_block]
  set ::partition_clock_net ""
  foreach part $::partition_clock_parts {
    set pin [[$block findInst $part] findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock trunk: $part/clk is on no net"
    }
    if {$::partition_clock_net eq ""} {
      set ::partition_clock_net [$net getName]
    } elseif {[$net getName] ne $::partition_clock_net} {
      error "clock trunk: $part/clk is on [$net getName], not $::partition_clock_net"
    }
    $pin disconnect
  }
  if {[[$block findNet $::partition_clock_net] getBTerms] eq ""} {
    error "clock trunk: the partitions' clock net $::partition_clock_net is no port's"
  }
  utl::report "clock trunk: [llength $::partition_clock_parts] partition clock pins off $::partition_clock_net while the tree is built"
}

# Arrival of the rising clock edge at a pin at SS, the mean of early and late
proc trunk_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock trunk: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival of clk over the top's registers, partitions left out, at SS or at another scene
proc top_register_mean {{scene slow}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {[string match u_part_* [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count < 1000} {
    error "clock trunk: only $count top registers with a clk arrival"
  }
  return [expr {$sum / $count}]
}

proc trunk_point {x y} {
  return [list [format %.3f $x] [format %.3f $y]]
}

# Buffers that may pad a chain or delay the root, weakest first
set ::trunk_delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Insert buffers ahead of a load pin, at a place, until measure (a command) comes nearest to the
# target: as many as the first one's delay says, then each sized in turn, twice over, to the
# cell that brings the measure nearest. Returns the buffers made.
proc trunk_pad {load place target measure name} {
  set made {}
  set start [{*}$measure]
  if {$start >= $target - 2.0} {
    return $made
  }
  set middle BUFx4f_ASAP7_75t_R
  set inst [insert_buffer -buffer_cell $middle -load_pins $load -location $place \
    -buffer_name ${name}_0 -net_name ${name}_0]
  lappend made $inst
  estimate_parasitics -placement
  set step [expr {[{*}$measure] - $start}]
  if {$step <= 1.0} {
    error "clock trunk: a buffer ahead of $name moves it by [format %.1f $step] ps"
  }
  set count [expr {max(1, round(($target - $start) / $step))}]
  if {$count > 12} {
    error "clock trunk: $name needs $count buffers to reach [format %.1f $target] ps"
  }
  for {set k 1} {$k < $count} {incr k} {
    set load [get_pins -of_objects $inst -filter "direction==input"]
    set inst [insert_buffer -buffer_cell $middle -load_pins $load -location $place \
      -buffer_name ${name}_$k -net_name ${name}_$k]
    lappend made $inst
  }
  estimate_parasitics -placement
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $made {
      set best ""
      set best_gap 0
      foreach cell $::trunk_delay_cells {
        replace_cell $inst $cell
        estimate_parasitics -placement
        set gap [expr {abs([{*}$measure] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      replace_cell $inst $best
    }
  }
  estimate_parasitics -placement
  return $made
}

proc partition_trunk_on {} {
  set block [ord::get_db_block]
  set port_net [$block findNet $::partition_clock_net]
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set spacing $::env(CLOCK_TRUNK_SPACING)
  set cell $::env(CLOCK_TRUNK_CELL)
  set core [$block getCoreArea]
  set start_y [expr {min($port_y, [$core yMax] / 1000.0 - 2.0)}]

  # The register tree's root buffer, which the port drives
  set roots {}
  foreach iterm [$port_net getITerms] {
    lappend roots $iterm
  }
  if {[llength $roots] != 1} {
    error "clock trunk: the port net drives [llength $roots] pins, the tree's root alone expected"
  }
  set ::register_root_pin "[[[lindex $roots 0] getInst] getName]/[[[lindex $roots 0] getMTerm] getName]"

  # One buffer at the port drives the four chains.
  set head [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net $::partition_clock_net \
    -location [trunk_point $port_x $start_y] -buffer_name partition_trunk_head -net_name partition_trunk_head]
  # insert_buffer -net moves every load behind the new buffer: the register root goes back onto
  # the port's net.
  set head_net [[$head findITerm Y] getNet]
  set root_iterm [$block findITerm $::register_root_pin]
  $root_iterm disconnect
  $root_iterm connect $port_net

  # Each chain runs down the spine between the banks' columns (x 145 to 195 um) and across to
  # its pin, with an inverter every CLOCK_TRUNK_SPACING microns or less; the last stage stands
  # in the spine, clear of the banks and the slice regions, and drives the wire over them.
  set legs {u_part_nw {150 150} u_part_sw {150 148} u_part_ne {186 192} u_part_se {186 192}}
  set ::trunk_second {}
  set made [list $head]
  foreach {part leg} $legs {
    lassign $leg spine_x last_x
    set pin_box [[[$block findInst $part] findITerm clk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    set down [expr {abs($start_y - $pin_y) + abs($spine_x - $port_x)}]
    set length [expr {$down + abs($last_x - $spine_x)}]
    # an even count, so that a chain of inverters keeps the clock's sense
    set count [expr {max(2, int(ceil($length / $spacing)))}]
    incr count [expr {$count % 2}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
      set d [expr {$k * $length / double($count)}]
      if {$d <= $down} {
        lappend points [trunk_point $spine_x [expr {$start_y - max(0.0, $d - abs($spine_x - $port_x))}]]
      } else {
        lappend points [trunk_point [expr {$spine_x + ($last_x > $spine_x ? 1 : -1) * ($d - $down)}] $pin_y]
      }
    }
    [[$block findInst $part] findITerm clk] connect $head_net
    set loads [get_pins $part/clk]
    set index [llength $points]
    foreach point [lreverse $points] {
      incr index -1
      set inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads -location $point \
        -buffer_name ${part}_trunk_$index -net_name ${part}_trunk_$index]
      replace_cell $inst $cell
      lappend made $inst
      if {$index == 1} {
        # pads go ahead of the second stage, so that the head's net keeps its loads
        dict set ::trunk_second $part [list [get_pins -of_objects $inst -filter "direction==input"] $point]
      }
      set loads [get_pins -of_objects $inst -filter "direction==input"]
    }
    utl::report [format "clock trunk: %s, %d %s over %.0f um" $part $count $cell $length]
  }
  detailed_placement
  estimate_parasitics -placement

  # The chains to the nearer partitions are padded after their first stage, up to the farthest
  # one's arrival. A chain within 10 ps of it, half of what the smallest pad adds, stays.
  set arrivals {}
  foreach part $::partition_clock_parts {
    dict set arrivals $part [trunk_arrival [get_pins $part/clk]]
  }
  set farthest [tcl::mathfunc::max {*}[dict values $arrivals]]
  foreach part $::partition_clock_parts {
    if {[dict get $arrivals $part] >= $farthest - 10.0} {
      continue
    }
    lassign [dict get $::trunk_second $part] second place
    set pads [trunk_pad $second $place \
      $farthest [list trunk_arrival [get_pins $part/clk]] ${part}_trunk_pad]
    lappend made {*}$pads
    dict set arrivals $part [list [dict get $arrivals $part] [llength $pads]]
  }
  foreach part $::partition_clock_parts {
    lassign [dict get $arrivals $part] before pads
    utl::report [format "clock trunk: %s/clk at %.1f ps at SS, %d pad buffers, then %.1f ps (farthest %.1f)" \
      $part $before [expr {$pads eq "" ? 0 : $pads}] [trunk_arrival [get_pins $part/clk]] $farthest]
  }
  detailed_placement
  foreach inst $made {
    set_dont_touch $inst
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}

# A delay at the root moves every top register alike, so after one full count the mean follows
# one register's arrival.
proc root_mean {} {
  return [expr {$::root_mean_start + [trunk_arrival $::root_probe_pin] - $::root_probe_start}]
}

proc register_root_delay {} {
  set block [ord::get_db_block]
  set target $::env(CLOCK_REFERENCE_TARGET)
  set before [top_register_mean]
  set ::root_mean_start $before
  set ::root_probe_pin ""
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {![string match u_part_* [get_full_name $pin]]} {
      set ::root_probe_pin $pin
      break
    }
  }
  set ::root_probe_start [trunk_arrival $::root_probe_pin]
  set root [$block findITerm $::register_root_pin]
  set box [$root getBBox]
  set place [trunk_point [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set made [trunk_pad [get_pins $::register_root_pin] $place $target root_mean register_root_delay]
  detailed_placement
  foreach inst $made {
    set_dont_touch $inst
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  utl::report [format "clock trunk: top registers' mean clk arrival at SS %.1f ps, %d root delay buffers, then %.1f ps (target %.1f)" \
    $before [llength $made] [top_register_mean] $target]
}
