# srp_top floorplan: partitions 2x2 around the spine, two bank columns facing the crossbar channel

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Positions snap to 0.432 um in x, a common multiple of the site and the M3 to M5 pitches, and
# to 0.048 um in y, the M4 pitch, so that every copy's pins fall on the top's tracks.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# partitions
# The partition's pins are on its east edge as drawn, so the west pair is placed R0 and the east
# pair MY. The north and south copies of a pair are separated by the plain 12 um channel.
lassign [master_size srp_part] part_width part_height
set part_master [[ord::get_db] findMaster srp_part]
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [[$mterm getBBox] xMax] != [$part_master getWidth]} {
    error "floorplan: partition pin [$mterm getName] is not on the east edge"
  }
}
set channel 12.0
set part_stack [expr {2 * $part_height + $channel}]
if {$part_stack > $core_ury - $core_lly + 0.01} {
  error "floorplan: two partitions and the channel ($part_stack um) exceed the core height"
}
set south_y [snap [expr {$core_lly + ($core_ury - $core_lly - $part_stack) / 2}] 0.048]
set north_y [expr {$south_y + $part_height + $channel}]
set west_x [snap $core_llx 0.432]
set east_x [expr {[snap [expr {$core_urx - $part_width}] 0.432] - 0.432}]

foreach {name x y orientation} [list \
    u_part_nw $west_x $north_y R0 \
    u_part_sw $west_x $south_y R0 \
    u_part_ne $east_x $north_y MY \
    u_part_se $east_x $south_y MY] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  place_fixed $inst $x $y $orientation
}

# spine
set spine_left [expr {$west_x + $part_width}]
set spine_right $east_x
set spine_width [expr {$spine_right - $spine_left}]
utl::report "Spine from [format %.3f $spine_left] to [format %.3f $spine_right] um, [format %.1f $spine_width] um wide"

# The rows left north and south of the partition stacks serve nothing on their side of the
# spine, so they are cut back to the spine. A blockage would leave their end caps and taps
# under it, which detailed placement refuses.
set spine_llx [ord::microns_to_dbu $spine_left]
set spine_urx [ord::microns_to_dbu $spine_right]
set stack_lly [ord::microns_to_dbu $south_y]
set stack_ury [ord::microns_to_dbu [expr {$north_y + $part_height}]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $stack_lly && [$box yMin] < $stack_ury} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set first [expr {int(ceil(double($spine_llx - [$box xMin]) / $site_width))}]
  set count [expr {int(floor(double($spine_urx - [$box xMin]) / $site_width)) - $first}]
  set x [expr {[$box xMin] + $first * $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_width
  incr cut
}
utl::report "Cut $cut rows north and south of the partition stacks back to the spine"

# bank columns
# Banks 0 to 3 form the west column and 4 to 7 the east one, bank 0 and 4 at the north end. The
# fakeram pins are on the macro's west edge, so the west column is mirrored to face east. The
# crossbar channel between the columns is centered on the spine, and each column on the channel
# between the partitions. The 1.08 um between banks is less than two row halos, so no row is
# left between them.
lassign [master_size fakeram_256x128] bank_width bank_height
set crossbar 50.0
set bank_gap 1.08
set west_bank_x [snap [expr {($spine_left + $spine_right - $crossbar) / 2 - $bank_width}] 0.432]
set east_bank_x [snap [expr {($spine_left + $spine_right + $crossbar) / 2}] 0.432]
set bank_stack [expr {4 * $bank_height + 3 * $bank_gap}]
set bank_top [expr {$north_y - $channel / 2 + $bank_stack / 2}]
if {$bank_top > $core_ury || $bank_top - $bank_stack < $core_lly} {
  error "floorplan: four banks ($bank_stack um) do not fit in the core height"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      error "floorplan: no bank number in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] banks found, 8 expected"
}

foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set row [expr {$index % 4}]
  set y [snap_down [expr {$bank_top - ($row + 1) * $bank_height - $row * $bank_gap}] 0.048]
  if {$index < 4} {
    place_fixed $inst $west_bank_x $y MY
  } else {
    place_fixed $inst $east_bank_x $y R0
  }
}

# Check where every macro ended up, since place_macro moves a copy onto the tracks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::report [format "%-40s %-16s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# scan flops
# The swap builds each flop anew, so it comes ahead of the group below.
source $::env(COMMON_FLOW)/scan_swap.tcl

# register regions
# Each group of registers is held to a box with an inclusive region, and the count found must
# match the RTL, so that a renamed register fails here rather than going free.
proc hold_registers {name box pattern expected} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr held
    }
  }
  if {$held != $expected} {
    error "floorplan: $held instances found for $name, $expected expected"
  }
  utl::report "Region $name: $held instances in [lmap value $box {format %.1f $value}]"
}

set channel_low [expr {$south_y + $part_height + 0.54}]
set channel_high [expr {$north_y - 0.54}]

# syndrome registers
# Weight and decision registers have 356 ps to and from their east-edge pins. Placed freely,
# the decision registers sit by the thresholds in the spine, 150 um from their pins, and keep
# only 67 ps of it, so they and the weight registers are held to the east end of the east
# channel, where the pins are.
hold_registers syndrome_registers \
  [list [expr {$east_x + $part_width - 24.0}] $channel_low $core_urx $channel_high] \
  {^g_part\[\d\]\.u_sched\.(weight|weight_valid|syn_ready|dec_valid|dec_code)(\[\d+\])?\$} [expr {4 * 21}]

