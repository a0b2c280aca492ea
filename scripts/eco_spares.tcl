# Spare cells of an ECO's top against those of the release 1.2 top it started from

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

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_input "$name is not set"
  }
  return $::env($name)
}

set odb [setting ECO_SPARES_ODB]
if {![file readable $odb]} {
  stop_input "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "srp_top"} {
  stop_input "$odb holds [$block getName], not srp_top"
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc kind_of {master} {
  if {[regexp {^TIE(LO|HI)x} $master]} {
    return TIE
  }
  if {[regexp {^([A-Z]+[0-9]*)x} $master -> kind]} {
    return $kind
  }
  return $master
}

# Drive strength from the master's name: x1, xp5 (0.5), x1p5 (1.5), x4f (4).
proc drive_of {master} {
  if {![regexp {^[A-Z]+[0-9]*x(\d*)(p\d+)?} $master -> whole fraction]} {
    return 0
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spare cells by group and role
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(.+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
if {![dict size $groups]} {
  stop_input "no spare cells (spare_gNN_<role>) in $odb"
}

# spare table of a layout
# With ECO_SPARES_WRITE the session writes the table and ends, which is how the 1.2 top's is made.
set table_line {name,master,x_um,y_um,orient,status}
if {[info exists ::env(ECO_SPARES_WRITE)] && $::env(ECO_SPARES_WRITE) ne ""} {
  set lines [list $table_line]
  foreach group [lsort [dict keys $groups]] {
    foreach role [lsort [dict keys [dict get $groups $group]]] {
      set inst [dict get $groups $group $role]
      set box [$inst getBBox]
      lappend lines [join [list [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
        [$inst getOrient] [$inst getPlacementStatus]] ,]
    }
  }
  set channel [open $::env(ECO_SPARES_WRITE) w]
  puts $channel [join $lines \n]
  close $channel
  puts "eco_spares: [expr {[llength $lines] - 1}] spares of [dict size $groups] groups written to $::env(ECO_SPARES_WRITE)"
  exit 0
}

# the 1.2 top's table
set base_path [setting ECO_SPARES_1_2]
if {![file readable $base_path]} {
  stop_input "no spare table of the 1.2 top $base_path"
}
set channel [open $base_path]
set base_lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $base_lines 0] ne $table_line || [llength $base_lines] < 2} {
  stop_input "$base_path is no spare table of this check"
}
set base {}
set base_groups {}
foreach line [lrange $base_lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![regexp {^spare_g(\d+)_} [lindex $fields 0] -> group]} {
    stop_input "unparsed line '$line' in $base_path"
  }
  dict set base [lindex $fields 0] [lrange $fields 1 end]
  dict set base_groups $group 1
}
set last_base [lindex [lsort -integer [lmap group [dict keys $base_groups] {scan $group %d}]] end]

# the ECO's map of used spares: a CSV whose header names the columns spare, kind and function
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $line $index]
    if {$quoted && $char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
      append field \"
      incr index
    } elseif {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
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

set map_path [setting ECO_SPARES_MAP]
if {![file readable $map_path]} {
  stop_input "no map of used spares $map_path"
}
set channel [open $map_path]
set map_lines [split [string trimright [read $channel] \n] \n]
close $channel
set header [csv_fields [string trimright [lindex $map_lines 0] \r]]
set columns {}
foreach column {spare kind function} {
  dict set columns $column [lsearch -exact $header $column]
  if {[dict get $columns $column] < 0} {
    stop_input "$map_path has no column $column in '[lindex $map_lines 0]'"
  }
}
set map {}
set map_problems {}
foreach line [lrange $map_lines 1 end] {
  set line [string trimright $line \r]
  if {[catch {csv_fields $line} fields] || [llength $fields] != [llength $header]} {
    stop_input "unparsed line '$line' in $map_path"
  }
  set spare [lindex $fields [dict get $columns spare]]
  set kind [lindex $fields [dict get $columns kind]]
  set function [lindex $fields [dict get $columns function]]
  if {![regexp {^spare_g\d+_[a-z0-9_]+$} $spare] || $kind eq "" || $function eq ""} {
    stop_input "unparsed line '$line' in $map_path"
  }
  if {[dict exists $map $spare]} {
    lappend map_problems "$spare twice in the map"
  }
  dict set map $spare [list $kind $function]
}

# anchors
set anchors {}
foreach name [setting ECO_SPARES_ANCHORS] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop_input "no anchor $name in $odb"
  }
  dict set anchors $name [centre $inst]
}
lassign [setting ECO_SPARES_NEAR] near_um near_least
set near [ord::microns_to_dbu $near_um]

