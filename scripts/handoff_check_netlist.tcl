# Load-back of a hand-off netlist with its parasitics and one mode's constraints (CHECK_MODE), at
# the slow corner: the netlist must link, every driver with a load must have parasitics, and every
# query of the constraints must find its object

set name $::env(CHECK_NAME)
set dir $::env(CHECK_DIR)
set failures {}

# kit and blocks
# A block's abstract comes from the hand-off, never from the flow's own views.
set blocks [lmap lef $::env(CHECK_LEFS) {file tail $lef}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] ni $blocks} {
    read_lef $lef
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(CHECK_LIBS)] {
  read_liberty $lib
}

read_verilog $dir/$name.v
link_design $name

# parasitics of every RC corner
# A driver whose net has no load has no wire, so it is the only kind left without parasitics.
foreach spef [lsort [glob $dir/${name}_rc*.spef]] {
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "check: no count of unannotated drivers after [file tail $spef]"
  }
  set bare {}
  foreach word [split $text] {
    set pin [get_pins -quiet $word]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] || [llength $outputs]} {
        lappend bare $word
      }
    }
  }
  if {[llength $bare]} {
    lappend failures "[file tail $spef]: [llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
  }
  puts "check $name [file tail $spef]: $count drivers without parasitics, [llength $bare] of them with loads"
}

# constraints, with every query of the file counted while it is read
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::check_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $dir/${name}_$::env(CHECK_MODE).sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::check_$query ::$query
}
if {[llength $::unmatched]} {
  lappend failures "${name}_$::env(CHECK_MODE).sdc: [llength $::unmatched] queries match nothing, first\
    [lindex $::unmatched 0]"
}
if {![llength [all_clocks]]} {
  lappend failures "${name}_$::env(CHECK_MODE).sdc: no clocks"
}
if {![check_setup -verbose]} {
  lappend failures "${name}_$::env(CHECK_MODE).sdc: unconstrained endpoints or ports"
}
puts "check $name $::env(CHECK_MODE): [llength [all_clocks]] clocks"
report_worst_slack -max
report_worst_slack -min

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
