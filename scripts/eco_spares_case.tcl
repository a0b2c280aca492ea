# A release 1.2 top with spare groups added round the anchors, for the cases of eco_spares.tcl

foreach name {CASE_ODB CASE_OUT CASE_MAP CASE_ANCHORS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares case: $name is not set"
  }
}

# CASE_FAULTS=used takes an input of a 1.2 spare gate onto logic, moved shifts a 1.2 spare by a
# site and turns another, few adds 14 groups instead of 16, and flop gives an added group a flop.
set faults [expr {[info exists ::env(CASE_FAULTS)] ? $::env(CASE_FAULTS) : ""}]
if {$faults ni {"" used moved few flop}} {
  error "spares case: CASE_FAULTS is '$faults', not empty, used, moved, few or flop"
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# A spare or its tie net takes edits only once its hold is lifted.
proc take {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares case: no $name in the layout"
  }
  regexp {^(spare_g\d+)_} $name -> prefix
  [$block findNet ${prefix}_tie_lo] setDoNotTouch 0
  $inst setDoNotTouch 0
  return $inst
}

set anchors {}
foreach name $::env(CASE_ANCHORS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares case: no anchor $name"
  }
  lappend anchors $inst
}
set logic [[[lindex $anchors 0] findITerm QN] getNet]

# last group of the layout
set last -1
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_tie$} [$inst getName] -> group]} {
    set last [expr {max($last, [scan $group %d])}]
  }
}
if {$last < 0} {
  error "spares case: no spare group in the layout"
}

# added groups
# Each group is one run of cells on a row a few rows from its anchor. The check does not look at
# overlaps, which sign-off's placement check holds, so a run may sit over other cells here.
set roles {
  tie TIELOx1_ASAP7_75t_R nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x2_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
  nor2_2 NOR2x2_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  buf_1 BUFx4_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
}
if {$faults eq "flop"} {
  lappend roles flop SDFHx1_ASAP7_75t_L
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc row_at {y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set gap [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  return [lindex $best 1]
}

set count [expr {$faults eq "few" ? 14 : 16}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
for {set index 0} {$index < $count} {incr index} {
  set anchor [lindex $anchors [expr {$index % [llength $anchors]}]]
  set lap [expr {$index / [llength $anchors]}]
  set anchor_box [$anchor getBBox]
  set row [row_at [expr {[$anchor_box yMin] + (2 * $lap + 3) * $row_height}]]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + ([$anchor_box xMin] - [$row_box xMin]) / $site * $site}]
  set prefix [format spare_g%02d [expr {$last + 1 + $index}]]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach {role name} $roles {
    if {$role eq "flop" && $index} {
      continue
    }
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        $iterm connect $tie_net
      }
    }
    if {$role eq "tie"} {
      [$inst findITerm L] connect $tie_net
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}

# one spare flop of 1.2 used, and the map of it (CASE_MAP)
# It stays on its chain, takes D from logic and drives the B input of a NAND2 of the layout.
set sink ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set sink [$inst findITerm B]
    break
  }
}
if {$sink eq ""} {
  error "spares case: no NAND2 in the layout"
}
set flop [take spare_g04_flop]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $logic
$sink disconnect
$sink connect [[$flop findITerm QN] getNet]
set channel [open $::env(CASE_MAP) w]
puts $channel "spare,kind,function,signal,distance_um"
puts $channel "spare_g04_flop,flop,case: a register from a spare flop,[$logic getName],0.0"
close $channel

# faults on the 1.2 spares
# A fixed cell keeps its place and orientation, so it is released for the move.
if {$faults eq "used"} {
  set gate [take spare_g00_nand2_0]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $logic
}
if {$faults eq "moved"} {
  set inverter [take spare_g05_inv_0]
  set row [row_at [[$inverter getBBox] yMin]]
  set place [$inverter getLocation]
  $inverter setPlacementStatus PLACED
  $inverter setLocation [expr {[lindex $place 0] + [[$row getSite] getWidth]}] [lindex $place 1]
  $inverter setPlacementStatus FIRM
  set buffer [take spare_g06_buf]
  set left [[$buffer getBBox] xMin]
  $buffer setPlacementStatus PLACED
  $buffer setOrient [expr {[$buffer getOrient] eq "R0" ? "MY" : "R0"}]
  set place [$buffer getLocation]
  $buffer setLocation [expr {[lindex $place 0] + $left - [[$buffer getBBox] xMin]}] [lindex $place 1]
  $buffer setPlacementStatus FIRM
}

write_db $::env(CASE_OUT)
puts "spares case: $count groups added after spare_g[format %02d $last], faults '$faults'"
