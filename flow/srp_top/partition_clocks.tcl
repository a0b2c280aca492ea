# Partition clock pins in step with the top's port registers
# The tree builder reaches each partition's clock pin early by the latency in its view, but the
# partition's registers still came 20 to 60 ps ahead of the top registers on its ports at FF,
# which cost hold buffers on every partition output. Each partition's clock pin gets buffers
# until its registers are within a few ps of the mean of those top registers at FF. A buffer
# adds about twice as much at SS, where it once put a partition 60 ps behind the top registers
# on its ports, so none is added that would leave the partition more than 10 ps late at SS.

set block [ord::get_db_block]
estimate_parasitics -placement

# the partition's own clock latency at a corner, from its view: midway between the shortest and
# longest tree path at the third slew of the table
proc view_latency {files view} {
  foreach library $files {
    if {[file tail $library] ne $view} {
      continue
    }
    set text [read [set stream [open $library]]]
    close $stream
    set start [string first {pin("clk")} $text]
    set values {}
    foreach type {min max} {
      set at [string first "timing_type : ${type}_clock_tree_path;" $text $start]
      if {$start >= 0 && $at >= 0 && [regexp -start $at {cell_rise\(\S+\) \{\s*values\("([^"]+)"\)} $text -> numbers]} {
        lappend values [lindex [split $numbers ,] 2]
      }
    }
    if {[llength $values] == 2} {
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  error "partition clocks: no clock tree latency in $view"
}
set latency(fast) [view_latency $::env(FAST_LIB_FILES) srp_part_FF.lib]
set latency(slow) [view_latency $::env(SLOW_LIB_FILES) srp_part_SS.lib]
utl::report [format "Partition clock latency from its views: %.1f ps at FF, %.1f ps at SS" $latency(fast) $latency(slow)]

# launch clock arrival of an instance's clock pin at a corner, early, and the instances at the
# other end of paths through a pin
proc launch_arrival {inst {corner fast}} {
  with_output_to_variable text {
    report_checks -from [get_cells $inst] -path_delay min -corner $corner -format full_clock_expanded
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] (\S+)/(CLK|clk) } $line -> time]} {
      return $time
    }
  }
  return ""
}

proc far_register {pin side} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay min -corner fast
  }
  if {[regexp "$side: (\\S+)" $text -> name] && ![string match u_part_* $name] && [llength [get_cells -quiet $name]]} {
    return $name
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach part {u_part_nw u_part_sw u_part_ne u_part_se} {
  set registers {}
  foreach pin [get_pins $part/*] {
    regsub {^[^/]+/} [get_full_name $pin] {} name
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_|part_id|ring_)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set register [far_register $pin Endpoint]
    } else {
      set register [far_register $pin Startpoint]
    }
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
    }
    if {[llength $registers] >= 48} {
      break
    }
  }
  if {[llength $registers] < 8} {
    error "partition clocks: only [llength $registers] top registers found on the ports of $part"
  }
  foreach corner {fast slow} {
    set arrivals [lmap register $registers {launch_arrival $register $corner}]
    set target($corner) [mean [lsearch -all -inline -not $arrivals {}]]
  }

  # buffers onto the clock pin until the partition's registers reach the target
  set pin [[$block findInst $part] findITerm clk]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  foreach corner {fast slow} {
    set inside($corner) [expr {[launch_arrival $part $corner] + $latency($corner)}]
  }
  set before $inside(fast)
  for {set added 0} {$added < 8 && $inside(fast) < $target(fast) - 4} {incr added} {
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $part/clk] \
      -location $location -buffer_name ${part}_clock_delay_$added -net_name ${part}_clock_delay_$added]
    estimate_parasitics -placement
    if {[launch_arrival $part slow] + $latency(slow) > $target(slow) + 10} {
      set feed [[$buffer findITerm A] getNet]
      set fed [[$buffer findITerm Y] getNet]
      $pin disconnect
      $pin connect $feed
      odb::dbInst_destroy [$block findInst [$buffer getName]]
      odb::dbNet_destroy $fed
      estimate_parasitics -placement
      break
    }
    foreach corner {fast slow} {
      set inside($corner) [expr {[launch_arrival $part $corner] + $latency($corner)}]
    }
  }
  utl::report [format "%s: port registers at %.1f ps at FF and %.1f at SS (%d), partition registers %.1f -> %.1f ps at FF and %.1f at SS with %d buffers" \
    $part $target(fast) $target(slow) [llength $registers] $before $inside(fast) $inside(slow) $added]
}
