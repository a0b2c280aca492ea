# Flat timing of srp_top and its four partitions, one mode and one corner a session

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

foreach name {FLAT_CHECK FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_SOURCES FLAT_CLOCKS PROJECT_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
}
set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$check ni {timing budgets} || $corner ni {SS FF} || ($check eq "budgets" && $corner ne "SS")} {
  stop_input "check $check at corner $corner: timing at SS or FF, or budgets at SS"
}
set sdc $::env(PROJECT_ROOT)/constraints/srp_top_$mode.sdc
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_NETLIST) \
  $::env(FLAT_PART_SPEF) $sdc {*}$::env(FLAT_LIBERTY)]
if {$check eq "budgets"} {
  lappend inputs $::env(FLAT_POSITIONS)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop_input "missing or empty $file"
  }
}
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}

puts "Flat timing of srp_top, mode $mode, corner $corner, clocks $::env(FLAT_CLOCKS)"
puts "Sources: $::env(FLAT_SOURCES)"
if {[string match *estimate* $::env(FLAT_SOURCES)]} {
  puts "Note: a level without a SPEF yet is timed on the placement estimate of its parasitics."
}

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design srp_top]} {
  stop_input "srp_top does not link"
}

# Every leaf instance must have a timing view. An instance of a module that no netlist defines
# is left as an empty box, and so is a cell missing from the libraries.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    lappend unlinked "$name (no such instance)"
  }
}
puts "Unlinked instances: [llength $unlinked] [lrange $unlinked 0 9]"
if {[llength $unlinked]} {
  fail "link: [llength $unlinked] instances without a timing view"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(FLAT_PART_SPEF)
}

# A tie cell's net never switches, so no delay rides on it, and the placement estimate leaves
# such nets out. They are counted apart; every other loaded net must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set constant {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set driver [get_pins -quiet $pin]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pin]
  }
  if {![llength $driver]} {
    fail "annotation: unparsed line '$line'"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {![llength $loads] && ![llength $outputs]} {
    continue
  }
  if {[llength [get_pins -quiet $pin]] && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend constant $pin
  } else {
    lappend unannotated $pin
  }
}
puts "Unannotated loaded nets: [llength $unannotated] [lrange $unannotated 0 9]"
puts "Tie cell nets without parasitics: [llength $constant]"
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded nets unannotated"
}

# constraints
# The top's SDC names only top ports. Behind a clock tree the budgets count from the mean
# register arrival, which the SDC finds once the tree is marked as built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
# Port delays count from the top register nearest the mean clock arrival of the top's own
# registers, as when the top is timed alone with its partitions as blocks.
proc ::top_port_reference {clock} {
  global partitions
  if {$::env(FLAT_CLOCKS) ne "propagated"} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]
        || [lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
      continue
    }
    with_output_to_variable text {report_arrival $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "constraints: no clock arrival at $name"
      continue
    }
    dict set latencies $name [expr {($early + $late) / 2}]
  }
  if {![dict size $latencies]} {
    fail "constraints: no top register on $clock"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set best ""
  dict for {name latency} $latencies {
    if {$best eq "" || abs($latency - $mean) < $best_gap} {
      set best $name
      set best_gap [expr {abs($latency - $mean)}]
    }
  }
  puts [format "Port reference of %s: %s, clock arrival %.1f ps, top mean %.1f ps" $clock $best \
    [dict get $latencies $best] $mean]
  return [list -clock $clock -reference_pin [get_pins $best]]
}

# The layout flow's switch that frees scan_en must not reach a mode of sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)
cd $::env(PROJECT_ROOT)
read_sdc $sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The partition's LLR buffer macros have a typical view only. Its own constraints give them
# twice the usual derate, which the top's SDC can't, since it names no partition cell.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "Extra constraints: $::env(FLAT_EXTRA_SDC)"
  source $::env(FLAT_EXTRA_SDC)
}

proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %+.0f $value]
}

# pins of each partition copy, clocks and the tied part_id aside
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

