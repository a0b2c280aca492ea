# Holds the top's placed or routed database (CHECK_ODB) and its flow settings (CHECK_CONFIG) to the
# top's floorplan. Prints one line per check and exits 1 on any miss.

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

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input: [expr {[info exists ::env($name)] ? "no file $::env($name)" : "$name is not set"}]"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# die
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die_aspect [expr {$aspect >= 0.9 && $aspect <= 1.1}] \
  [format "%.3f x %.3f um, width over height %.3f (0.9 to 1.1)" [um [$die dx]] [um [$die dy]] $aspect]

# partitions
set parts {}
foreach name {u_part_nw u_part_sw u_part_ne u_part_se} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    verdict partition_$name 0 "no hardened block $name"
    continue
  }
  dict set parts $name $inst
}
if {[dict size $parts] == 4} {
  set orientations [lmap name {u_part_nw u_part_sw u_part_ne u_part_se} {[dict get $parts $name] getOrient}]
  verdict partition_orientation [expr {$orientations eq {R0 R0 MY MY}}] \
    "nw, sw, ne, se are $orientations (R0 R0 MY MY wanted)"

  foreach name {nw sw ne se} {
    set box [[dict get $parts u_part_$name] getBBox]
    set $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set placed [expr {[lindex $nw 0] == [lindex $sw 0] && [lindex $ne 0] == [lindex $se 0] && \
    [lindex $nw 1] == [lindex $ne 1] && [lindex $sw 1] == [lindex $se 1] && \
    [lindex $nw 1] > [lindex $sw 3] && [lindex $ne 0] > [lindex $nw 2]}]
  verdict partition_grid $placed [format "west pair at x %.3f, east pair at x %.3f, south row at y %.3f, north row at y %.3f" \
    [um [lindex $nw 0]] [um [lindex $ne 0]] [um [lindex $sw 1]] [um [lindex $nw 1]]]

  set west_channel [um [expr {[lindex $nw 1] - [lindex $sw 3]}]]
  set east_channel [um [expr {[lindex $ne 1] - [lindex $se 3]}]]
  verdict partition_channels [expr {$west_channel >= 0 && $west_channel <= 12.0 + 1e-6 && \
    $east_channel >= 0 && $east_channel <= 12.0 + 1e-6}] \
    [format "north to south channels %.3f um (west) and %.3f um (east), 12 um at most" $west_channel $east_channel]
  set spine_left [lindex $nw 2]
  set spine_right [lindex $ne 0]
} else {
  set spine_left [$core xMin]
  set spine_right [$core xMax]
}

# bank columns
# The fakeram pins are on one edge of the macro, so an edge is the side that faces the crossbar.
set columns {}
set banks 0
set facing {}
set inside 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  incr banks
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $name
  set pin [[$inst findITerm clk] getBBox]
  dict set facing [$box xMin] [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax] ? "east" : "west"}]
  if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} {
    set inside 0
  }
  set width [$box dx]
}
set xs [lsort -integer [dict keys $columns]]
set counts [lmap x $xs {llength [dict get $columns $x]}]
verdict bank_columns [expr {$banks == 8 && $counts eq {4 4} && $inside}] \
  "$banks banks in columns of $counts, between the partitions: $inside"
if {[llength $xs] == 2} {
  set west_names [lsort [dict get $columns [lindex $xs 0]]]
  set east_names [lsort [dict get $columns [lindex $xs 1]]]
  set sides [list [dict get $facing [lindex $xs 0]] [dict get $facing [lindex $xs 1]]]
  set crossbar [um [expr {[lindex $xs 1] - [lindex $xs 0] - $width}]]
  verdict bank_facing [expr {$sides eq {east west} && $crossbar > 0}] \
    [format "west column faces %s, east column faces %s, crossbar channel %.3f um" {*}$sides $crossbar]
  set ordered [expr {[llength [lsearch -all -regexp $west_names {g_bank\[[0-3]\]}]] == 4}]
  verdict bank_order $ordered "west column holds [lmap name $west_names {regsub {.*g_bank\[(\d)\].*} $name {\1}}]"
}

# pins by edge
proc edge_of {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set edges {
  west  {^(ch\d+_(data|valid|ready)|cmd\d+_(valid|ready|op|pass))(\[\d+\])?$}
  east  {^(llr\d+_(data|valid|last|ready)|syn\d+_(valid|ready|weight)|dec\d+_(valid|code))(\[\d+\])?$}
  north {^(fill_(valid|ready|addr|data|last)|ring_(in|out)|clk|ring_clk|rst_n|ring_rst_n|scan_(en|in|out))(\[\d+\])?$}
}
set misplaced {}
set unassigned {}
set counted {}
set top_level [[[ord::get_db] getTech] findRoutingLayer 7]
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {edge pattern} $edges {
    if {[regexp $pattern $name]} {
      set want $edge
    }
  }
  if {$want eq ""} {
    lappend unassigned $name
    continue
  }
  dict incr counted $want
  set found [edge_of $bterm $die]
  if {$found ne $want} {
    lappend misplaced "$name on [expr {[llength $found] ? $found : {no pin}}]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins $name
      }
    }
  }
}
verdict pin_edges [expr {![llength $misplaced] && ![llength $unassigned]}] \
  "[join [lmap {edge count} $counted {format "%d %s" $count $edge}] ", "], [llength $misplaced] misplaced [lrange $misplaced 0 4], [llength $unassigned] in no group [lrange $unassigned 0 4]"

# routing layers
set channel [open $::env(CHECK_CONFIG)]
set config [read $channel]
close $channel
if {![regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> max_layer]} {
  set max_layer "unset"
}
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] && \
        [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high_wires [$net getName]
      break
    }
  }
}
set routed [llength [lsearch -all -inline -not [lmap net [$block getNets] {$net getWire}] NULL]]
verdict routing_layers [expr {$max_layer eq "M7" && ![llength $high_pins] && ![llength $high_wires]}] \
  "flow's top signal layer $max_layer (M7 wanted), [llength $high_pins] pins and [llength $high_wires] routed nets above M7, $routed nets routed"

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "UTILIZATION cells and macros over the core %.1f%%, cells over the area left by macros %.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}] \
  $cells $cell_area $macro_area $core_area]

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
