# Scan order of one level after the clock tree: each chain traced from scan_in through SI/QN,
# lockup latches and buffers to scan_out, and every hop between clock leaves held to the leaves'
# arrivals at FF

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop_input {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {ORDER_ODB ORDER_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
}
if {![file readable $::env(ORDER_ODB)]} {
  stop_input "no database $::env(ORDER_ODB)"
}
set level $::env(ORDER_LEVEL)
set timing [expr {![info exists ::env(ORDER_WRITE_MEMBERS)]}]
if {$timing} {
  foreach name {ORDER_LIBERTY ORDER_SDC ORDER_PARASITICS PROJECT_ROOT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop_input "$name is not set"
    }
  }
  foreach file [concat $::env(ORDER_SDC) $::env(ORDER_LIBERTY)] {
    if {![file readable $file] || [file size $file] == 0} {
      stop_input "missing or empty $file"
    }
  }
  if {$::env(ORDER_PARASITICS) ne "estimate" && ![file readable $::env(ORDER_PARASITICS)]} {
    stop_input "parasitics are neither 'estimate' nor a readable SPEF: $::env(ORDER_PARASITICS)"
  }
}

# The bound is on hops onto a later leaf without a lockup, in each chain. The tolerance takes up
# the few picoseconds by which routing moves a leaf after the chains are stitched.
set bound [expr {[info exists ::env(ORDER_BOUND)] ? $::env(ORDER_BOUND) : 0}]
set tolerance [expr {[info exists ::env(ORDER_TOLERANCE)] ? $::env(ORDER_TOLERANCE) : 5.0}]
set balance 1

if {$timing} {
  foreach library $::env(ORDER_LIBERTY) {
    if {[catch {read_liberty $library} message]} {
      stop_input "$library does not load: $message"
    }
  }
}
read_db $::env(ORDER_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop_input "$::env(ORDER_ODB) holds [$block getName], not $level"
}

# chain elements
proc is_lockup {inst} {
  return [regexp {^DLLx\d+_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7_75t_} [[$inst getMaster] getName]]
}

# Scan loads of a net, through buffers and inverters: SI pins, lockup D pins, partition scan
# inputs and scan_out ports. Functional loads are passed over.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $inst $pin]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [is_lockup $inst]} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

proc element_name {element} {
  lassign $element kind object pin
  switch $kind {
    port {return $object}
    partition {return "[$object getName]/$pin"}
    default {return [$object getName]}
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# One chain from its scan_in port: a list of flops and lockups in order, or an error
proc trace_chain {block k flop_limit} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_in\[$k\] has no net"]
  }
  set net [$bterm getNet]
  set elements {}
  set where "scan_in\[$k\]"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [join [lmap load $loads {element_name $load}] ", "]
      return [list error "[llength $loads] scan loads after $where ([expr {$names eq "" ? "none" : $names}])"]
    }
    set load [lindex $loads 0]
    lassign $load kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out\[$k\]"} {
          return [list error "ends on $object, not scan_out\[$k\]"]
        }
        return [list ok $elements]
      }
      partition {
        # A partition's chain: its scan_out pin of the same index must lead to the port.
        set index [regsub {scan_in} $pin {scan_out}]
        lappend elements [list partition $object $pin]
        set net [output_net $object $index]
        set where "[$object getName]/$index"
        if {$net eq "NULL"} {
          return [list error "$where has no net"]
        }
      }
      flop {
        lappend elements [list flop $object]
        set net [output_net $object QN]
        set where [$object getName]
        if {$net eq "NULL"} {
          return [list error "$where has no QN net"]
        }
      }
      lockup {
        lappend elements [list lockup $object]
        set net [output_net $object Q]
        set where [$object getName]
        if {$net eq "NULL"} {
          return [list error "lockup $where has no Q net"]
        }
      }
    }
    if {[llength $elements] > $flop_limit} {
      return [list error "a loop after $where"]
    }
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    dict set scan_flops [$inst getName] 1
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count < 4} {
  stop_input "$level has $chain_count scan inputs, at least 4 wanted"
}

