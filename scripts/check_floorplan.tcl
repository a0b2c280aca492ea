# Holds the floorplan, the placed partition and the flow settings to the floorplan and scan
# targets. CHECK_STAGE is floorplan (the database after the scan swap) or placed (after global
# placement); CHECK_ODB names the database. Prints one line per check and exits 1 on any miss.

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

proc is_physical {inst} {
  return [string match *WELLTAP* [[$inst getMaster] getType]]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# targets
set utilization_target 53.0
set utilization_margin 1.0
set aspect_target 1.6
set channel_target 12.0
set strip_layers {M4}
set top_layer M5
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# flow settings
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && \
  $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M1 to $top_layer wanted"

if {$::env(CHECK_STAGE) eq "floorplan"} {
  # utilization of cells and macros over the core, once the flops are scan flops
  set area 0.0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $inst]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match DFF* [$master getName]]} {
      incr plain
    }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "%.1f%% of %.0f um2 (target %.0f%% within %.0f)" $utilization $core_area \
      $utilization_target $utilization_margin]
  verdict scan_swap [expr {$plain == 0}] "$plain flops without a scan twin left"

  set aspect [expr {double([$die dy]) / [$die dx]}]
  verdict aspect [expr {abs($aspect - $aspect_target) <= 0.02}] \
    [format "%.3f x %.3f um, height over width %.3f (portrait 1:%.1f)" [um [$die dx]] \
      [um [$die dy]] $aspect $aspect_target]
  if {$failures} {
    exit 1
  }
  exit 0
}

# Macro block: four columns by two rows in the south-west corner of the core, flush with its
# edges; A and C face east, B and D face west; 12 um channels between A and B and between C and
# D, B and C back to back; lanes 0 to 31 in the west pair.
set columns {}
set placed_ok 1
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    set placed_ok 0
  }
  dict lappend columns [[$inst getBBox] xMin] $inst
}
verdict macro_count [expr {[llength $macros] == 8 && $placed_ok}] \
  "[llength $macros] macros, fixed: $placed_ok"

set xs [lsort -integer [dict keys $columns]]
verdict macro_columns [expr {[llength $xs] == 4 && \
  [lsort -unique [lmap x $xs {llength [dict get $columns $x]}]] eq {2}}] \
  "[llength $xs] columns of [lmap x $xs {llength [dict get $columns $x]}] macros"

if {[llength $xs] == 4} {
  set edges {}
  foreach x $xs {
    set east 0
    foreach inst [dict get $columns $x] {
      set box [$inst getBBox]
      set pin [[$inst findITerm clk] getBBox]
      set faces [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
      lappend edges [um [$box xMin]] [um [$box xMax]]
      dict lappend sides $x $faces
    }
  }
  set faces [lmap x $xs {lsort -unique [dict get $sides $x]}]
  verdict macro_facing [expr {$faces eq {east west east west}}] \
    "pins of the columns from west to east face $faces"

  set width [um [[[lindex $macros 0] getMaster] getWidth]]
  set gaps [list [expr {[um [lindex $xs 1]] - [um [lindex $xs 0]] - $width}] \
    [expr {[um [lindex $xs 2]] - [um [lindex $xs 1]] - $width}] \
    [expr {[um [lindex $xs 3]] - [um [lindex $xs 2]] - $width}]]
  lassign $gaps west_channel middle east_channel
  verdict macro_channels [expr {abs($west_channel - $channel_target) <= 0.1 && \
    abs($east_channel - $channel_target) <= 0.1 && $middle >= 0.072 && $middle <= 0.15}] \
    [format "channels %.3f and %.3f um, middle gap %.3f um" $west_channel $east_channel $middle]

  set south 1e9
  set north 0
  set ok 1
  set k 0
  foreach x $xs {
    foreach inst [dict get $columns $x] {
      set name [string map {\\ {}} [$inst getName]]
      set box [$inst getBBox]
      set south [expr {min($south, [$box yMin])}]
      set north [expr {max($north, [$box yMax])}]
      set half [expr {$k < 2 ? "low" : "high"}]
      set group [expr {$k % 2 ? "odd" : "even"}]
      if {![string match "u_lanes_$half.*.u_$group.*" $name]} {
        set ok 0
      }
    }
    incr k
  }
  verdict macro_lanes $ok "west pair holds u_lanes_low, east pair u_lanes_high, even west of odd"
  verdict macro_corner [expr {abs([um [lindex $xs 0]] - [um [$core xMin]]) <= 0.1 && \
    abs([um $south] - [um [$core yMin]]) <= 0.1}] \
    [format "block at %.3f %.3f, core at %.3f %.3f" [um [lindex $xs 0]] [um $south] \
      [um [$core xMin]] [um [$core yMin]]]
  set block_east [expr {[lindex $xs 3] + [[[lindex $macros 0] getMaster] getWidth]}]
  set block_north $north
} else {
  set block_east [$core xMax]
  set block_north [$core yMax]
}

# keep-outs: a placement blockage over the strip east of the block, no cell there but taps,
# and no row within the halo of a macro
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $block_east + 10 && [$box xMax] >= [$core xMax] - 10 && \
      [$box yMin] <= [$core yMin] + 10 && [$box yMax] >= $block_north - 10} {
    set covered 1
  }
}
verdict strip_blockage $covered "placement blockage over the strip east of the macro block"

