# Spare cells of one level's final layout (SPARES_ODB): groups spare_gNN_<role> of gates with
# their inputs on the group's tie cell, no load and dont_touch, fixed on legal sites, and one scan
# flop each with D tied, on the clk tree, scan_en and a chain. With an ECO's map of the spares it
# used (SPARES_MAP), those are checked as wired and listed with their function, and with the
# spare table of the layout it started from (SPARES_BASE_TABLE), every spare keeps its master and
# place. Prints one line per check, the spare tables, and exits 1 on any miss.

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

# The ECO's map: a CSV whose header names the columns spare and function, then one used spare a
# line. Other columns are left alone.
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
        append field \"
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    return -code error "an open quote"
  }
  lappend fields $field
  return $fields
}

set map {}
set map_given [expr {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""}]
if {$map_given} {
  if {![file readable $::env(SPARES_MAP)]} {
    stop_input "no map of used spares $::env(SPARES_MAP)"
  }
  set channel [open $::env(SPARES_MAP)]
  set map_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [csv_fields [string trimright [lindex $map_lines 0] \r]]
  set spare_column [lsearch -exact $header spare]
  set function_column [lsearch -exact $header function]
  if {$spare_column < 0 || $function_column < 0} {
    stop_input "$::env(SPARES_MAP) has no columns spare and function in '[lindex $map_lines 0]'"
  }
  set map_twice {}
  foreach line [lrange $map_lines 1 end] {
    set line [string trimright $line \r]
    if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $header]} {
      stop_input "unparsed line '$line' in $::env(SPARES_MAP)"
    }
    set spare [string trim [lindex $fields $spare_column]]
    set function [string trim [lindex $fields $function_column]]
    if {![regexp {^spare_g\d+_[a-z0-9_]+$} $spare] || $function eq ""} {
      stop_input "unparsed line '$line' in $::env(SPARES_MAP)"
    }
    if {[dict exists $map $spare]} {
      lappend map_twice $spare
    }
    dict set map $spare $function
  }
}

# The base layout's spare table (SPARES_BASE_TABLE), as this check wrote it, for an ECO that may
# move no cell.
set base {}
set base_groups {}
set base_given [expr {[info exists ::env(SPARES_BASE_TABLE)] && $::env(SPARES_BASE_TABLE) ne ""}]
if {$base_given} {
  if {![file readable $::env(SPARES_BASE_TABLE)]} {
    stop_input "no spare table of the base layout $::env(SPARES_BASE_TABLE)"
  }
  set channel [open $::env(SPARES_BASE_TABLE)]
  set base_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $base_lines 0] ne "name,kind,master,x_um,y_um" || [llength $base_lines] < 2} {
    stop_input "$::env(SPARES_BASE_TABLE) is no spare table of this check"
  }
  foreach line [lrange $base_lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      stop_input "unparsed line '$line' in $::env(SPARES_BASE_TABLE)"
    }
    lassign $fields name kind master x y
    dict set base $name [list $master $x $y]
    if {[regexp {^spare_g(\d+)_} $name -> group]} {
      dict set base_groups $group 1
    }
  }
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
# Groups that an ECO added to the base layout are left to the ECO's own spare check.
set groups {}
set added {}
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
  if {$base_given && ![dict exists $base_groups $group]} {
    dict set added $group 1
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
if {[dict size $added]} {
  set numbers [lsort [dict keys $added]]
  verdict spare_added {} "[dict size $added] groups not in the base table (spare_g[lindex $numbers 0] to\
    spare_g[lindex $numbers end]) left to the ECO's check of added spares"
}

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
# With a map, a gate with an input off its tie net or a loaded output is in use. Every input of a
# used gate must then be on logic, since an input left on the tie net is a half-made edit.
set output_problems {}
set used_problems {}
set used {}
set gates 0
dict for {group cells} $groups {
  set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : ""}]
  dict for {role inst} $cells {
    if {$role in {flop tie}} {
      continue
    }
    set inputs {}
    set outputs {}
    set in_use 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName] $net
        if {$net eq "NULL" || $tie_net eq "" || $net ne $tie_net} {
          set in_use 1
        }
      } else {
        set loads 0
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        lappend outputs [$mterm getName] $net $loads
        if {$loads} {
          set in_use 1
        }
      }
    }
    set name [$inst getName]
    if {$map_given && $in_use} {
      dict set used $name [list $inst $role]
      foreach {pin net} $inputs {
        if {$net eq "NULL"} {
          lappend used_problems "$name/$pin unconnected on a used gate"
        } elseif {$net eq $tie_net} {
          lappend used_problems "$name/$pin on its group's tie net [$net getName], but the gate is used"
        }
      }
      foreach {pin net loads} $outputs {
        if {!$loads} {
          lappend used_problems "$name/$pin drives nothing, but the gate is used"
        }
      }
      continue
    }
    incr gates
    foreach {pin net} $inputs {
      if {$net eq "NULL"} {
        lappend problems "$name/$pin unconnected"
      } elseif {$tie_net eq "" || $net ne $tie_net} {
        lappend problems "$name/$pin on [$net getName], not on its group's tie net"
      }
    }
    foreach {pin net loads} $outputs {
      if {$loads} {
        lappend output_problems "$name/$pin drives [$net getName] with $loads loads"
      }
    }
  }
}
set unused_gates [expr {$map_given ? "unused " : ""}]
verdict spare_inputs $problems "every input of $gates ${unused_gates}gates on its group's tie net, each net driven by its tie cell alone"
verdict spare_outputs $output_problems "no load on any ${unused_gates}gate output"