set chains {}
set broken {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_chain $block $k [expr {[dict size $scan_flops] + 100}]] status result
  if {$status eq "error"} {
    dict set broken $k $result
    continue
  }
  dict set chains $k $result
}

# membership
# A reference written from the placed database (before the re-stitch) lists each chain's flops;
# every chain must hold exactly those.
proc chain_flops {elements} {
  return [lmap element [lsearch -all -inline -index 0 $elements flop] {[lindex $element 1] getName}]
}

if {[info exists ::env(ORDER_WRITE_MEMBERS)]} {
  set channel [open $::env(ORDER_WRITE_MEMBERS) w]
  dict for {k elements} $chains {
    foreach name [chain_flops $elements] {
      puts $channel [list $k $name]
    }
  }
  close $channel
  dict for {k problem} $broken {
    verdict chain_$k 0 "broken, $problem"
  }
  puts "scan_order: members of [dict size $chains] chains written to $::env(ORDER_WRITE_MEMBERS)"
  exit [expr {$failures ? 1 : 0}]
}

if {[info exists ::env(ORDER_MEMBERS)]} {
  if {![file readable $::env(ORDER_MEMBERS)]} {
    stop_input "no chain members file $::env(ORDER_MEMBERS)"
  }
  set reference {}
  set channel [open $::env(ORDER_MEMBERS)]
  while {[gets $channel line] >= 0} {
    lassign $line k name
    dict lappend reference $k $name
  }
  close $channel
}
# timing at FF
set sdc [file normalize $::env(ORDER_SDC)]
set spef [expr {$::env(ORDER_PARASITICS) eq "estimate" ? "" : [file normalize $::env(ORDER_PARASITICS)]}]
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
if {[catch {read_sdc $sdc} message]} {
  stop_input "constraints do not load: $message"
}
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  if {[catch {read_spef $spef} message]} {
    stop_input "parasitics do not load: $message"
  }
  set parasitics $spef
}

puts "Scan order of $level at FF, clocks propagated"
puts "Database: $::env(ORDER_ODB)"
puts "Parasitics: $parasitics"
puts [format "Hops onto a leaf later by more than %.1f ps need a lockup; at most %d without one in a chain" \
  $tolerance $bound]

# Arrival of a clock's rising edge at a pin, the mean of its early and late arrival
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc chain_clock {k} {
  return [expr {$k == 3 ? "ring_clk" : "clk"}]
}

# leaves: the net at each member's CLK pin, and the mean arrival of its members
set leaf_of {}
set leaf_arrivals {}
set from_port {}
set foreign {}
dict for {k elements} $chains {
  if {$k > 3} {
    continue
  }
  set clock [chain_clock $k]
  foreach element [lsearch -all -inline -index 0 $elements flop] {
    set inst [lindex $element 1]
    set name [$inst getName]
    set net [output_net $inst CLK]
    if {$net eq "NULL"} {
      dict lappend foreign $k "$name (no clock net)"
      continue
    }
    set arrival [clock_arrival [get_pins $name/CLK] $clock]
    if {$arrival eq ""} {
      dict lappend foreign $k "$name (not on $clock)"
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend from_port $name
    }
    dict set leaf_of $name [$net getName]
    dict lappend leaf_arrivals [$net getName] $arrival
  }
}
# Before the tree every flop that no clock gate drives sits on the port's own net.
if {[llength $from_port]} {
  stop_input "[llength $from_port] chain flops clocked straight from a clock port, first [lindex $from_port 0]: no clock tree"
}

