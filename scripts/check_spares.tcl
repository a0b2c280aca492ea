# Spare cells of one level's final layout (SPARES_ODB): groups spare_gNN_<role> of gates with
# their inputs on the group's tie cell, no load and dont_touch, fixed on legal sites, and one scan
# flop each with D tied, on the clk tree, scan_en and a chain. Prints one line per check, the
# spare table, and exits 1 on any miss.

set failures 0
proc verdict {name problems detail} {
  global failures
  if {![llength $problems]} {
    puts "PASS $name: $detail"
    return
  }
  puts "FAIL $name: $detail, [llength $problems] problems: [join [lrange $problems 0 4] {; }]"
  foreach problem $problems {
    puts "  $name $problem"
  }
  incr failures
}

proc stop_input {message} {
  puts "FAIL input: $message"
  exit 1
}

foreach name {SPARES_ODB SPARES_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
}
if {![file readable $::env(SPARES_ODB)]} {
  stop_input "no database $::env(SPARES_ODB)"
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(SPARES_LEVEL)} {
  stop_input "$::env(SPARES_ODB) holds [$block getName], not $::env(SPARES_LEVEL)"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Spares are about 1% of the placed cells: the gates and flops of every group, the tie cells
# aside.
set share_low 0.8
set share_high 1.25

# roles
set roles {
  nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 inv_0 INV inv_1 INV buf BUF
  aoi21 AOI21 aoi22 AOI22 flop SDFH tie TIE
}
set gate_roles [lrange [dict keys $roles] 0 end-2]

proc kind_of {master} {
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  if {[regexp {^TIE(LO|HI)x} $master]} {
    return TIE
  }
  return [expr {[info exists kind] ? $kind : $master}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|CLKBUF)[^_]*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [regexp {^DLLx\d+_ASAP7_75t_} [[$inst getMaster] getName]]
}

# cells of the level and the spare groups
set groups {}
set placed 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || \
      [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr placed
  set name [$inst getName]
  if {![regexp {^spare_g(\d+)_(.+)$} $name -> group role]} {
    continue
  }
  if {![dict exists $roles $role]} {
    lappend unknown "$name (role $role)"
    continue
  }
  dict set groups $group $role $inst
}
if {![dict size $groups]} {
  stop_input "no spare cells (spare_gNN_<role>) in $::env(SPARES_ODB)"
}

# group contents
set problems $unknown
set counts {}
set spares 0
foreach group [lsort [dict keys $groups]] {
  foreach {role kind} $roles {
    if {![dict exists $groups $group $role]} {
      lappend problems "spare_g${group}_$role missing"
      continue
    }
    set inst [dict get $groups $group $role]
    set found [kind_of [[$inst getMaster] getName]]
    if {$found ne $kind} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a $kind"
    }
    if {$role ne "tie"} {
      dict incr counts $found
      incr spares
    }
  }
}
verdict spare_groups $problems "[dict size $groups] groups of [llength $gate_roles] gates, a flop and a tie cell"

# tie nets
# Each group's tie cell drives one net, and only the group's gate inputs and its flop's D load it.
set tie_nets {}
set problems {}
dict for {group cells} $groups {
  if {![dict exists $cells tie]} {
    continue
  }
  set tie [dict get $cells tie]
  set output [$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    lappend problems "[$tie getName] drives no net"
    continue
  }
  dict set tie_nets $group $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {$inst ne $tie} {
        lappend problems "[$net getName] also driven by [$inst getName]"
      }
    } elseif {![string match "spare_g${group}_*" [$inst getName]]} {
      lappend problems "[$net getName] loads [$inst getName]/[[$iterm getMTerm] getName] outside its group"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend problems "[$net getName] reaches a port"
  }
}

# gate inputs and outputs
set output_problems {}
set gates 0
dict for {group cells} $groups {
  set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : ""}]
  dict for {role inst} $cells {
    if {$role in {flop tie}} {
      continue
    }
    incr gates
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend problems "[$inst getName]/$pin unconnected"
        } elseif {$tie_net eq "" || $net ne $tie_net} {
          lappend problems "[$inst getName]/$pin on [$net getName], not on its group's tie net"
        }
      } elseif {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} {
          lappend output_problems "[$inst getName]/$pin drives [$net getName] with $loads loads"
        }
      }
    }
  }
}
verdict spare_inputs $problems "every input of $gates gates on its group's tie net, each net driven by its tie cell alone"
verdict spare_outputs $output_problems "no load on any gate output"

# dont_touch
set problems {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] not dont_touch"
    }
  }
}
verdict spare_dont_touch $problems "gates and tie cells dont_touch"