# dont_touch
set problems {}
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role ne "flop" && ![dict exists $used [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] not dont_touch"
    }
  }
}
verdict spare_dont_touch $problems "${unused_gates}gates and tie cells dont_touch"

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

# against the base layout
if {$base_given} {
  set problems {}
  set seen {}
  dict for {group cells} $groups {
    dict for {role inst} $cells {
      set name [$inst getName]
      set box [$inst getBBox]
      set now [list [[$inst getMaster] getName] [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]]
      dict set seen $name 1
      if {![dict exists $base $name]} {
        lappend problems "$name is not in the base layout"
      } elseif {[dict get $base $name] ne $now} {
        lassign [dict get $base $name] master x y
        lappend problems "$name now [lindex $now 0] at [lindex $now 1] [lindex $now 2], in the base $master at $x $y"
      }
    }
  }
  foreach name [dict keys $base] {
    if {![dict exists $seen $name]} {
      lappend problems "$name of the base layout is gone"
    }
  }
  verdict spare_kept $problems "every spare of the master and at the place of [dict size $base] in $::env(SPARES_BASE_TABLE)"
}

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

# A used flop keeps SE, CLK, SI and its place on the chain, takes D from logic and loads logic
# from QN beside its scan input.
set problems {}
set flops 0
dict for {group cells} $groups {
  if {![dict exists $cells flop]} {
    continue
  }
  set flop [dict get $cells flop]
  set name [$flop getName]
  set tie_net [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : ""}]
  set d [[$flop findITerm D] getNet]
  set qn [[$flop findITerm QN] getNet]
  set scan 0
  set other {}
  if {$qn ne "NULL"} {
    lassign [scan_only_loads $qn] scan other
  }
  set in_use [expr {$map_given && ($d eq "NULL" || $d ne $tie_net || [llength $other])}]
  if {$in_use} {
    dict set used $name [list $flop flop]
    set list_name used_problems
    if {$d eq "NULL"} {
      lappend used_problems "$name/D unconnected on a used flop"
    } elseif {$d eq $tie_net} {
      lappend used_problems "$name/D on its group's tie net [$d getName], but the flop is used"
    }
    if {$qn ne "NULL" && ![llength $other]} {
      lappend used_problems "$name/QN loads no logic, but the flop is used"
    }
  } else {
    incr flops
    set list_name problems
    if {$d eq "NULL" || $d ne $tie_net} {
      lappend problems "$name/D on [expr {$d eq "NULL" ? "nothing" : [$d getName]}], not on its group's tie net"
    }
    if {[llength $other]} {
      lappend problems "$name/QN loads [llength $other] functional pins, first [lindex $other 0]"
    }
  }
  lassign [source_port [[$flop findITerm SE] getNet]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    lappend $list_name "$name/SE from '$port' through $inversions inversions, not from scan_en"
  }
  lassign [source_port [[$flop findITerm CLK] getNet]] port inversions
  if {$port ne "clk"} {
    lappend $list_name "$name/CLK from '$port', not on the clk tree"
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
    lappend $list_name "$name/SI not on a scan net"
  }
  if {$qn eq "NULL"} {
    lappend $list_name "$name/QN drives nothing, so the flop is on no chain"
  } elseif {$scan != 1} {
    lappend $list_name "$name/QN reaches $scan scan inputs, one wanted"
  }
}
set unused_flops [expr {$map_given ? "unused " : ""}]
verdict spare_flops $problems "$flops ${unused_flops}flops with D tied, SE on scan_en, CLK on clk and QN on a scan input alone"

