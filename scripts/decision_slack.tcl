# Setup slack of every decision output (dec*_valid, dec*_code) at SS in mode func, flat with the
# four partitions, as flat timing constrains them

proc stop_input {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SOURCES
    FLAT_CLOCKS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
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

puts "Decision outputs of srp_top, mode func, corner SS, clocks propagated"
puts "Sources: $::env(FLAT_SOURCES)"

# libraries, netlists and parasitics
foreach library $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    stop_input "$library does not load: $message"
  }
}
if {[catch {
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design srp_top
} linked] || !$linked} {
  stop_input "srp_top does not link"
}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    stop_input "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
  }
}
if {[catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach name $partitions {
    read_spef -path $name $::env(FLAT_PART_SPEF)
  }
} message]} {
  stop_input "parasitics do not load: $message"
}

# Tie cell nets aside, every loaded net must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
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
    stop_input "unparsed annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]
      && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  incr unannotated
}
if {$unannotated} {
  stop_input "$unannotated loaded nets unannotated"
}

# constraints
# Port delays count from the top register nearest the mean clock arrival of the top's own
# registers, as in flat timing. DECISION_CLOCK_REGISTER names a register for clk instead, so that
# two layouts can be held to one reference.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
set named ""
if {[info exists ::env(DECISION_CLOCK_REGISTER)] && $::env(DECISION_CLOCK_REGISTER) ne ""} {
  set named $::env(DECISION_CLOCK_REGISTER)
}

proc ::top_port_reference {clock} {
  set_propagated_clock [all_clocks]
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]
        || [lsearch -exact $::partitions [lindex [split $name /] 0]] >= 0} {
      continue
    }
    with_output_to_variable text {report_arrival $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      stop_input "no clock arrival at $name"
    }
    dict set latencies $name [expr {($early + $late) / 2}]
  }
  if {![dict size $latencies]} {
    stop_input "no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set best ""
  dict for {name latency} $latencies {
    if {$best eq "" || abs($latency - $mean) < $best_gap} {
      set best $name
      set best_gap [expr {abs($latency - $mean)}]
    }
  }
  if {$clock eq "clk" && $::named ne ""} {
    set pin $::named/CLK
    if {![dict exists $latencies $pin]} {
      stop_input "DECISION_CLOCK_REGISTER $::named is no top register on clk"
    }
    puts [format "Port reference of %s: %s, clock arrival %.1f ps, top mean %.1f ps, named by\
      DECISION_CLOCK_REGISTER (nearest the mean: %s, %.1f ps)" $clock $pin [dict get $latencies $pin] $mean \
      $best [dict get $latencies $best]]
    return [list -clock $clock -reference_pin [get_pins $pin]]
  }
  puts [format "Port reference of %s: %s, clock arrival %.1f ps, top mean %.1f ps" $clock $best \
    [dict get $latencies $best] $mean]
  return [list -clock $clock -reference_pin [get_pins $best]]
}

cd $::env(PROJECT_ROOT)
if {[catch {read_sdc $sdc} message]} {
  stop_input "constraints do not load: $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
if {[info exists ::env(DECISION_EXTRA_SDC)] && $::env(DECISION_EXTRA_SDC) ne ""} {
  puts "Extra constraints: $::env(DECISION_EXTRA_SDC)"
  if {[catch {source $::env(DECISION_EXTRA_SDC)} message]} {
    stop_input "extra constraints do not load: $message"
  }
}

# worst setup path to each decision output
set ports [lsort [lmap port [get_ports {dec*_valid dec*_code*}] {get_full_name $port}]]
if {[llength $ports] != 12} {
  stop_input "[llength $ports] decision outputs, 12 expected"
}
foreach port $ports {
  set ends [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop_input "no setup path to $port"
  }
  set end [lindex $ends 0]
  puts [format "SLACK %s %.1f ps from %s" $port [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
}

foreach index {0 1 2 3} {
  report_checks -path_delay max -to [get_ports dec${index}_*] -digits 1
}
puts "decision slack: [llength $ports] outputs"
exit 0
