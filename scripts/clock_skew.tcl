# Clock insertion delay and skew of srp_top with its four partitions, flat, at one corner

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc stop_input {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST
    FLAT_PART_SPEF FLAT_SOURCES FLAT_CLOCKS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} {
  stop_input "corner $corner: SS or FF"
}
if {$::env(FLAT_CLOCKS) ne "propagated"} {
  stop_input "clocks are $::env(FLAT_CLOCKS): both levels need a built clock tree"
}
set sdc $::env(PROJECT_ROOT)/constraints/srp_top_func.sdc
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_NETLIST) \
    $::env(FLAT_PART_SPEF) $sdc {*}$::env(FLAT_LIBERTY)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop_input "missing or empty $file"
  }
}
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}
set levels [concat top $partitions]

puts "Clock insertion and skew of srp_top, flat, corner $corner"
puts "Sources: $::env(FLAT_SOURCES)"

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    stop_input "corner $corner does not load: $message"
  }
}
if {[catch {
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design srp_top
} linked] || !$linked} {
  stop_input "srp_top does not link"
}

set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
foreach name $partitions {
  if {![llength [get_cells -quiet $name]]} {
    lappend unlinked "$name (no such instance)"
  }
}
if {[llength $unlinked]} {
  fail "link: [llength $unlinked] instances without a timing view: [lrange $unlinked 0 5]"
}

# parasitics
if {[catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $partitions {
    read_spef -path $name $::env(FLAT_PART_SPEF)
  }
} message]} {
  stop_input "parasitics do not load: $message"
}

# Every driver with a load must be annotated, tie cells aside, whose nets never switch.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    fail "parasitics: unparsed line '$line'"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    continue
  }
  if {[llength [get_pins -quiet $name]]
      && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded nets unannotated: [lrange $unannotated 0 5]"
}

# constraints
# Clock arrivals are the same in both modes, so the functional ones are read, with scan_en held
# low as in sign-off.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
cd $::env(PROJECT_ROOT)
if {[catch {read_sdc $sdc} message]} {
  stop_input "constraints do not load: $message"
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_EXTRA_SDC)] && $::env(CLOCK_EXTRA_SDC) ne ""} {
  puts "Extra constraints: $::env(CLOCK_EXTRA_SDC)"
  source $::env(CLOCK_EXTRA_SDC)
}

