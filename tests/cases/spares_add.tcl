# A final database with CASE_GROUPS spare groups added as the flow makes them, unless it has its
# own: nine gates and a tie cell fixed and dont_touch on sites freed of fill, and a flop on the
# nearest clk chain's leaf, stitched in after that flop. With CASE_FAULTS set, faults are planted: an input of group 0 on a
# functional net, a load on the buffer of group 1, group 2's D on a functional net, group 3's
# NOR2 neither fixed nor dont_touch, group 4's AOI22 off its site, group 5's QN on a functional
# gate and group 6's second inverter on its first.

foreach name {CASE_ODB CASE_OUT CASE_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares case: $name is not set"
  }
}
set faults [expr {[info exists ::env(CASE_FAULTS)] && $::env(CASE_FAULTS) ne ""}]
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set cells {
  nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_R
}

# free runs of fill and decap in each row, west to east
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
dict for {y entries} $by_row {
  set run {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x_min x_max inst
    if {[llength $run] && [lindex $run 1] == $x_min} {
      lset run 1 $x_max
      lset run 2 end+1 $inst
    } else {
      if {[llength $run]} {
        lappend runs [list $y {*}$run]
      }
      set run [list $x_min $x_max [list $inst]]
    }
  }
  lappend runs [list $y {*}$run]
}

# The fill under [x, x + width) goes and the cell takes its place.
proc take_site {index width} {
  global runs
  lassign [lindex $runs $index] y x_min x_max fill
  while {[llength $fill]} {
    set box [[lindex $fill 0] getBBox]
    if {[$box xMin] >= $x_min + $width} {
      break
    }
    odb::dbInst_destroy [lindex $fill 0]
    set fill [lrange $fill 1 end]
  }
  lset runs $index [list $y [expr {$x_min + $width}] $x_max $fill]
  return [list $x_min $y]
}

proc nearest_run {x y width} {
  global runs
  set best -1
  set best_distance 0
  set index 0
  foreach run $runs {
    lassign $run run_y x_min x_max
    if {$x_max - $x_min >= $width} {
      set distance [expr {abs($x_min - $x) + abs($run_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "spares case: no free run of $width dbu"
  }
  return $best
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      }
    }
    if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# clk chain hops whose QN feeds the next SI straight
set hops {}
set ports {}
foreach inst [$block getInsts] {
  set qn [$inst findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $ports [$leaf getName]]} {
    dict set ports [$leaf getName] [clock_port $leaf]
  }
  if {[dict get $ports [$leaf getName]] ne "clk"} {
    continue
  }
  foreach iterm [[$qn getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lassign [$inst getLocation] x y
      lappend hops [list $x $y $inst $iterm]
      break
    }
  }
}

# groups on a grid over the core, unless the flow made them
set core [$block getCoreArea]
set count [expr {[$block findInst spare_g00_tie] eq "NULL" ? $::env(CASE_GROUPS) : 0}]
set columns [expr {max(1, int(ceil(sqrt($count * double([$core dx]) / [$core dy]))))}]
set grid_rows [expr {int(ceil(double($count) / $columns))}]
set scan_en [[[lindex $hops 0 2] findITerm SE] getNet]
set used {}
for {set group 0} {$group < $count} {incr group} {
  set prefix [format "spare_g%02d" $group]
  set x [expr {[$core xMin] + ($group % $columns + 0.5) * [$core dx] / $columns}]
  set y [expr {[$core yMin] + ($group / $columns + 0.5) * [$core dy] / $grid_rows}]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach {role master_name} $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set run [nearest_run $x $y [$master getWidth]]
    lassign [take_site $run [$master getWidth]] cell_x cell_y
    $inst setOrient [dict get $row_orient $cell_y]
    $inst setLocation $cell_x $cell_y
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    if {$role eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$role ne "flop"} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }
    if {$role eq "flop"} {
      $inst setPlacementStatus PLACED
      set flop $inst
    } else {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }

  # the flop after the nearest free clk chain hop
  set best ""
  foreach hop $hops {
    lassign $hop hop_x hop_y launch next
    if {[dict exists $used [$launch getName]]} {
      continue
    }
    set distance [expr {abs($hop_x - $x) + abs($hop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $launch $next]
    }
  }
  lassign $best distance launch next
  dict set used [$launch getName] 1
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect [[$launch findITerm SE] getNet]
  [$flop findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$flop findITerm SI] connect [[$launch findITerm QN] getNet]
  set qn [odb::dbNet_create $block ${prefix}_flop_qn]
  [$flop findITerm QN] connect $qn
  $next disconnect
  $next connect $qn
}
puts "spares case: $count groups added"
if {!$count} {
  puts "spares case: the database has its own spares"
}

if {$faults} {
  # The flow may mark the tie nets dont_touch too.
  foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_tie_lo$} [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  # a functional net and a functional gate input
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  set functional [[[lindex $gates 0] findITerm A] getNet]
  set gate_input [[lindex $gates 0] findITerm B]
  # dont_touch cells take no edit until it is cleared.
  set gate [$block findInst spare_g00_nand2_0]
  $gate setDoNotTouch 0
  [$gate findITerm B] disconnect
  [$gate findITerm B] connect $functional
  $gate setDoNotTouch 1

  set gate [$block findInst spare_g01_buf]
  set output [odb::dbNet_create $block spare_g01_buf_y]
  $gate setDoNotTouch 0
  [$gate findITerm Y] connect $output
  $gate setDoNotTouch 1
  $gate_input disconnect
  $gate_input connect $output

  set pin [[$block findInst spare_g02_flop] findITerm D]
  $pin disconnect
  $pin connect $functional

  set gate [$block findInst spare_g03_nor2_1]
  $gate setDoNotTouch 0
  $gate setPlacementStatus PLACED

  set gate [$block findInst spare_g04_aoi22]
  lassign [$gate getLocation] x y
  $gate setDoNotTouch 0
  $gate setPlacementStatus PLACED
  $gate setLocation [expr {$x + $site / 2}] $y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1

  set gate [$block findInst spare_g06_inv_1]
  $gate setDoNotTouch 0
  $gate setPlacementStatus PLACED
  $gate setLocation {*}[[$block findInst spare_g06_inv_0] getLocation]
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1

  set qn [[[$block findInst spare_g05_flop] findITerm QN] getNet]
  set pin [[lindex $gates 1] findITerm A]
  $pin disconnect
  $pin connect $qn
  puts "spares case: faults planted"
}

write_db $::env(CASE_OUT)