proc tie_net {cells} {
  if {![dict exists $cells tie]} {
    return NULL
  }
  set output [[dict get $cells tie] findITerm L]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

# Signal pins of a gate: {pin net} of the inputs and {pin net loads} of the outputs
proc gate_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName] $net
    } else {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend outputs [$mterm getName] $net $loads
    }
  }
  return [list $inputs $outputs]
}

# Problems of a spare gate left as placed: inputs on its group's tie net, nothing loaded
proc idle_problems {inst tie} {
  set problems {}
  lassign [gate_pins $inst] inputs outputs
  foreach {pin net} $inputs {
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/$pin unconnected"
    } elseif {$tie eq "NULL" || $net ne $tie} {
      lappend problems "[$inst getName]/$pin on [$net getName], not on its group's tie net"
    }
  }
  foreach {pin net loads} $outputs {
    if {$loads} {
      lappend problems "[$inst getName]/$pin drives [$net getName] with $loads loads"
    }
  }
  return $problems
}

# Problems of a group's tie net: driven by its tie cell alone, loading only the group's cells
proc tie_problems {group cells name} {
  set tie [tie_net $cells]
  if {$tie eq "NULL"} {
    return [list "spare_g${group} has no tie net"]
  }
  set problems {}
  if {$name ne "" && [$tie getName] ne $name} {
    lappend problems "spare_g${group}'s tie net is [$tie getName], not $name"
  }
  foreach iterm [$tie getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && $inst ne [dict get $cells tie]} {
      lappend problems "[$tie getName] also driven by [$inst getName]"
    } elseif {![$iterm isOutputSignal] && ![string match "spare_g${group}_*" [$inst getName]]} {
      lappend problems "[$tie getName] loads [$inst getName]/[[$iterm getMTerm] getName] outside its group"
    }
  }
  if {[llength [$tie getBTerms]]} {
    lappend problems "[$tie getName] reaches a port"
  }
  return $problems
}

# 1.2 spares kept
set problems {}
foreach name [lsort [dict keys $base]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name of 1.2 is gone"
    continue
  }
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  set then [lrange [dict get $base $name] 0 3]
  if {$now ne $then} {
    lappend problems "$name now [join $now { }], in 1.2 [join $then { }]"
  }
}
verdict kept_1_2 $problems "every one of [dict size $base] spares of [dict size $base_groups] groups in 1.2\
  with its master, place and orientation"

# 1.2 spare gates unused
set problems {}
set gates_1_2 0
dict for {group cells} $groups {
  if {![dict exists $base_groups $group]} {
    continue
  }
  set tie [tie_net $cells]
  lappend problems {*}[tie_problems $group $cells ""]
  dict for {role inst} $cells {
    if {$role in {flop tie}} {
      continue
    }
    incr gates_1_2
    lappend problems {*}[idle_problems $inst $tie]
  }
}
verdict unused_1_2 $problems "every input of $gates_1_2 spare gates of 1.2 on its group's tie net and no\
  output loaded"