# stall registers
# The stall row compares each weight with the codeword's last one within the decision's cycle,
# so last_weight sits in a box of its own beside the weight registers, west of them in the same
# channel. Left to the scheduler in the spine's middle, the weight bits crossed 170 um and came
# back, and the decision outputs lost up to 89 ps.
hold_registers stall_registers \
  [list [expr {$east_x + $part_width - 44.0}] $channel_low [expr {$east_x + $part_width - 24.0}] $channel_high] \
  {^g_part\[\d\]\.u_sched\.last_weight(\[\d+\])?\$} [expr {4 * 16}]

# The compare and the load select join the registers. Left out, they gathered at the box's
# edge, and the 128 nets of the registers' inputs and outputs crossed it, 24 to 33 tracks over
# capacity at placement. The compare is every gate whose inputs all come from the weight and
# last_weight registers, from inverters of them or from such gates; the load select drives each
# register's D.
set stall_group [$block findGroup stall_registers]
set sources {}
foreach inst [$block getInsts] {
  if {[regexp {^g_part\[\d\]\.u_sched\.(last_)?weight(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]]} {
    dict set sources $inst 1
  }
}
set inverters {}
foreach inst [dict keys $sources] {
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set candidate [$load getInst]
    if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$candidate getMaster] getName]]} {
      dict set inverters $candidate 1
    }
  }
}
set cone {}
foreach inst [dict keys $sources] {
  if {[string match *last_weight* [$inst getName]]} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $sources [$driver getInst]]} {
      dict set cone [$driver getInst] 1
    }
  }
}
proc stall_driver_inside {input sources inverters cone} {
  if {[$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[[$input getNet] getFirstOutput] getInst]
  return [expr {[dict exists $sources $driver] || [dict exists $inverters $driver] || [dict exists $cone $driver]}]
}
set frontier [concat [lmap inst [dict keys $sources] {expr {[string match *last_weight* [$inst getName]] ? $inst : [continue]}}] \
  [dict keys $inverters]]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set candidate [$load getInst]
        if {![$load isInputSignal] || [dict exists $sources $candidate] || [dict exists $cone $candidate]
            || [dict exists $inverters $candidate] || [[$candidate getMaster] isSequential]} {
          continue
        }
        set inside 1
        set from_last 0
        foreach input [$candidate getITerms] {
          if {![$input isInputSignal]} {
            continue
          }
          if {![stall_driver_inside $input $sources $inverters $cone]} {
            set inside 0
            break
          }
          set driver [[[$input getNet] getFirstOutput] getInst]
          if {[dict exists $cone $driver] || [string match *last_weight* [$driver getName]]} {
            set from_last 1
          }
        }
        if {$inside && $from_last} {
          dict set cone $candidate 1
          lappend next $candidate
        }
      }
    }
  }
  set frontier $next
}
# inverters of the weights that feed the compare
foreach inst [dict keys $inverters] {
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $cone [$load getInst]]} {
      dict set cone $inst 1
      break
    }
  }
}
foreach inst [dict keys $cone] {
  $stall_group addInst $inst
}
utl::report "Region stall_registers: [dict size $cone] gates of the compare and load select"

# command registers
# The command slices and the sent flags face the cmd pins at the west end of the west channel,
# as the decision reaches them two cycles after the east edge. Placed freely they sit at the
# spine end of the channel, 100 um from their pins.
hold_registers command_registers \
  [list $core_llx $channel_low [expr {$west_x + 24.0}] $channel_high] \
  {^g_part\[\d\]\.u_sched\.(u_even_skid\.|u_odd_skid\.|cmd_sent)} [expr {4 * 30}]

# partition slices
# Every partition port has a register of the top's beside it: the sense and LLR slices, the
# request slice, the select register and its clock gate, agg_phase, the pass start and done
# registers and reset stage B. They are held to a strip of the spine beside the partition's pin
# group, between its edge and the bank column, in all four placements alike. The strip stops
# 4 um short of the partition's north edge, since the rows there carry the wires of the north
# pins. Placed freely, the select registers gathered in the crossbar channel up to 190 um from
# their pins, and stage B in the middle of the spine.
set pin_low 1e9
set pin_high -1e9
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_low [expr {min($pin_low, [ord::dbu_to_microns [$box yMin]])}]
  set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box yMax]])}]
}

proc bit_range {first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits $bit
  }
  return [join $bits |]
}

set strip 22.0
foreach {name index part_x part_y} [list nw 0 $spine_left $north_y sw 1 $spine_left $south_y \
    ne 2 [expr {$spine_right - $strip}] $north_y se 3 [expr {$spine_right - $strip}] $south_y] {
  set low [expr {$part_y + $pin_low - 16.0}]
  set high [expr {min($part_y + $pin_high, $part_y + $part_height - 4.0)}]
  set three [bit_range [expr {3 * $index}] 3]
  set eleven [bit_range [expr {11 * $index}] 11]
  set pattern [join [list \
    "^g_part\\\[$index\\\]\\.(g_stream\\\[\\d\\\]\\.u_part_skid|u_llr_part_skid)\\." \
    "^g_part\\\[$index\\\]\\.u_sched\\.(pass_valid|pass_index|pass_nbr|done_seen)" \
    "^u_cache\\.g_part\\\[$index\\\]\\.(select_data|u_select_gate)" \
    "^u_cache\\.(slice_valid|read_due)\\\[$index\\\]" \
    "^u_cache\\.agg_phase\\\[($three)\\\]" \
    "^u_cache\\.slice_addr\\\[($eleven)\\\]" \
    "^u_reset\\.(part_rst_n|part_ring_rst_n)\\\[$index\\\]"] |]
  hold_registers slices_$name [list $part_x $low [expr {$part_x + $strip}] $high] $pattern 810
}
