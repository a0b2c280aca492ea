# Partition clock pins in step with the top's port registers
# The tree builder reaches each partition's clock pin early by the latency in its view, but the
# partition's registers still came 20 to 60 ps ahead of the top registers on its ports at FF,
# which cost hold buffers on every partition output. Each partition's clock pin gets buffers
# until its registers are within a few ps of the mean of those top registers at FF.

set block [ord::get_db_block]
estimate_parasitics -placement

# the partition's own clock latency at FF, from its view: midway between the shortest and longest
# tree path at the third slew of the table
set latency ""
foreach library $::env(FAST_LIB_FILES) {
  if {[file tail $library] ne "srp_part_FF.lib"} {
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
    set latency [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
}
if {$latency eq ""} {
  error "partition clocks: no clock tree latency in the partition's FF view"
}
utl::report [format "Partition clock latency at FF from its view: %.1f ps" $latency]

# launch clock arrival of an instance's clock pin at FF, early, and the instances at the other
# end of paths through a pin
proc launch_arrival {inst} {
  with_output_to_variable text {
    report_checks -from [get_cells $inst] -path_delay min -corner fast -format full_clock_expanded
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
  set arrivals [lmap register $registers {launch_arrival $register}]
  set target [mean [lsearch -all -inline -not $arrivals {}]]

  # buffers onto the clock pin until the partition's registers reach the target
  set pin [[$block findInst $part] findITerm clk]
  set box [$pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set before [expr {[launch_arrival $part] + $latency}]
  set inside $before
  for {set added 0} {$added < 8 && $inside < $target - 4} {incr added} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $part/clk] -location $location \
      -buffer_name ${part}_clock_delay_$added -net_name ${part}_clock_delay_$added
    estimate_parasitics -placement
    set inside [expr {[launch_arrival $part] + $latency}]
  }
  utl::report [format "%s: port registers at %.1f ps at FF (%d), partition registers %.1f -> %.1f ps with %d buffers" \
    $part $target [llength $registers] $before $inside $added]
}