# spare flops used
# A flop whose D has left its group's tie net is used, and the map must name it as a flop with its
# function. The map may name no spare gate, since the ECO takes new cells for its logic.
set used {}
dict for {group cells} $groups {
  if {![dict exists $base_groups $group] || ![dict exists $cells flop]} {
    continue
  }
  set flop [dict get $cells flop]
  set d [[$flop findITerm D] getNet]
  if {$d eq "NULL" || $d ne [tie_net $cells]} {
    dict set used [$flop getName] $flop
  }
}
set problems $map_problems
foreach spare [lsort [dict keys $used]] {
  if {![dict exists $map $spare]} {
    lappend problems "$spare is used but not in the map"
  } elseif {[lindex [dict get $map $spare] 0] ne "flop"} {
    lappend problems "$spare is a flop, but of kind [lindex [dict get $map $spare] 0] in the map"
  }
}
foreach spare [lsort [dict keys $map]] {
  if {[dict exists $used $spare]} {
    continue
  }
  if {[lindex [dict get $map $spare] 0] ne "flop"} {
    lappend problems "$spare is a spare [lindex [dict get $map $spare] 0] in the map, and no spare gate may be used"
  } else {
    lappend problems "$spare is in the map but not used"
  }
}
verdict flops_used $problems "[dict size $used] spare flops of 1.2 used, each in $map_path with its function,\
  and no spare gate in it"

# added groups
# Groups that the 1.2 table lacks are the ECO's: numbered on from 1.2's last group, each with a
# tie cell and twelve gates of these roles, some of them x2 or stronger, and no flop.
set added_roles {
  tie TIE nand2_0 NAND2 nand2_1 NAND2 nand2_2 NAND2 nor2_0 NOR2 nor2_1 NOR2 nor2_2 NOR2 inv_0 INV
  inv_1 INV buf BUF buf_1 BUF aoi21 AOI21 aoi22 AOI22
}
set added {}
foreach group [dict keys $groups] {
  if {![dict exists $base_groups $group]} {
    lappend added [scan $group %d]
  }
}
set added [lsort -integer $added]
set problems {}
set expected [expr {$last_base + 1}]
foreach number $added {
  if {$number != $expected} {
    lappend problems [format "spare_g%02d follows spare_g%02d" $number [expr {$expected - 1}]]
  }
  set expected [expr {$number + 1}]
}
set added_gates {}
set strong 0
foreach number $added {
  set group [format %02d $number]
  set cells [dict get $groups $group]
  foreach role [dict keys $cells] {
    if {![dict exists $added_roles $role]} {
      lappend problems "spare_g${group}_$role has no role of an added group"
    }
  }
  foreach {role kind} $added_roles {
    if {![dict exists $cells $role]} {
      lappend problems "spare_g${group}_$role missing"
      continue
    }
    set inst [dict get $cells $role]
    set master [[$inst getMaster] getName]
    if {[kind_of $master] ne $kind} {
      lappend problems "[$inst getName] is a $master, not a $kind"
    }
    if {$role ne "tie"} {
      lappend added_gates $inst
      if {[drive_of $master] >= 2} {
        incr strong
      }
    }
  }
}
if {[llength $added] && !$strong} {
  lappend problems "no added gate of drive x2 or stronger"
}
set first [expr {[llength $added] ? [format " (spare_g%02d to spare_g%02d)" [lindex $added 0] [lindex $added end]] : ""}]
verdict added_groups $problems "[llength $added] groups added after spare_g[format %02d $last_base]$first,\
  [llength $added_gates] gates, $strong of them x2 or stronger"

set problems {}
foreach number $added {
  set group [format %02d $number]
  dict for {role inst} [dict get $groups $group] {
    if {[[$inst getMaster] isSequential] || [$inst findITerm CLK] ne "NULL"} {
      lappend problems "[$inst getName] is a [[$inst getMaster] getName]"
    }
  }
}
verdict added_no_flop $problems "no flop or latch in an added group"

# Added gates tied as 1.2's are: inputs on spare_gNN_tie_lo, outputs unloaded, fixed and dont_touch
set problems {}
set idle {}
foreach number $added {
  set group [format %02d $number]
  set cells [dict get $groups $group]
  lappend problems {*}[tie_problems $group $cells spare_g${group}_tie_lo]
  set tie [tie_net $cells]
  dict for {role inst} $cells {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] not dont_touch"
    }
    if {$role eq "tie" || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set found [idle_problems $inst $tie]
    lappend problems {*}$found
    if {![llength $found]} {
      lappend idle $inst
    }
  }
}
verdict added_tied $problems "[llength $idle] of [llength $added_gates] added gates with every input on their\
  group's tie net spare_gNN_tie_lo, no output loaded, fixed and dont_touch"