# used spares against the ECO's map
if {$map_given} {
  set used_gates 0
  dict for {name entry} $used {
    if {[lindex $entry 1] ne "flop"} {
      incr used_gates
    }
  }
  if {[dict size $used]} {
    verdict spare_used $used_problems [format "%d spares used (%d gates, %d flops), every gate input on logic\
      and its output loaded, every flop on its chain with D and QN on logic" [dict size $used] $used_gates \
      [expr {[dict size $used] - $used_gates}]]
  } else {
    verdict spare_used {} "no spare used"
  }

  set problems {}
  foreach spare [lsort -unique $map_twice] {
    lappend problems "$spare twice in the map"
  }
  foreach spare [lsort [dict keys $used]] {
    if {![dict exists $map $spare]} {
      lappend problems "$spare is used but not in the map"
    }
  }
  foreach spare [lsort [dict keys $map]] {
    if {[dict exists $used $spare]} {
      continue
    }
    if {[regexp {^spare_g(\d+)_(.+)$} $spare -> group role] && [dict exists $groups $group $role]} {
      lappend problems "$spare is in the map but not used"
    } else {
      lappend problems "$spare is in the map but is no spare of the layout"
    }
  }
  verdict spare_map $problems "[dict size $map] spares in $::env(SPARES_MAP), each of them used and every used one among them"
}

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

# used spares with their function
if {$map_given} {
  set lines [list "spare,kind,function,x_um,y_um"]
  puts [format "%-4s %-18s %-6s %-40s %10s %10s" "" spare kind function x_um y_um]
  foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] inst role
    set kind [expr {$role eq "flop" ? "flop" : [string tolower [kind_of [[$inst getMaster] getName]]]}]
    set function [expr {[dict exists $map $name] ? [dict get $map $name] : "(not in the map)"}]
    set box [$inst getBBox]
    puts [format "USED %-18s %-6s %-40s %10.3f %10.3f" $name $kind $function [um [$box xMin]] [um [$box yMin]]]
    set quoted $function
    if {[regexp {[,"]} $function]} {
      set quoted "\"[string map [list \" \"\"] $function]\""
    }
    lappend lines [format "%s,%s,%s,%.3f,%.3f" $name $kind $quoted [um [$box xMin]] [um [$box yMin]]]
  }
  if {![dict size $used]} {
    puts "USED none"
  }
  if {[info exists ::env(SPARES_USED_TABLE)] && $::env(SPARES_USED_TABLE) ne ""} {
    set channel [open $::env(SPARES_USED_TABLE) w]
    puts $channel [join $lines \n]
    close $channel
    puts "used spare table written to $::env(SPARES_USED_TABLE)"
  }
  puts ""
}

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
exit 0