# path ends: {slack startpoint endpoint}
proc path_summary {ends} {
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

if {$check eq "timing"} {
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach side $sides {
    set name [dict get {max setup min hold} $side]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "$name: no constrained path found"
      continue
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "RESULT %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $name $worst $total]
    if {$worst < 0} {
      fail [format "%s: worst slack %.1f ps, total %.1f ps" $name $worst $total]
    }
  }

  # worst paths
  foreach side $sides {
    puts "\nWorst [dict get {max setup min hold} $side] endpoints"
    report_checks -path_delay $side -group_path_count 10 -format end
    report_checks -path_delay $side -fields {fanout cap slew} -digits 1
  }

  # worst path through each partition boundary
  foreach side $sides {
    set name [dict get {max setup min hold} $side]
    puts "\nWorst $name path through each partition boundary"
    foreach part $partitions {
      set pins [boundary_pins $part]
      set summary [path_summary [find_timing_paths -path_delay $side -through $pins]]
      if {![llength $summary]} {
        fail "$name: no path through the pins of $part"
        continue
      }
      lassign $summary slack from to
      puts [format "BOUNDARY %s %s %s ps from %s to %s" $name $part [format_ps $slack] $from $to]
    }
    foreach part $partitions {
      report_checks -path_delay $side -through [boundary_pins $part] -digits 1
    }
  }
}

if {$check eq "budgets"} {
  # Each partition keeps one set of budgets for every placement. Its side of a port path gets
  # the period less the outside share and the uncertainty, and the top's side the outside share.
  # The split is at the partition's pin, and the wire of the boundary net counts to the top. Both
  # sides count from the mean clock arrival at the registers of their own level.
  set uncertainty 33.0
  set periods [dict get {func {clk 1111 ring_clk 10000} shift {clk 10000 ring_clk 10000}} $mode]
  # group, port pattern, clock, outside share
  set groups {
    sense      {^sense[01]_(data|valid|ready)}   clk      0.55
    aggressor  {^agg_(req_valid|req_addr|data|phase)}   clk      0.45
    pass       {^pass_(valid|index|nbr|done)}    clk      0.45
    llr        {^llr_(data|valid|last|ready)}    clk      0.45
    reset      {^rst_n$}                         clk      0.45
    ring       {^ring_(in|out)\[}                ring_clk 0.70
    ring_reset {^ring_rst_n$}                    ring_clk 0.45
    scan       {^scan_(in|out)\[[0-2]\]}         clk      0.75
    scan_ring  {^scan_(in|out)\[3\]}             ring_clk 0.75
    scan_en    {^scan_en$}                       clk      0.45
  }
  # Case analysis holds scan_en in mode func alone. In mode shift it is timed as a core input,
  # since its tree must reach every scan flop, clock gate and macro enable within a shift cycle.
  set constant_ports [dict get {func {scan_en} shift {}} $mode]
  # The bank of a request is the one that the rotation gives in its cycle, which is w mod 8, so
  # the top never reads the three low address bits.
  set unread_ports {agg_req_addr[0] agg_req_addr[1] agg_req_addr[2]}

  # mean register clock arrival of the top and of each copy
  set means {}
  foreach clock {clk ring_clk} {
    set sums {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
      }
      set name [get_full_name $pin]
      set level top
      foreach part $partitions {
        if {[string match $part/* $name]} {
          set level $part
        }
      }
      if {$::env(FLAT_CLOCKS) eq "propagated"} {
        with_output_to_variable text {report_arrival $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          fail "budgets: no clock arrival at $name"
          continue
        }
        set latency [expr {($early + $late) / 2}]
      } else {
        set latency 0.0
      }
      dict lappend sums $level $latency
    }
    foreach level [concat top $partitions] {
      if {![dict exists $sums $level]} {
        fail "budgets: no $clock register in $level"
        dict set means $clock $level 0.0
        continue
      }
      set values [dict get $sums $level]
      dict set means $clock $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts [format "Mean %s arrival: top %.1f ps, %s" $clock [dict get $means $clock top] \
      [join [lmap part $partitions {format "%s %.1f" $part [dict get $means $clock $part]}] ", "]]
  }

  # split of the worst path through each pin
  set worst {}
  set pinless {}
  foreach part $partitions {
    foreach pin [boundary_pins $part] {
      set port [string range [get_full_name $pin] [string length $part/] end]
      if {$port in $constant_ports} {
        continue
      }
      set group ""
      foreach {name pattern clock share} $groups {
        if {[regexp $pattern $port]} {
          set group $name
          break
        }
      }
      if {$group eq ""} {
        fail "budgets: $part/$port is in no port group"
        continue
      }
      set period [dict get $periods $clock]
      set outside [expr {round($share * $period)}]
      set inside [expr {$period - $outside - $uncertainty}]
      set direction [get_property $pin direction]
      set ends [find_timing_paths -path_delay max -through $pin]
      if {![llength $ends]} {
        if {$port ni $unread_ports} {
          dict lappend pinless $group "$part/$port"
        }
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set names [lmap point $points {get_full_name [$point pin]}]
      set split -1
      for {set i 1} {$i < [llength $names]} {incr i} {
        set here [string match $part/* [lindex $names $i]]
        set before [string match $part/* [lindex $names $i-1]]
        if {$direction eq "input" && $here && !$before} {
          set split $i
        }
        if {$direction eq "output" && !$here && $before && $split < 0} {
          set split [expr {$i - 1}]
        }
      }
      if {$split < 0} {
        fail "budgets: the worst path through $part/$port does not cross its pin"
        continue
      }
      set point [lindex $points $split]
      set arrival [sta::time_sta_ui [$point arrival]]
      set required [sta::time_sta_ui [$point required]]
      set top_mean [dict get $means $clock top]
      set part_mean [dict get $means $clock $part]
      if {$direction eq "input"} {
        set top_slack [expr {$outside - ($arrival - $top_mean)}]
        set part_slack [expr {$required - $part_mean - $outside}]
      } else {
        set part_slack [expr {$inside - ($arrival - $part_mean)}]
        set top_slack [expr {$required - ($top_mean + $inside)}]
      }
      foreach side {part top} value [list $part_slack $top_slack] {
        set key [list $group $part $side]
        if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $port [lindex $names $split]]
        }
      }
      dict set budget $group [list $clock $share $inside $outside]
    }
  }

  puts "\nBudgets in mode $mode at $corner (ps): slack against the budget, partition side / top side"
  puts [format "%-10s %-8s %5s %6s %6s  %-16s %-16s %-16s %-16s" group clock share inside outside {*}$partitions]
  foreach {group pattern clock share} $groups {
    if {![dict exists $budget $group]} {
      puts [format "%-10s %-8s %4.0f%%  no timed path in this mode" $group $clock [expr {100 * $share}]]
      continue
    }
    lassign [dict get $budget $group] clock share inside outside
    set cells {}
    foreach part $partitions {
      set text "-"
      if {[dict exists $worst [list $group $part part]]} {
        set text "[format_ps [lindex [dict get $worst [list $group $part part]] 0]]/[format_ps [lindex [dict get $worst [list $group $part top]] 0]]"
      }
      lappend cells $text
    }
    puts [format "%-10s %-8s %4.0f%% %6.0f %6.0f  %-16s %-16s %-16s %-16s" $group $clock \
      [expr {100 * $share}] $inside $outside {*}$cells]
  }
  puts ""
  dict for {key entry} $worst {
    lassign $key group part side
    lassign $entry value port at
    set line [format "BUDGET %-10s %-9s %-4s %6s ps at %s (%s)" $group $part $side [format_ps $value] $port $at]
    puts $line
    if {$value < 0} {
      fail "budgets: $group $side side of $part misses by [format %.0f [expr {-$value}]] ps at $port"
    }
  }
  dict for {group pins} $pinless {
    fail "budgets: no timed path in mode $mode through [llength $pins] pins of $group: [lrange $pins 0 5]"
  }

  # Aggressor read from every bank (review finding R12): edge 2 to 3 from each bank to the
  # partition's select register, then edge 3 to 4 through agg_data to its aggressor input
  # register, with the farthest bank of each placement named.
  set channel [open $::env(FLAT_POSITIONS)]
  set positions [split [string trim [read $channel]] \n]
  close $channel
  set banks {}
  set pin_centers {}
  foreach entry $positions {
    lassign $entry kind name x y
    if {$kind eq "bank"} {
      dict set banks $name [list $x $y]
    } else {
      dict set pin_centers $name [list $x $y]
    }
  }
  if {[dict size $banks] != 8} {
    fail "aggressor: [dict size $banks] bank positions, 8 expected"
  }
  # Escaped names with brackets don't pass through get_cells' patterns, so cells are looked up
  # by their full names.
  set cell_by_name {}
  foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[string match u_cache.g_* $name]} {
      dict set cell_by_name $name $cell
    }
  }
  proc cells_matching {cell_by_name pattern} {
    return [dict values [dict filter $cell_by_name key $pattern]]
  }
  puts "\nAggressor read, setup slack in mode $mode at $corner (ps)"
  puts [format "%-10s %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-14s %s" partition \
    bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 farthest agg_data]
  foreach part $partitions index {0 1 2 3} {
    set selects [cells_matching $cell_by_name "u_cache.g_part\\\[$index\\\].select_data*"]
    if {[llength $selects] != 128} {
      fail "aggressor: [llength $selects] select registers for $part, 128 expected"
      continue
    }
    set row {}
    set farthest ""
    set distance 0
    lassign [dict get $pin_centers $part] pin_x pin_y
    for {set bank 0} {$bank < 8} {incr bank} {
      set summary [path_summary [find_timing_paths -path_delay max \
        -from [dict get $cell_by_name "u_cache.g_bank\[$bank\].u_bank.u_ram"] -to $selects]]
      if {![llength $summary]} {
        fail "aggressor: no path from bank $bank to the select register of $part"
        lappend row "-"
        continue
      }
      set slack [lindex $summary 0]
      lappend row [format_ps $slack]
      if {$slack < 0} {
        fail "aggressor: bank $bank to the select register of $part misses by [format %.0f [expr {-$slack}]] ps"
      }
      lassign [dict get $banks $bank] bank_x bank_y
      set here [expr {abs($bank_x - $pin_x) + abs($bank_y - $pin_y)}]
      if {$here > $distance} {
        set distance $here
        set farthest $bank
      }
    }
    set data [path_summary [find_timing_paths -path_delay max -through [get_pins $part/agg_data*]]]
    set far_text [format "%s (%.0f um)" $farthest $distance]
    puts [format "%-10s %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-14s %s" $part {*}$row $far_text \
      [format_ps [lindex $data 0]]]
    if {[llength $data] && [lindex $data 0] < 0} {
      fail "aggressor: agg_data of $part misses by [format %.0f [expr {-[lindex $data 0]}]] ps"
    }
  }
  puts "\nFarthest bank to the select register of u_part_nw, then agg_data to its aggressor input register"
  set far_nw ""
  lassign [dict get $pin_centers u_part_nw] pin_x pin_y
  set distance 0
  dict for {bank position} $banks {
    lassign $position bank_x bank_y
    set here [expr {abs($bank_x - $pin_x) + abs($bank_y - $pin_y)}]
    if {$here > $distance} {
      set distance $here
      set far_nw $bank
    }
  }
  report_checks -path_delay max -from [dict get $cell_by_name "u_cache.g_bank\[$far_nw\].u_bank.u_ram"] \
    -to [cells_matching $cell_by_name "u_cache.g_part\\\[0\\\].select_data*"] -digits 1
  report_checks -path_delay max -through [get_pins u_part_nw/agg_data*] -digits 1
}

if {[llength $failures]} {
  puts "flat $check $mode $corner: [llength $failures] failed"
  exit 1
}
puts "flat $check $mode $corner: passed"
exit 0