# near the anchors
# Distance is Manhattan, from a gate's centre to an anchor's centre, so a gate counts if it lies
# within near_um along the wires' two directions. Only added gates that are unused and tied count.
proc nearest_anchor {inst} {
  lassign [centre $inst] x y
  set best ""
  dict for {name place} $::anchors {
    lassign $place ax ay
    set manhattan [expr {abs($x - $ax) + abs($y - $ay)}]
    set euclidean [expr {hypot($x - $ax, $y - $ay)}]
    if {$best eq "" || $manhattan < [lindex $best 1]} {
      set best [list $name $manhattan]
    }
    if {![info exists straight] || $euclidean < $straight} {
      set straight $euclidean
    }
  }
  return [list {*}$best $straight]
}

set count 0
set straight_count 0
set by_anchor {}
foreach inst $idle {
  lassign [nearest_anchor $inst] anchor manhattan euclidean
  if {$manhattan <= $near} {
    incr count
    dict incr by_anchor $anchor
  }
  if {$euclidean <= $near} {
    incr straight_count
  }
}
set base_near 0
set base_straight 0
dict for {group cells} $groups {
  if {![dict exists $base_groups $group]} {
    continue
  }
  dict for {role inst} $cells {
    if {$role in {flop tie}} {
      continue
    }
    lassign [nearest_anchor $inst] anchor manhattan euclidean
    incr base_near [expr {$manhattan <= $near}]
    incr base_straight [expr {$euclidean <= $near}]
  }
}
puts ""
puts [format "Added spare gates within %s um (Manhattan, cell centres) of each anchor" $near_um]
dict for {name place} $anchors {
  puts [format "NEAR %4d  %s" [expr {[dict exists $by_anchor $name] ? [dict get $by_anchor $name] : 0}] $name]
}
puts [format "NEAR %4d  added gates within %s um of any anchor in a straight line (not held)" $straight_count $near_um]
puts [format "NEAR %4d  spare gates of 1.2 within %s um of any anchor, %d in a straight line (not held)" \
  $base_near $near_um $base_straight]
puts ""
set problems {}
if {$count < $near_least} {
  lappend problems "$count added gates, $near_least wanted"
}
verdict added_near $problems "$count unused added gates within $near_um um (Manhattan) of the five anchors,\
  at least $near_least"

# tables
puts ""
puts [format "%-4s %-18s %-50s %10s %10s" "" spare function x_um y_um]
foreach spare [lsort [dict keys $used]] {
  set inst [dict get $used $spare]
  set function [expr {[dict exists $map $spare] ? [lindex [dict get $map $spare] 1] : "(not in the map)"}]
  set box [$inst getBBox]
  puts [format "USED %-18s %-50s %10s %10s" $spare $function [um [$box xMin]] [um [$box yMin]]]
}
if {![dict size $used]} {
  puts "USED none"
}
puts ""
foreach number $added {
  set group [format %02d $number]
  set tie [dict get $groups $group tie]
  set masters [lmap role [lsort [dict keys [dict get $groups $group]]] {
    string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} [[[dict get $groups $group $role] getMaster] getName]
  }]
  lassign [nearest_anchor $tie] anchor distance
  puts [format "ADDED spare_g%s at %s %s, %.1f um from %s: %s" $group [um [[$tie getBBox] xMin]] \
    [um [[$tie getBBox] yMin]] [expr {$distance / [$block getDbUnitsPerMicron]}] $anchor [join $masters { }]]
}
puts ""

if {$failures} {
  puts "eco_spares: $failures failed"
  exit 1
}
puts "eco_spares: all passed"
exit 0