# placement
# Every spare sits on a site of a row of its height and orientation and overlaps no other cell;
# gates and tie cells are fixed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [$box dy] [$row getOrient]]
}
set spare_rows {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    dict set spare_rows [[$inst getBBox] yMin] 1
  }
}
set occupants {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $spare_rows [$box yMin]]} {
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set problems {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    # The database calls a DEF FIXED cell FIRM.
    if {$role ne "flop" && $status ni {FIRM LOCKED}} {
      lappend problems "$name is $status, not FIXED"
    } elseif {$status ni {PLACED FIXED LOCKED FIRM}} {
      lappend problems "$name is $status"
    }
    set on_site 0
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        lassign $row x_min x_max site height orient
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && ([$box xMin] - $x_min) % $site == 0 && \
            [$box dy] == $height && [$inst getOrient] eq $orient} {
          set on_site 1
        }
      }
    }
    if {!$on_site} {
      lappend problems [format "%s at %.3f %.3f %s is on no site of a row" $name [um [$box xMin]] \
        [um [$box yMin]] [$inst getOrient]]
    }
    foreach entry [dict get $occupants [$box yMin]] {
      lassign $entry x_min x_max other
      if {$other ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
}
verdict spare_placement $problems "gates and tie cells FIXED, every spare on a row site and clear of other cells"

# flops
# The flop's D is tied, SE is on scan_en and CLK on the clk tree, and its QN reaches only scan
# inputs, through buffers: a flop's SI, a lockup's D or a scan_out port.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      if {[regexp {INV} $master]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "$master [$driver getName]" $inversions]
    }
  }
  return [list "" $inversions]
}

proc scan_only_loads {net} {
  set scan 0
  set other {}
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
        lappend other "[$inst getName]/$pin"
      } elseif {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
        incr scan
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend other "[$inst getName]/$pin"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        incr scan
      } else {
        lappend other [$bterm getName]
      }
    }
  }
  return [list $scan $other]
}

set problems {}
set flops 0
dict for {group cells} $groups {
  if {![dict exists $cells flop]} {
    continue
  }
  incr flops
  set flop [dict get $cells flop]
  set name [$flop getName]
  set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : ""}]
  set d [[$flop findITerm D] getNet]
  if {$d eq "NULL" || $d ne $tie_net} {
    lappend problems "$name/D on [expr {$d eq "NULL" ? "nothing" : [$d getName]}], not on its group's tie net"
  }
  lassign [source_port [[$flop findITerm SE] getNet]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    lappend problems "$name/SE from '$port' through $inversions inversions, not from scan_en"
  }
  lassign [source_port [[$flop findITerm CLK] getNet]] port inversions
  if {$port ne "clk"} {
    lappend problems "$name/CLK from '$port', not on the clk tree"
  }
  lassign [source_port [[$flop findITerm SI] getNet]] port inversions
  set si_net [[$flop findITerm SI] getNet]
  set si_driver ""
  if {$si_net ne "NULL"} {
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set si_driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$si_net eq "NULL" || ($si_driver eq "" && ![string match scan_in* $port])} {
    lappend problems "$name/SI not on a scan net"
  }
  set qn [[$flop findITerm QN] getNet]
  if {$qn eq "NULL"} {
    lappend problems "$name/QN drives nothing, so the flop is on no chain"
  } else {
    lassign [scan_only_loads $qn] scan other
    if {$scan != 1} {
      lappend problems "$name/QN reaches $scan scan inputs, one wanted"
    }
    if {[llength $other]} {
      lappend problems "$name/QN loads [llength $other] functional pins, first [lindex $other 0]"
    }
  }
}
verdict spare_flops $problems "$flops flops with D tied, SE on scan_en, CLK on clk and QN on a scan input alone"

# count
set share [expr {100.0 * $spares / $placed}]
set problems {}
if {$share < $share_low || $share > $share_high} {
  lappend problems [format "%.2f%% of the placed cells" $share]
}
set kinds [join [lmap kind {NAND2 NOR2 INV BUF AOI21 AOI22 SDFH} {
  format "%d %s" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] $kind}] ", "]
verdict spare_count $problems [format "%d spares (%s) in %d placed cells, %.2f%% (%.2f%% to %.2f%% wanted)" \
  $spares $kinds $placed $share $share_low $share_high]

# table
set lines [list "name,kind,master,x_um,y_um"]
puts ""
puts [format "%-5s %-18s %-6s %-22s %10s %10s" "" name kind master x_um y_um]
foreach group [lsort [dict keys $groups]] {
  foreach role [dict keys $roles] {
    if {![dict exists $groups $group $role]} {
      continue
    }
    set inst [dict get $groups $group $role]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set kind [expr {$role eq "flop" ? "flop" : [string tolower [kind_of $master]]}]
    puts [format "SPARE %-18s %-6s %-22s %10.3f %10.3f" [$inst getName] $kind $master [um [$box xMin]] \
      [um [$box yMin]]]
    lappend lines [format "%s,%s,%s,%.3f,%.3f" [$inst getName] $kind $master [um [$box xMin]] [um [$box yMin]]]
  }
}
if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  set channel [open $::env(SPARES_TABLE) w]
  puts $channel [join $lines \n]
  close $channel
  puts "spare table written to $::env(SPARES_TABLE)"
}
puts ""

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
exit 0
