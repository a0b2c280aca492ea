# Hold buffers of a stage (REPORT_STAGE) of either level, grouped by where their paths start and
# end, with the clock arrivals at the fast corner on each side. Writes REPORTS_DIR/REPORT_STAGE_hold.rpt.
set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set top [expr {[$block getName] eq "srp_top"}]

proc hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# A lockup latch on a scan chain passes the previous flop's output on to the next scan input, so
# a path that ends at its data pin is a scan hop like one that ends at a scan input. Hold buffers
# may sit between the latch and that scan input.
proc lockup_latch {name kind} {
  if {![string match *latch* $kind]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[hold_cell [$load getInst]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return 0
}

# kind of a path's start or end, from the timer's names: the partitions' pins and the banks at
# the top, the LLR buffer macros in the partition
proc side_class {name kind pin side} {
  if {[string match *port* $kind]} {
    if {[string match scan* $name]} {
      return "scan port"
    }
    return "$side port"
  }
  if {$::top && [string match u_part_* $name]} {
    return [expr {$side eq "input" ? "partition output" : "partition input"}]
  }
  if {[string match *u_ram* $name]} {
    set macro [expr {$::top ? "bank" : "macro"}]
    return [expr {$side eq "input" ? "$macro output" : "$macro input"}]
  }
  if {$side eq "output" && ([string match */SI $pin] || [lockup_latch $name $kind])} {
    return "register scan input"
  }
  return [expr {$::top ? "top register" : "register"}]
}

# kind of a path's start or end, in parentheses after its name or, where the name is long, on
# the next line alone; never read across into the next line's own kind
proc point_kind {rest next} {
  set text [expr {[string first "(" $rest] >= 0 ? $rest : $next}]
  if {![regexp {^\s*\(([^()]*)\)} $text -> kind]} {
    error "hold table: no kind in '$rest' or '$next'"
  }
  return $kind
}

# start, end and the clock arrivals of the worst hold path through a pin
proc hold_path {pin} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay min -corner fast -format full_clock_expanded
  }
  set start ""
  set end ""
  set launch ""
  set capture ""
  set credit 0
  set last_pin ""
  set data_pin ""
  set slack ""
  set lines [split $text "\n"]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[regexp {^Startpoint: (\S+)(.*)} $line -> start rest]} {
      set start_kind [point_kind $rest $next]
    } elseif {[regexp {^Endpoint: (\S+)(.*)} $line -> end rest]} {
      set end_kind [point_kind $rest $next]
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] (\S+)/(CLK|clk) } $line -> time name]} {
      if {$data_pin eq ""} {
        set launch $time
      } else {
        set capture $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) } $line -> name]} {
      set last_pin $name
    } elseif {[string match *data\ arrival\ time* $line] && $data_pin eq ""} {
      set data_pin $last_pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    }
  }
  if {$start eq "" || $end eq "" || $slack eq ""} {
    error "hold table: no hold path through [get_full_name $pin]"
  }
  if {$capture ne ""} {
    set capture [expr {$capture + $credit}]
  }
  return [list [side_class $start $start_kind $start input] [side_class $end $end_kind $data_pin output] \
    $launch $capture $slack]
}

# each chain of hold buffers from its first cell
set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  incr total
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [hold_cell $driver]} {
    continue
  }

  # cells of the chain
  set queue [list $inst]
  set count 0
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr count
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [hold_cell [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }

  lassign [hold_path [get_pins [$inst getName]/A]] path_start path_end path_launch path_capture path_slack
  set key "$path_start -> $path_end"
  if {![dict exists $groups $key]} {
    dict set groups $key {buffers 0 chains 0 skew {} slack {}}
  }
  dict with groups $key {
    incr buffers $count
    incr chains
    if {$path_launch ne "" && $path_capture ne ""} {
      lappend skew [expr {$path_capture - $path_launch}]
    }
    lappend slack $path_slack
  }
}

proc mean {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

set report $::env(REPORTS_DIR)/${stage}_hold.rpt
set stream [open $report w]
puts $stream "Hold buffers at $stage: $total, in [tcl::mathop::+ {*}[lmap {key group} $groups {dict get $group chains}]] chains"
puts $stream "Capture minus launch clock arrival (pessimism credit taken) and hold slack after repair: mean over the chains, ps at FF."
if {$top} {
  puts $stream "A partition side counts at its clock pin, without the partition's own latency."
}
puts $stream [format "%-44s %8s %7s %9s %9s" "start -> end" "buffers" "chains" "capture" "slack"]
foreach key [lsort [dict keys $groups]] {
  dict with groups $key {
    puts $stream [format "%-44s %8d %7d %9s %9s" $key $buffers $chains [mean $skew] [mean $slack]]
  }
}
close $stream
puts [exec cat $report]
