# Clock arrival at SS of every flop and latch on clk, flat with the four partitions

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

puts "Clock arrivals of srp_top on clk, flat, corner SS"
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
foreach name $partitions {
  if {![llength [get_cells -quiet $name]]} {
    stop_input "no partition instance $name"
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

# constraints, with scan_en held low as in sign-off
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
cd $::env(PROJECT_ROOT)
if {[catch {read_sdc $sdc} message]} {
  stop_input "constraints do not load: $message"
}
set_propagated_clock [all_clocks]

# arrival at every register
# The arrival of clk's rising edge at the clock pin is the mean of its early and late arrival, as
# in the clock check. A lockup latch opens on the falling edge, but its pin sees the same tree.
# Macros and clock gates are left out.
set counts {flop 0 latch 0}
foreach kind {flop latch} {
  set option [dict get {flop -edge_triggered latch -level_sensitive} $kind]
  foreach pin [all_registers -clock_pins -clock clk $option] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text {report_arrival $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      stop_input "no clk arrival at [get_full_name $pin]"
    }
    puts [format "ARRIVAL %s %s %.2f" [get_full_name $cell] $kind [expr {($early + $late) / 2.0}]]
    dict incr counts $kind
  }
}
set total [expr {[dict get $counts flop] + [dict get $counts latch]}]
if {!$total} {
  stop_input "no register on clk"
}
puts "arrivals: $total registers on clk ([dict get $counts flop] flops, [dict get $counts latch] latches)"
exit 0
