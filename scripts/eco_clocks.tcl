# Clock arrival at the syndrome and decision registers, the decision outputs' slack and the new
# flops' leaves, flat with the four partitions, one release and one corner a session

proc stop_input {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST
    FLAT_PART_SPEF FLAT_SOURCES FLAT_CLOCKS PROJECT_ROOT ECO_CLOCKS_RELEASE} {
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

puts "ECO clocks of release $::env(ECO_CLOCKS_RELEASE), corner $corner"
puts "Sources: $::env(FLAT_SOURCES)"

# libraries, netlists and parasitics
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
# registers, as in flat timing, so that both releases are timed against the same kind of
# reference.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)

proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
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
    set value [clock_arrival $pin $clock]
    if {$value eq ""} {
      stop_input "no clock arrival at $name"
    }
    dict set latencies $name $value
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set best ""
  dict for {name latency} $latencies {
    if {$best eq "" || abs($latency - $mean) < $best_gap} {
      set best $name
      set best_gap [expr {abs($latency - $mean)}]
    }
  }
  puts [format "REFERENCE %s %s %.1f mean %.1f" $clock $best [dict get $latencies $best] $mean]
  return [list -clock $clock -reference_pin [get_pins $best]]
}

cd $::env(PROJECT_ROOT)
if {[catch {read_sdc $sdc} message]} {
  stop_input "constraints do not load: $message"
}
set_propagated_clock [all_clocks]

# registers by group
# Escaped names with brackets don't pass through get_pins' patterns, so the top's register clock
# pins are sorted by their full names.
set groups {
  syndrome {^g_part\[(\d)\]\.u_sched\.(weight\[\d+\]|weight_valid|syn_ready)\$}
  decision {^g_part\[(\d)\]\.u_sched\.(dec_valid|dec_code\[\d+\])\$}
  last_weight {^g_part\[(\d)\]\.u_sched\.last_weight\[\d+\]\$}
  stall_stop {^u_regs\.(stall_stop)\$}
  pass_limit {^u_regs\.(pass_limit)\[\d+\]\$}
}
set members {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name -> where]} {
      dict lappend members [list $group $where] $pin
    }
  }
}

# clock leaf of a register: the cell that drives its clock pin
proc leaf_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return "-"
  }
  return [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]]
}

puts "SECTION registers"
foreach key [lsort [dict keys $members]] {
  lassign $key group where
  set values {}
  set leaves {}
  foreach pin [dict get $members $key] {
    set value [clock_arrival $pin clk]
    if {$value eq ""} {
      stop_input "no clk arrival at [get_full_name $pin]"
    }
    lappend values $value
    set leaf [leaf_of $pin]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  set sorted [lsort -real $values]
  puts [format "REGISTERS %s %s %d %.1f %.1f %.1f %s" $group $where [llength $values] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] [join $leaves ,]]
}
puts "END registers"

# mean arrival at the registers of every leaf of clk
set by_leaf {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set name [get_full_name $pin]
  if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
    continue
  }
  set value [clock_arrival $pin clk]
  if {$value ne ""} {
    dict lappend by_leaf [leaf_of $pin] $value
  }
}
puts "SECTION leaves"
dict for {leaf values} $by_leaf {
  puts [format "LEAF %s %d %.1f" $leaf [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts "END leaves"

# worst slack of each partition's decision and syndrome ready outputs, and of its syndrome inputs
puts "SECTION ports"
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  foreach index {0 1 2 3} {
    foreach {kind way pattern} [list decision -to "dec${index}_*" ready -to "syn${index}_ready" \
        inputs -from "syn${index}_weight* syn${index}_valid"] {
      set ports [get_ports $pattern]
      set worst ""
      set endpoint ""
      foreach end [find_timing_paths -path_delay $side $way $ports -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
      if {$worst eq ""} {
        stop_input "no $side path to $pattern"
      }
      puts [format "PORTS %s %s %d %.1f %s" [dict get {max setup min hold} $side] $kind $index $worst $endpoint]
    }
  }
}
puts "END ports"

# worst setup path to each partition's decision outputs
if {$corner eq "SS"} {
  foreach index {0 1 2 3} {
    report_checks -path_delay max -to [get_ports dec${index}_*] -digits 1
  }
}
exit 0
