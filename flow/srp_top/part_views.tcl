# Provisional srp_part views for the top: an abstract of the partition's latest layout and
# slow and fast timing views built from the partition's port budgets
# The top times its side of every partition port against exactly what the partition's constraints
# leave to it. The partition's own views replace these once its flow writes them.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set part_results $root/build/srp_part/results/asap7/srp_part/base
set views $root/build/srp_top/views
file mkdir $views

# latest partition layout
set layout ""
foreach name {3_place.odb 3_3_place_gp.odb 2_floorplan.odb 2_4_floorplan_pdn.odb 2_1_floorplan.odb} {
  if {[file exists $part_results/$name]} {
    set layout $part_results/$name
    break
  }
}
if {$layout eq ""} {
  error "part views: no floorplan of srp_part in $part_results"
}
puts "part views: abstract of $layout"

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_db $layout
write_abstract_lef -bloat_occupied_layers $views/srp_part.lef

# port budgets
# The partition's constraints are read in a separate interpreter that records clocks,
# uncertainty and port delays and ignores the rest.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

set reader [interp create]
$reader eval {
  set periods {}
  set setup_uncertainty 0
  set hold_uncertainty 0
  set delays {}
  proc unknown {args} { return "" }
  proc create_clock {args} {
    global periods
    dict set periods [lindex $args [expr {[lsearch $args -name] + 1}]] \
      [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {args} {
    global setup_uncertainty
    global hold_uncertainty
    if {"-setup" in $args} {
      set setup_uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]]
    }
    if {"-hold" in $args} {
      set hold_uncertainty [lindex $args [expr {[lsearch $args -hold] + 1}]]
    }
  }
  proc get_ports {patterns} {
    global port_names
    set found {}
    foreach pattern $patterns {
      set pattern [string map {\[ \\\[ \] \\\]} $pattern]
      foreach name $port_names {
        if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
          lappend found $name
        }
      }
    }
    return $found
  }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc record_delay {kind args} {
    global delays
    set clock ""
    set sides {min max}
    set positional {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { set clock [lindex $args [incr i]] }
        -reference_pin { incr i }
        -min { set sides min }
        -max { set sides max }
        default {
          if {![string match -* $word]} {
            lappend positional $word
          }
        }
      }
    }
    lassign $positional value ports
    foreach port $ports {
      foreach side $sides {
        dict set delays $port $side [list $kind $clock $value]
      }
    }
  }
  proc set_input_delay {args} { record_delay input {*}$args }
  proc set_output_delay {args} { record_delay output {*}$args }
  rename source tcl_source
  proc source {file} {
    if {![string match /opt/signoff/* $file]} {
      uplevel #0 [list tcl_source $file]
    }
  }
}
$reader eval [list set port_names [dict keys $ports]]
$reader eval [list cd $root]
$reader eval [list source constraints/srp_part_func.sdc]
set periods [$reader eval {set periods}]
set uncertainty [$reader eval {list $setup_uncertainty $hold_uncertainty}]
set delays [$reader eval {set delays}]
interp delete $reader

# Liberty
# Inputs get a setup time and outputs a clock-to-output delay of the period less the uncertainty
# and the share that the partition's constraints leave outside, so the top is timed against that
# share alone. The fast view keeps the same inputs and gives outputs the least delay that their
# minimum budget and the hold uncertainty allow.
proc bus_parts {name} {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

proc write_view {file corner ports periods uncertainty delays area} {
  set buses {}
  set singles {}
  dict for {name direction} $ports {
    lassign [bus_parts $name] base index
    if {$index eq ""} {
      lappend singles $name
    } else {
      dict lappend buses $base $index
    }
  }
  lassign [dict get {SS {0.63 100} FF {0.77 25}} $corner] volts celsius

  set out [open $file w]
  puts $out "library (srp_part_$corner) {"
  puts $out "  delay_model : table_lookup ;"
  puts $out "  time_unit : \"1ps\" ;"
  puts $out "  voltage_unit : \"1V\" ;"
  puts $out "  current_unit : \"1mA\" ;"
  puts $out "  leakage_power_unit : \"1nW\" ;"
  puts $out "  pulling_resistance_unit : \"1kohm\" ;"
  puts $out "  capacitive_load_unit (1, ff) ;"
  puts $out "  nom_process : 1 ;"
  puts $out "  nom_voltage : $volts ;"
  puts $out "  nom_temperature : $celsius ;"
  foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50
      output_threshold_pct_rise 50 output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10
      slew_lower_threshold_pct_fall 10 slew_upper_threshold_pct_rise 90
      slew_upper_threshold_pct_fall 90 default_max_transition 320} {
    puts $out "  $key : $value ;"
  }
  puts $out "  lu_table_template (load) {"
  puts $out "    variable_1 : total_output_net_capacitance ;"
  puts $out "    index_1 (\"1, 5, 20, 80\") ;"
  puts $out "  }"
  dict for {base indexes} $buses {
    set high [tcl::mathfunc::max {*}$indexes]
    set low [tcl::mathfunc::min {*}$indexes]
    puts $out "  type (${base}_bus) {"
    puts $out "    base_type : array ;"
    puts $out "    data_type : bit ;"
    puts $out "    bit_width : [expr {$high - $low + 1}] ;"
    puts $out "    bit_from : $high ;"
    puts $out "    bit_to : $low ;"
    puts $out "    downto : true ;"
    puts $out "  }"
  }
  puts $out "  cell (srp_part) {"
  puts $out "    area : $area ;"
  puts $out "    interface_timing : true ;"
  foreach name $singles {
    puts $out "    pin ($name) {"
    write_pin $out $name [dict get $ports $name] $corner $periods $uncertainty $delays
    puts $out "    }"
  }
  dict for {base indexes} $buses {
    set direction [dict get $ports "$base\[[lindex $indexes 0]\]"]
    puts $out "    bus ($base) {"
    puts $out "      bus_type : ${base}_bus ;"
    puts $out "      direction : $direction ;"
    foreach index [lsort -integer $indexes] {
      puts $out "      pin ($base\[$index\]) {"
      write_pin $out "$base\[$index\]" $direction $corner $periods $uncertainty $delays
      puts $out "      }"
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
}

proc write_pin {out name direction corner periods uncertainty delays} {
  puts $out "        direction : $direction ;"
  if {[dict exists $periods $name]} {
    puts $out "        clock : true ;"
    puts $out "        capacitance : 1.0 ;"
    return
  }
  if {![dict exists $delays $name max]} {
    error "part views: the partition's constraints give $name no delay"
  }
  lassign [dict get $delays $name max] kind clock outside
  set least [lindex [dict get $delays $name min] 2]
  lassign $uncertainty setup_uncertainty hold_uncertainty
  set inside [expr {[dict get $periods $clock] - $setup_uncertainty - $outside}]
  if {$direction eq "input"} {
    puts $out "        capacitance : 0.6 ;"
    foreach {type value} [list setup_rising $inside hold_rising $least] {
      puts $out "        timing () {"
      puts $out "          related_pin : \"$clock\" ;"
      puts $out "          timing_type : $type ;"
      puts $out "          rise_constraint (scalar) { values (\"$value\") ; }"
      puts $out "          fall_constraint (scalar) { values (\"$value\") ; }"
      puts $out "        }"
    }
  } else {
    set base [expr {$corner eq "SS" ? $inside : $least + $hold_uncertainty}]
    set delay [join [lmap load {1 5 20 80} {expr {$base + 1.5 * ($load - 1)}}] ", "]
    set slew [join [lmap load {1 5 20 80} {expr {12 + 2.0 * $load}}] ", "]
    puts $out "        max_capacitance : 80 ;"
    puts $out "        timing () {"
    puts $out "          related_pin : \"$clock\" ;"
    puts $out "          timing_type : rising_edge ;"
    foreach table {cell_rise cell_fall} {
      puts $out "          $table (load) { values (\"$delay\") ; }"
    }
    foreach table {rise_transition fall_transition} {
      puts $out "          $table (load) { values (\"$slew\") ; }"
    }
    puts $out "        }"
  }
}

set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
foreach corner {SS FF} {
  write_view $views/srp_part_$corner.lib $corner $ports $periods $uncertainty $delays $area
}
puts "part views: [dict size $ports] ports, clocks $periods, uncertainty $uncertainty"