# The channels' north openings carry their wires; a blockage must cover the top of each channel.
set mouths 0
if {[llength $xs] == 4} {
  foreach {west east} [list [lindex $xs 0] [lindex $xs 1] [lindex $xs 2] [lindex $xs 3]] {
    set channel_west [expr {$west + [[[lindex $macros 0] getMaster] getWidth]}]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $channel_west && [$box xMax] >= $east && \
          [$box yMax] >= $block_north && [$box yMin] < $block_north} {
        incr mouths
        break
      }
    }
  }
}
verdict channel_mouths [expr {$mouths == 2}] "$mouths of 2 channel openings under a placement blockage"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $block_east && [$box yMax] <= $block_north} {
    lappend intruders "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
verdict strip_cells [expr {![llength $intruders]}] \
  "[llength $intruders] cells in the strip [lrange $intruders 0 4]"

set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set close 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 && \
        [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
      incr close
    }
  }
}
verdict macro_halo [expr {$close == 0}] "$close rows inside a macro's halo"

# pins: all on the east edge beside the lane array, on M4, in the committed order, clock first
source $::env(PART_FLOW)/pin_order.tcl
set order [ordered_pins $block $pin_order]
set problems {}
set previous ""
set southmost ""
foreach name $order {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$layer ni $strip_layers} {
    lappend problems "$name on $layer"
  }
  if {[$box xMax] != [$die xMax]} {
    lappend problems "$name off the east edge"
  }
  if {$y < $block_north} {
    lappend problems "$name beside the macro block"
  }
  if {$previous ne "" && $y - $previous < [ord::microns_to_dbu $pin_pitch] - 1} {
    lappend problems "$name out of order or closer than three tracks"
  }
  if {$southmost eq "" || $y < $south_y} {
    set southmost $name
    set south_y $y
  }
  set previous $y
}
verdict pins [expr {![llength $problems]}] \
  "[llength $order] pins, [llength $problems] misplaced [lrange $problems 0 4]"
verdict clock_pin [expr {$southmost eq "clk"}] "south end of the group: $southmost"

# supply layers stay at or below M5
set high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
}
verdict supply_layers [expr {![llength $high]}] "[llength [lsort -unique $high]] supply shapes above $top_layer"

# scan chains: traced from each scan_in through SI and QN (and any buffers and lockup latches)
# to its scan_out. Lockups are not flops and are not counted in a chain's length.
set ::lockups {}
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^DLLx} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend ::lockups $inst
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set on_chains 0
set lengths {}
foreach k {0 1 2 3} {
  set want [expr {$k < 3 ? "clk" : "ring_clk"}]
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set length 0
  set problem ""
  set last ""
  set ::lockups {}
  while {$problem eq ""} {
    set loads [loads_through_buffers $net]
    set next {}
    set ended 0
    foreach item $loads {
      lassign $item kind load
      if {$kind eq "bterm"} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] SI pins after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set clock [clock_port [[$last findITerm CLK] getNet]]
    if {$clock ne $want} {
      set problem "[$last getName] on $clock"
      break
    }
    incr length
    if {$length > $scan_flops} {
      set problem "a loop"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$problem eq "" && $last ne "" && [regexp {(^|\.)stage1(\\?\[|\$|$)} [$last getName]]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  foreach latch [lsort -unique $::lockups] {
    set clock [clock_port [[$latch findITerm CLK] getNet]]
    if {$problem eq "" && $clock ne $want} {
      set problem "lockup [$latch getName] on $clock"
    }
  }
  verdict chain_$k [expr {$problem eq "" && $length > 0}] \
    "$length flops on $want, [llength [lsort -unique $::lockups]] lockups[expr {$problem eq "" ? "" : ", $problem"}]"
  incr on_chains $length
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 2]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict chain_balance [expr {$spread <= 2}] "clk chains of $core_lengths flops"
verdict chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on a chain"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