# Arrival of a clock's rising edge at a pin, as the mean of its early and late arrival, which the
# derates put evenly about the delay without them
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_of {name} {
  foreach part $::partitions {
    if {[string match $part/* $name]} {
      return $part
    }
  }
  return top
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# insertion delay and skew at every register
# Clock gates are left out, since they are on the tree rather than at its ends; macros are
# registers like the flops. The bounds are shares of the period (Specification, Clock tree).
set skew_share 0.10
set insertion_share 0.50
set arrival {}
foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set by_level {}
  set unclocked {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set value [clock_arrival $pin $clock]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name $cell]
    dict set arrival $clock $name $value
    dict lappend by_level [level_of $name] $value
  }
  if {[llength $unclocked]} {
    fail "$clock: no arrival at [llength $unclocked] register clock pins: [lrange $unclocked 0 5]"
  }
  if {![dict size $by_level]} {
    fail "$clock: no registers"
    continue
  }

  puts [format "\n%s, period %.0f ps, corner %s (ps)" $clock $period $corner]
  puts [format "%-10s %9s %8s %8s %8s %8s" level registers min mean max skew]
  foreach level $levels {
    if {![dict exists $by_level $level]} {
      fail "$clock: no registers in $level"
      continue
    }
    lassign [statistics [dict get $by_level $level]] count low mean high
    puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $level $count $low $mean $high [expr {$high - $low}]]
  }
  lassign [statistics [concat {*}[dict values $by_level]]] count low mean high
  set skew [expr {$high - $low}]
  puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" all $count $low $mean $high $skew]

  set skew_bound [expr {$skew_share * $period}]
  set insertion_bound [expr {$insertion_share * $period}]
  puts [format "CLOCK %s %s registers %d insertion min %.1f mean %.1f max %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)" \
    $clock $corner $count $low $mean $high $insertion_bound $skew $skew_bound]
  if {$high > $insertion_bound} {
    fail [format "insertion: %s reaches a register %.1f ps after its edge, over %.0f ps" $clock $high $insertion_bound]
  }
  if {$skew > $skew_bound} {
    fail [format "skew: %s spreads %.1f ps over every register, over %.0f ps" $clock $skew $skew_bound]
  }
}

# pairs across each partition's pins
# Each endpoint reached through a copy's pins is paired with the start of its worst setup and of
# its worst hold path. Skew is the capture register's arrival less the launch register's. Ports,
# clock gate enables and paths between the two clocks have no such pair.
proc boundary_pins {name} {
  set pins {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {![regexp {^(clk|ring_clk|part_id(\[\d\])?)$} $port]} {
      lappend pins $pin
    }
  }
  return $pins
}

set pair_share 0.05
puts [format "\nSkew of register pairs across each partition's pins, corner %s (ps): least and most" $corner]
puts [format "%-10s %-8s %-5s %7s %8s %8s" partition clock way pairs least most]
set worst {}
foreach part $partitions {
  set pairs {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -through [boundary_pins $part] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [get_property $end endpoint_clock]
      if {$clock in {"" NULL} || [get_full_name $clock] ne [get_full_name [get_property $end startpoint_clock]]} {
        continue
      }
      set clock [get_full_name $clock]
      if {$clock ni {clk ring_clk}} {
        continue
      }
      set from [get_cells -quiet -of_objects [get_property $end startpoint]]
      set to [get_cells -quiet -of_objects [get_property $end endpoint]]
      if {![llength $from] || ![llength $to]} {
        continue
      }
      set from [get_full_name $from]
      set to [get_full_name $to]
      if {![dict exists $arrival $clock $from] || ![dict exists $arrival $clock $to]} {
        continue
      }
      set way [expr {[level_of $to] eq $part ? "in" : "out"}]
      dict set pairs [list $clock $way] [list $from $to] \
        [expr {[dict get $arrival $clock $to] - [dict get $arrival $clock $from]}]
    }
  }
  foreach clock {clk ring_clk} {
    foreach way {in out} {
      set key [list $clock $way]
      if {![dict exists $pairs $key]} {
        puts [format "%-10s %-8s %-5s %7d" $part $clock $way 0]
        continue
      }
      set skews [dict get $pairs $key]
      set least ""
      set most ""
      dict for {pair value} $skews {
        if {$least eq "" || $value < [lindex $least 0]} {
          set least [list $value $pair]
        }
        if {$most eq "" || $value > [lindex $most 0]} {
          set most [list $value $pair]
        }
      }
      puts [format "%-10s %-8s %-5s %7d %+8.1f %+8.1f" $part $clock $way [dict size $skews] \
        [lindex $least 0] [lindex $most 0]]
      foreach entry [list $least $most] {
        set key [list $clock $part]
        if {![dict exists $worst $key] || abs([lindex $entry 0]) > abs([lindex [dict get $worst $key] 0])} {
          dict set worst $key [list {*}$entry $way]
        }
      }
    }
  }
}
puts ""
foreach clock {clk ring_clk} {
  set bound [expr {$pair_share * [get_property [get_clocks $clock] period]}]
  foreach part $partitions {
    if {![dict exists $worst [list $clock $part]]} {
      fail "pairs: no $clock register pair across the pins of $part"
      continue
    }
    lassign [dict get $worst [list $clock $part]] value pair way
    lassign $pair from to
    puts [format "PAIR %s %s %s worst %+.1f ps (at most %.0f either way), %s, from %s to %s" \
      $clock $corner $part $value $bound $way $from $to]
    if {abs($value) > $bound} {
      fail [format "pairs: %s registers across the pins of %s are clocked %.1f ps apart, over %.0f ps" \
        $clock $part [expr {abs($value)}] $bound]
    }
  }
}

if {[llength $failures]} {
  puts "clocks $corner: [llength $failures] failed"
  exit 1
}
puts "clocks $corner: passed"
exit 0
