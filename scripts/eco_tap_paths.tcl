# Setup slack of the 1.2 paths through the driver of every 1.2 net that the ECO taps, on one
# layout (the 1.2 start or the ECO's final), for the run record. A path counts if no pin of it
# is on a new cell or on a spare flop that the ECO took; drivers that are such spare flops are
# left out, since their paths are new.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TAP_STAGE).odb $::env(TAP_STAGE).sdc
set_propagated_clock [all_clocks]
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(TAP_SPEF)
}

proc lines_of {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}
set new_cells [dict create]
foreach line [lines_of $::env(TAP_NEW_CELLS)] {
  dict set new_cells [lindex $line 0] 1
}
set taken [dict create]
foreach line [lrange [lines_of $::env(TAP_SPARES)] 1 end] {
  dict set taken [lindex [split $line ,] 0] 1
}
set taps [lines_of $::env(TAP_LIST)]
if {[lindex $taps 0] ne "net before_ps tapped_ps added_ps buffered buffered_ps" || ![dict size $new_cells]} {
  error "eco_tap_paths: $::env(TAP_LIST) is no tap report, or $::env(TAP_NEW_CELLS) is empty"
}

set out [open $::env(TAP_OUT) w]
foreach line [lrange $taps 1 end] {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "eco_tap_paths: no net $name in $::env(TAP_STAGE).odb"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  set driver_cell [get_full_name [get_cells -of_objects $driver]]
  if {[dict exists $taken $driver_cell]} {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![dict exists $new_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads $port
  }
  if {![llength $loads]} {
    continue
  }
  set found ""
  foreach path [find_timing_paths -through $driver -through $loads -path_delay max -group_path_count 40 \
      -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set old 1
    foreach point [get_property $path points] {
      set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $new_cells $cell] || [dict exists $taken $cell]} {
        set old 0
        break
      }
    }
    if {$old && ($found eq "" || [get_property $path slack] < $found)} {
      set found [get_property $path slack]
    }
  }
  if {$found eq ""} {
    puts $out "$name [get_full_name $driver] none"
    continue
  }
  puts $out "$name [get_full_name $driver] [format %.1f $found]"
}
close $out