set leaf_arrival {}
dict for {net values} $leaf_arrivals {
  dict set leaf_arrival $net [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# hops

puts ""
puts [format "%-6s %-9s %6s %8s %7s %8s %6s %9s %13s %11s %10s" chain clock flops lockups leaves changes \
  later no_later later_lockup later_bare worst_bare]
set totals [dict create flops 0 lockups 0 changes 0 later 0 no_later 0 later_lockup 0 later_bare 0]
set lengths {}
set results {}
set bare_hops {}
for {set k 0} {$k < 4} {incr k} {
  if {![dict exists $chains $k]} {
    continue
  }
  set elements [dict get $chains $k]
  set clock [chain_clock $k]
  set counts [dict create flops 0 lockups 0 changes 0 later 0 no_later 0 later_lockup 0 \
    later_bare 0 unneeded 0 returns 0]
  set problems {}
  set worst ""
  set previous ""
  set pending {}
  set visited {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "partition"} {
      lappend problems "partition pin [element_name $element] on the level's own chain"
      continue
    }
    if {$kind eq "lockup"} {
      dict incr counts lockups
      lappend pending $inst
      continue
    }
    dict incr counts flops
    set name [$inst getName]
    if {![dict exists $leaf_of $name]} {
      set previous ""
      set pending {}
      continue
    }
    set leaf [dict get $leaf_of $name]
    if {$previous eq ""} {
      if {[llength $pending]} {
        lappend problems "lockup [[lindex $pending 0] getName] ahead of the first flop"
      }
      set pending {}
      dict set visited $leaf 1
      set previous $name
      continue
    }

    # A lockup is clocked from the launching flop's leaf and passes one hop.
    set from [dict get $leaf_of $previous]
    if {[llength $pending] > 1} {
      lappend problems "[llength $pending] lockups in series after $previous"
    }
    foreach latch $pending {
      set latch_net [output_net $latch CLK]
      if {$latch_net eq "NULL" || [$latch_net getName] ne $from} {
        lappend problems "lockup [$latch getName] clocked from [expr {$latch_net eq "NULL" ? "nothing" : [$latch_net getName]}], not from $from"
      }
    }
    if {$leaf ne $from} {
      dict incr counts changes
      if {[dict exists $visited $leaf]} {
        dict incr counts returns
      }
      dict set visited $leaf 1
      set step [expr {[dict get $leaf_arrival $leaf] - [dict get $leaf_arrival $from]}]
      if {$step > 0} {
        dict incr counts later
      }
      if {$step <= $tolerance} {
        dict incr counts no_later
        if {[llength $pending]} {
          dict incr counts unneeded
        }
      } elseif {[llength $pending]} {
        dict incr counts later_lockup
      } else {
        dict incr counts later_bare
        lappend bare_hops [format "chain %d from %s (%s, %.1f ps) to %s (%s, %.1f ps), %+.1f ps" $k $previous \
          $from [dict get $leaf_arrival $from] $name $leaf [dict get $leaf_arrival $leaf] $step]
        if {$worst eq "" || $step > [lindex $worst 0]} {
          set worst [list $step $previous $name]
        }
      }
    } elseif {[llength $pending]} {
      dict incr counts unneeded
    }
    set pending {}
    set previous $name
  }
  if {[llength $pending] && $previous ne ""} {
    foreach latch $pending {
      set latch_net [output_net $latch CLK]
      if {$latch_net eq "NULL" || [$latch_net getName] ne [dict get $leaf_of $previous]} {
        lappend problems "lockup [$latch getName] at the end not clocked from the last flop's leaf"
      }
    }
  }
  if {[dict exists $foreign $k]} {
    set list [dict get $foreign $k]
    lappend problems "[llength $list] flops not clocked by $clock, first [join [lrange $list 0 2] {, }]"
  }
  if {[info exists reference]} {
    set want [expr {[dict exists $reference $k] ? [dict get $reference $k] : {}}]
    set have [chain_flops $elements]
    set missing {}
    set added {}
    set have_set {}
    foreach name $have {
      dict set have_set $name 1
    }
    set want_set {}
    foreach name $want {
      dict set want_set $name 1
      if {![dict exists $have_set $name]} {
        lappend missing $name
      }
    }
    foreach name $have {
      if {![dict exists $want_set $name]} {
        lappend added $name
      }
    }
    if {[llength $missing]} {
      lappend problems "[llength $missing] flops of the placed chain missing, first [join [lrange $missing 0 1] { }]"
    }
    if {[llength $added]} {
      lappend problems "[llength $added] flops not on the placed chain, first [join [lrange $added 0 1] { }]"
    }
  }

  dict for {key value} $counts {
    if {[dict exists $totals $key]} {
      dict incr totals $key $value
    }
  }
  set leaves [llength [lsort -unique [lmap name [chain_flops $elements] {
    expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : "-"}}]]]
  set worst_text -
  if {$worst ne ""} {
    set worst_text [format "%+.1f" [lindex $worst 0]]
  }
  puts [format "%-6d %-9s %6d %8d %7d %8d %6d %9d %13d %11d %10s" $k $clock [dict get $counts flops] \
    [dict get $counts lockups] $leaves [dict get $counts changes] [dict get $counts later] \
    [dict get $counts no_later] \
    [dict get $counts later_lockup] [dict get $counts later_bare] $worst_text]
  if {$k < 3} {
    lappend lengths [dict get $counts flops]
  }
  dict set results $k [list $counts $problems $worst $leaves]
}
puts [format "(later: changes onto a later leaf by any amount; no_later: later by at most %.1f ps)" $tolerance]
puts ""

foreach hop $bare_hops {
  puts "BARE $hop"
}
puts ""

# verdicts
foreach k [lsort -integer [dict keys $broken]] {
  verdict chain_$k 0 "broken, [dict get $broken $k]"
}
dict for {k result} $results {
  lassign $result counts problems worst leaves
  set detail [format "%d flops on %s, %d lockups, %d leaves, %d leaf changes: %d onto a leaf no later, %d onto a later leaf through a lockup, %d onto a later leaf without one" \
    [dict get $counts flops] [chain_clock $k] [dict get $counts lockups] $leaves \
    [dict get $counts changes] [dict get $counts no_later] [dict get $counts later_lockup] \
    [dict get $counts later_bare]]
  if {$worst ne ""} {
    append detail [format " (at most %d, worst %+.1f ps from %s to %s)" $bound {*}$worst]
  }
  if {[dict get $counts unneeded]} {
    append detail ", [dict get $counts unneeded] lockups on hops that need none"
  }
  if {[dict get $counts returns]} {
    append detail ", [dict get $counts returns] changes back onto a leaf left before"
  }
  if {[llength $problems]} {
    append detail ", [join $problems {, }]"
  }
  verdict chain_$k [expr {![llength $problems] && [dict get $counts flops] > 0 && \
    [dict get $counts later_bare] <= $bound}] $detail
}

# Chains above 3 run through the partitions; scan_in[4 + 4p + k] enters chain k of one of them.
set through {}
for {set k 4} {$k < $chain_count} {incr k} {
  if {![dict exists $chains $k]} {
    continue
  }
  set elements [dict get $chains $k]
  set kinds [lmap element $elements {lindex $element 0}]
  set want "scan_in\[[expr {($k - 4) % 4}]\]"
  set ok [expr {$kinds eq {partition} && [lindex $elements 0 2] eq $want}]
  if {$ok} {
    dict lappend through [[lindex $elements 0 1] getName] $k
  }
  verdict chain_$k $ok "through [join [lmap element $elements {element_name $element}] {, }] ($want of a partition wanted)"
}
dict for {part list} $through {
  if {[llength $list] != 4 || [lindex $list 3] - [lindex $list 0] != 3 || ([lindex $list 0] - 4) % 4} {
    verdict partition_chains 0 "$part carries chains $list, four consecutive ones from 4 + 4p wanted"
  }
}

verdict chain_balance [expr {[llength $lengths] == 3 && \
  [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= $balance}] \
  "clk chains of [join $lengths {, }] flops, within $balance of each other"

set on_chains 0
set names {}
dict for {k elements} $chains {
  foreach name [chain_flops $elements] {
    dict set names $name 1
  }
}
set off {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $names $name]} {
    lappend off $name
  }
}
verdict chain_cover [expr {![llength $off]}] \
  "[dict size $names] of [dict size $scan_flops] scan flops on a chain[expr {[llength $off] ? ", first off [join [lrange $off 0 2] { }]" : ""}]"

puts [format "ORDER %s leaves %d flops %d lockups %d leaf_changes %d later %d no_later %d later_lockup %d later_bare %d" \
  $level [dict size $leaf_arrival] \
  {*}[lmap key {flops lockups changes later no_later later_lockup later_bare} {dict get $totals $key}]]
if {$failures} {
  puts "scan_order: $failures failed"
  exit 1
}
puts "scan_order: all passed"
exit 0
