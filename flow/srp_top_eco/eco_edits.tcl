# Release 1.3 ECO: NBR_SKIP from the release 1.2 top's spare cells
#
# Every gate and flop of the change is a spare of the 1.2 top (flow/common/spares.tcl), taken
# nearest to the logic it joins, and only pin connections change. A logic signal is kept as the
# nets that carry it true and inverted, so that a register's QN serves without an inverter and
# an inverter is spent only where neither polarity exists yet.

set block [ord::get_db_block]

# what the run did, for the record and the spare check
set ::eco_spares {}
set ::eco_nets [dict create]
set ::eco_log {}
set ::eco_registers [dict create]

proc note {text} {
  lappend ::eco_log $text
  utl::report "eco: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the 1.2 database"
  }
  return $inst
}

proc touched {net} {
  dict set ::eco_nets [$net getName] $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
  return [format %.1f [ord::dbu_to_microns [expr {round($dbu)}]]]
}

# Free spares by kind. Groups in the floorplan are spare_gNN_<role>; the tie cells stay tied.
set ::spare_free [dict create]
set ::spare_all [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_(nand2|nor2|inv|buf|aoi21|aoi22|flop)(_\d)?$} [$inst getName] -> kind]} {
    continue
  }
  dict lappend ::spare_free $kind $inst
  dict lappend ::spare_all $kind $inst
  if {$kind eq "flop"} {
    set ::start_loads([$inst getName]) [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {$iterm getId}]
  }
}
dict for {kind insts} $::spare_free {
  note "[llength $insts] free spares of kind $kind"
}

# The function being built, for the record
set ::function "none"

# instance names without the escapes that the database keeps before brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc glob_escape {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# The nearest free spare of a kind to a point, taken for a function.
proc take_spare {kind point function} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [dict get $::spare_free $kind] {
    if {$kind eq "flop" && [high_wire [[$inst findITerm QN] getNet]]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind left for $function"
  }
  set free [dict get $::spare_free $kind]
  dict set ::spare_free $kind [lsearch -all -inline -not -exact $free $best]
  lappend ::eco_spares [list [$best getName] $kind $::function $function [microns $best_distance]]
  if {$kind eq "flop"} {
    set ::logic_kind([$best getName]) flop
  }
  return $best
}

# A spare input leaves its group's tie net for a logic net.
# Spares and their tie nets are held dont_touch, which is lifted for the edit only.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touched $old
    set tie_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $tie_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "eco_$name"]
  if {$net eq "NULL"} {
    error "eco: net eco_$name exists"
  }
  touched $net
  return $net
}

# Where a net's pins are, for placing the gate that reads it.
proc net_point {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Signals: ::true($s) and ::inverted($s) name the nets that carry signal s and its complement.

# Wires on M6 and above must not change, so a net that has any is never touched.
proc high_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    # a via counts by its top layer
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [regexp {^(M[6-9]|V[5-9]|Pad)$} [$layer getName]]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The nets that carry a register's output, through the buffers and inverters that the 1.2
# netlist hangs on its QN, with the polarity of each (1 true).
proc output_nets {net polarity {depth 0}} {
  set found [list [list $net $polarity]]
  if {$depth >= 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$load getMaster] isSequential]} {
      continue
    }
    if {[is_buffer $load] || [is_inverter $load]} {
      set out [[$load findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[output_nets $out [expr {[is_inverter $load] ? !$polarity : $polarity}] \
          [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A register of 1.2, by its instance name: for each polarity the net without wire on M6 and above
# whose driver is nearest to where the change reads it. A flop's own QN counts 20 um further,
# since a load added there slows the 1.2 paths that start at the flop. Where no net qualifies, a
# spare flop on the same D net copies the register.
proc register {signal inst_name point} {
  set inst [find_inst $inst_name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name has no QN net"
  }
  lassign $point x y
  set best(true) ""
  set best(inverted) ""
  foreach entry [output_nets $net 0] {
    lassign $entry candidate polarity
    set side [expr {$polarity ? "true" : "inverted"}]
    if {[high_wire $candidate]} {
      continue
    }
    set driver ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {[[$driver getMaster] isSequential]} {
      incr distance [ord::microns_to_dbu 20]
    }
    if {$best($side) eq "" || $distance < [lindex $best($side) 1]} {
      set best($side) [list $candidate $distance]
    }
  }
  foreach side {true inverted} {
    if {$best($side) ne ""} {
      set ::${side}($signal) [lindex $best($side) 0]
    }
  }
  if {![info exists ::true($signal)] && ![info exists ::inverted($signal)]} {
    set d_net [[$inst findITerm D] getNet]
    if {[high_wire $d_net]} {
      error "eco: neither the outputs nor the D net of $inst_name are free of M6 and above"
    }
    set copy [take_spare flop [center $inst] "copy of $inst_name"]
    connect_pin $copy D $d_net
    set ::inverted($signal) [[$copy findITerm QN] getNet]
    dict set ::eco_registers [$copy getName] [string map {\\ ""} [regsub {\$.*$} $inst_name ""]]
    note "[plain_name $inst] has wire on M6 and above at every output, so [$copy getName] copies it"
  }
}

# spares set aside for a gate, by the name of its output
set ::reserved [dict create]
proc reserve {kind point function} {
  dict set ::reserved $function [take_spare $kind $point $function]
}

proc gate {kind function inputs point} {
  if {[dict exists $::reserved $function]} {
    set inst [dict get $::reserved $function]
    dict unset ::reserved $function
  } else {
    set inst [take_spare $kind $point $function]
  }
  set pins [dict get {nand2 {A B} nor2 {A B} inv {A} buf {A} aoi21 {A1 A2 B} aoi22 {A1 A2 B1 B2}} $kind]
  foreach pin $pins net $inputs {
    connect_pin $inst $pin $net
  }
  set ::logic_kind([$inst getName]) $kind
  set out [new_net $function]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $out
  $inst setDoNotTouch $held
  return $out
}

proc point_of {nets} {
  set points {}
  foreach net $nets {
    lappend points [net_point $net]
  }
  return [mean_point $points]
}

proc true_of {signal} {
  if {![info exists ::true($signal)]} {
    set ::true($signal) [gate inv ${signal} [list $::inverted($signal)] [net_point $::inverted($signal)]]
  }
  return $::true($signal)
}

proc inverted_of {signal} {
  if {![info exists ::inverted($signal)]} {
    set ::inverted($signal) [gate inv ${signal}_n [list $::true($signal)] [net_point $::true($signal)]]
  }
  return $::inverted($signal)
}

# AND of signals, inverted where a name starts with !, as the cheapest tree of NANDs and NORs, and
# of the cheapest the shallowest:
# a NOR of complements gives an AND true, a NAND of true values gives it inverted, and a leaf
# whose polarity does not exist yet costs an inverter. want is the polarity that the reader
# needs (1 true, 0 inverted).
proc literal {name} {
  if {[string index $name 0] eq "!"} {
    set signal [string range $name 1 end]
    set complement "${signal}_not"
    if {![info exists ::true($complement)] && [info exists ::inverted($signal)]} {
      set ::true($complement) $::inverted($signal)
    }
    if {![info exists ::inverted($complement)] && [info exists ::true($signal)]} {
      set ::inverted($complement) $::true($signal)
    }
    return $complement
  }
  if {![info exists ::true($name)] && ![info exists ::inverted($name)]} {
    error "eco: signal $name has no net"
  }
  return $name
}

proc has {signal polarity} {
  if {$polarity} {
    return [info exists ::true($signal)]
  }
  return [info exists ::inverted($signal)]
}

proc tree_cost {mask polarity} {
  global tree_leaves tree_memo
  if {[dict exists $tree_memo $mask,$polarity]} {
    return [dict get $tree_memo $mask,$polarity]
  }
  set bits {}
  for {set index 0} {$index < [llength $tree_leaves]} {incr index} {
    if {$mask & (1 << $index)} {
      lappend bits $index
    }
  }
  if {[llength $bits] == 1} {
    set leaf [lindex $tree_leaves [lindex $bits 0]]
    set plans [list [list [expr {[has $leaf $polarity] ? 0 : 1}] [expr {[has $leaf $polarity] ? 0 : 1}] leaf]]
  } else {
    set plans {}
    set low [expr {1 << [lindex $bits 0]}]
    set rest [expr {$mask & ~$low}]
    # every split into two parts, the lowest leaf in the first
    set sub $rest
    while 1 {
      set first [expr {$sub | $low}]
      set second [expr {$mask & ~$first}]
      if {$second} {
        set one [tree_cost $first [expr {!$polarity}]]
        set two [tree_cost $second [expr {!$polarity}]]
        set cost [expr {1 + [lindex $one 0] + [lindex $two 0]}]
        set depth [expr {1 + max([lindex $one 1], [lindex $two 1])}]
        lappend plans [list $cost $depth split $first $second]
      }
      if {$sub == 0} {
        break
      }
      set sub [expr {($sub - 1) & $rest}]
    }
  }
  # fewest gates, and of those the shallowest tree
  set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 $plans]] 0]
  dict set tree_memo $mask,$polarity $best
  return $best
}

proc tree_build {result mask polarity point} {
  global tree_leaves
  lassign [tree_cost $mask $polarity] cost depth kind first second
  if {$kind eq "leaf"} {
    for {set index 0} {!($mask & (1 << $index))} {incr index} {}
    set leaf [lindex $tree_leaves $index]
    return [expr {$polarity ? [true_of $leaf] : [inverted_of $leaf]}]
  }
  set inputs [list [tree_build ${result}_a $first [expr {!$polarity}] $point] \
    [tree_build ${result}_b $second [expr {!$polarity}] $point]]
  set where [expr {$point ne "" ? $point : [point_of $inputs]}]
  if {$polarity} {
    return [gate nor2 $result $inputs $where]
  }
  return [gate nand2 ${result}_n $inputs $where]
}

proc and_all {result names want {point ""}} {
  global tree_leaves tree_memo
  set tree_leaves {}
  foreach name $names {
    lappend tree_leaves [literal $name]
  }
  if {[llength $tree_leaves] == 1} {
    set only [lindex $tree_leaves 0]
    set net [expr {$want ? [true_of $only] : [inverted_of $only]}]
  } else {
    set tree_memo [dict create]
    set mask [expr {(1 << [llength $tree_leaves]) - 1}]
    set net [tree_build $result $mask $want $point]
  }
  if {$want} {
    set ::true($result) $net
  } else {
    set ::inverted($result) $net
  }
  return $result
}

# a ^ b (want 1) or its complement (want 0): an AOI22 on both polarities of both, or for a ^ b
# a NOR and an AOI21 on the true values, whichever costs fewer gates with inverters counted
proc xor2 {result a b want point} {
  set missing [expr {![has $a 1] + ![has $a 0] + ![has $b 1] + ![has $b 0]}]
  set by_aoi21 [expr {2 + ![has $a 1] + ![has $b 1] + !$want}]
  if {1 + $missing <= $by_aoi21} {
    if {$want} {
      set inputs [list [true_of $a] [true_of $b] [inverted_of $a] [inverted_of $b]]
    } else {
      set inputs [list [true_of $a] [inverted_of $b] [inverted_of $a] [true_of $b]]
    }
    set net [gate aoi22 [expr {$want ? $result : "${result}_n"}] $inputs $point]
  } else {
    set either [gate nor2 ${result}_either [list [true_of $a] [true_of $b]] $point]
    set net [gate aoi21 $result [list [true_of $a] [true_of $b] $either] $point]
    set ::true($result) $net
    if {!$want} {
      set net [inverted_of $result]
    }
  }
  if {$want} {
    set ::true($result) $net
  } else {
    set ::inverted($result) $net
  }
  return $result
}

# A register input of 1.2 takes a new function of its old next state: the D pin leaves its net
# for the new one. The old net keeps its driver and its other loads.
# A register input of 1.2 is taken where its net has no wire on M6 and above: at the D pin, or
# at the input of the first buffer of a chain that leads to it alone.
proc input_pin {inst_name} {
  set iterm [[find_inst $inst_name] findITerm D]
  while {[high_wire [$iterm getNet]]} {
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      error "eco: the input of $inst_name has wire on M6 and above up to [$net getName]"
    }
    if {![is_buffer $driver]} {
      # the gate that drives the long wire; the clear goes in at its inputs
      return [list gate $driver]
    }
    set iterm [$driver findITerm A]
  }
  return [list pin $iterm]
}

proc old_next_state {signal inst_name} {
  lassign [input_pin $inst_name] kind where
  set ::input_pin($signal) [list $kind $where]
  if {$kind eq "pin"} {
    set ::true($signal) [$where getNet]
    touched $::true($signal)
  }
  return $signal
}

# A register input that must read (old and not clear). At a pin, a new gate takes the old net;
# where the driving gate's output runs on M6 and above, its inputs take the clear: every input
# of a NAND ORed with it, or one input of a NOR or an inverter.
proc clear_register {old clear point} {
  lassign $::input_pin($old) kind where
  if {$kind eq "pin"} {
    and_all ${old}_cleared [list $old !$clear] 1 $point
    move_pin $where $::true(${old}_cleared)
    return
  }
  set master [[$where getMaster] getName]
  if {[regexp {^NAND[234]x} $master]} {
    set pins {}
    foreach iterm [$where getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  } elseif {[regexp {^(NOR[234]x|INVx)} $master]} {
    set pins [list [$where findITerm A]]
  } else {
    error "eco: [plain_name $where] ($master) drives a register input on M6 and above"
  }
  set index 0
  foreach iterm $pins {
    if {[high_wire [$iterm getNet]]} {
      note "[plain_name $where] has an input on M6 and above, [[$iterm getNet] getName], which the edit must change"
    }
    set input ${old}_input[incr index]
    set ::true($input) [$iterm getNet]
    touched [$iterm getNet]
    # a or clear, as the complement of (not a and not clear)
    and_all ${input}_or [list !$input !$clear] 0 [center $where]
    move_pin $iterm $::inverted(${input}_or)
  }
  note "[plain_name $where] drives a register input on M6 and above; its inputs take the clear"
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touched $net
  $inst setDoNotTouch $held
}



# A spare flop takes a D net and gives its QN; it stays on its scan chain.
proc spare_register {signal function d_net point} {
  set inst [take_spare flop $point $function]
  connect_pin $inst D $d_net
  set ::inverted($signal) [[$inst findITerm QN] getNet]
  if {$::inverted($signal) eq "NULL"} {
    error "eco: [$inst getName] has no QN net"
  }
  touched $::inverted($signal)
  return $inst
}

# Load pins of a register's output, through buffers and inverters, whose fan-out ends only in
# registers whose names match a pattern; each with the polarity that it reads.
set ::cone_memo [dict create]
proc cone_registers {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    # spare flops that the edits have already used are new registers, not 1.2's
    if {[string match spare_* [$inst getName]]} {
      return {}
    }
    return [list [plain_name $inst]]
  }
  if {[dict exists $::cone_memo [$inst getName]]} {
    return [dict get $::cone_memo [$inst getName]]
  }
  if {$depth > 12} {
    error "eco: fan-out of [$inst getName] deeper than 12 gates"
  }
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[cone_registers $load [expr {$depth + 1}]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::cone_memo [$inst getName] $found
  return $found
}

proc loads_toward {net pattern polarity {depth 0}} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      if {$pin eq "D" && [string match "[glob_escape $pattern]*" [plain_name $inst]]} {
        lappend result [list $iterm $polarity]
      }
      continue
    }
    set registers [cone_registers $iterm 0]
    set inside [lsearch -all -inline -glob $registers "[glob_escape $pattern]*"]
    if {![llength $inside]} {
      continue
    }
    if {[llength $inside] == [llength $registers]} {
      lappend result [list $iterm $polarity]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 6} {
      set flip [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend result {*}[loads_toward [[$inst findITerm Y] getNet] $pattern $flip [expr {$depth + 1}]]
    } else {
      error "eco: [$inst getName]/$pin reads [$net getName] for registers inside and outside $pattern"
    }
  }
  return $result
}

# The same signal on a net without wire on M6 and above: back through the buffers and inverters
# that drive a long net, with the polarity against it (1 the same).
proc low_equivalent {net} {
  set polarity 1
  set current $net
  while {[high_wire $current]} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
      error "eco: no net without wire on M6 and above carries [$net getName]"
    }
    if {[is_inverter $driver]} {
      set polarity [expr {!$polarity}]
    }
    set current [[$driver findITerm A] getNet]
  }
  return [list $current $polarity]
}

# Moves load pins found by loads_toward onto a new signal, each to the polarity that it read. A
# pin on a net with wire on M6 and above stays: an OR gate that reads the complement there has
# its output ANDed instead with "not (extra and none of its other inputs)", which is the same as
# reading the complement of (old or extra).
proc move_loads {loads signal extra} {
  set count 0
  foreach load $loads {
    lassign $load iterm polarity
    if {![high_wire [$iterm getNet]]} {
      move_pin $iterm [expr {$polarity ? [true_of $signal] : [inverted_of $signal]}]
      incr count
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {![regexp {^OR[234]x} [[$inst getMaster] getName]] || $polarity} {
      error "eco: $name reads [[$iterm getNet] getName], which has wire on M6 and above"
    }
    set out [[$inst findITerm Y] getNet]
    if {[high_wire $out]} {
      error "eco: $name drives [$out getName], which has wire on M6 and above"
    }
    set prefix or_[incr ::or_rewrites]
    set idle [list $extra]
    set index 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && $other ne $iterm} {
        lassign [low_equivalent [$other getNet]] net polarity
        set side [expr {$polarity ? "true" : "inverted"}]
        set ::${side}(${prefix}_input[incr index]) $net
        touched $net
        lappend idle !${prefix}_input$index
      }
    }
    set where [center $inst]
    set readers {}
    foreach reader [$out getITerms] {
      if {[$reader isInputSignal]} {
        lappend readers $reader
      }
    }
    and_all ${prefix}_idle $idle 1 $where
    set ::true(${prefix}_old) $out
    touched $out
    and_all ${prefix}_new [list ${prefix}_old !${prefix}_idle] 1 $where
    foreach reader $readers {
      move_pin $reader $::true(${prefix}_new)
    }
    note "$name reads the slot's full mark on a net with wire on M6 and above; its output is gated"
    incr count
  }
  return $count
}
set ::or_rewrites 0

## Node 0: the access that the ring node performs, and the decode of 0x003

set access u_regs.u_ring_node.u_access
set node0 [center [find_inst "$access.access_pulse\$_DFF_P_"]]
register pulse "$access.access_pulse\$_DFF_P_" $node0
register spine_reset_n "u_reset.spine_rst_n\$_DFF_P_" $node0
register reg_write "$access.reg_write\$_DFFE_PP_" $node0
for {set bit 0} {$bit < 12} {incr bit} {
  register wdata$bit "$access.reg_wdata\[$bit\]\$_DFFE_PP_" $node0
}

# reg_valid and address 0x003
set ::function "decode of 0x003"
# The address that reg_addr takes next is its D pins' nets; their decode goes into the spare flop
# that holds reg_skip beside reg_addr, so the access cycle sees 0x003 straight from a register.
for {set bit 0} {$bit < 9} {incr bit} {
  set net [[[find_inst "$access.reg_addr\[$bit\]\$_DFFE_PP_"] findITerm D] getNet]
  if {[high_wire $net]} {
    error "eco: the D net of reg_addr bit $bit has wire on M6 and above"
  }
  set ::true(addr_next$bit) $net
}
and_all skip_address_next {!addr_next8 !addr_next7 !addr_next6 !addr_next5 !addr_next4 !addr_next3 \
  !addr_next2 addr_next1 addr_next0} 1 $node0
set flop [spare_register reg_skip reg_skip [true_of skip_address_next] $node0]
dict set ::eco_registers [$flop getName] "$access.reg_skip"
and_all access_3 {pulse spine_reset_n reg_skip} 1 $node0
and_all write_3 {pulse spine_reset_n reg_skip reg_write} 0 $node0
# the write reaches the four request registers through a buffer of its own
set ::inverted(write_3_driven) [gate buf write_3_driven [list $::inverted(write_3)] $node0]
note "node 0: decode of 0x003 built"

# The read-back gates sit beside the read data registers, so their spares are set aside before
# the schedulers take theirs. access_3 reaches them through buffers, one for each 60 um.
set ::function "read-back of 0x003"
set read_back_bits {0 1 2 3 4 5 6 7 8 9 10 11}
foreach bit $read_back_bits {
  set here [center [find_inst "$access.access_rdata\[$bit\]\$_DFFE_PP_"]]
  reserve aoi21 $here rdata_next${bit}_n
  reserve inv $here rdata_next$bit
}
set access_copies {}
foreach bit $read_back_bits {
  set aoi [dict get $::reserved rdata_next${bit}_n]
  lassign [center $aoi] x y
  set copy ""
  foreach {net cx cy} $access_copies {
    if {abs($cx - $x) + abs($cy - $y) < [ord::microns_to_dbu 60]} {
      set copy $net
      break
    }
  }
  if {$copy eq ""} {
    set copy [gate buf access_3_copy[llength $access_copies] [list [true_of access_3]] [list $x $y]]
    lappend access_copies $copy $x $y
  }
  set ::access_copy($bit) $copy
}

## Each partition's scheduler

set read_back {}
for {set p 0} {$p < 4} {incr p} {
  set sched "g_part\[$p\].u_sched"
  set here [center [find_inst "$sched.fill_wait\$_DFF_P_"]]
  set ::function "scheduler state p$p"
  register fill_wait$p "$sched.fill_wait\$_DFF_P_" $here
  register cmd_busy$p "$sched.cmd_busy\[0\]\$_DFF_P_" $here
  register dec_valid$p "$sched.dec_valid\$_DFF_P_" $here
  register dec_code0_$p "$sched.dec_code\[0\]\$_DFF_P_" $here
  register dec_code1_$p "$sched.dec_code\[1\]\$_DFF_P_" $here
  register slot_full$p "u_fill.slot_full\[$p\]\$_DFFE_PP_" $here
  register core_reset_n$p "u_reset.core_rst_n\[$p\]\$_DFF_P_" $here

  # the neighbor command, as the scheduler's decision gives it
  set ::function "neighbor command count p$p"
  and_all nbr_start$p [list dec_valid$p dec_code1_$p !dec_code0_$p] 1 $here

  # 2-bit neighbor command count, cleared by the core reset
  set count0 [take_spare flop $here count0_$p]
  set count1 [take_spare flop $here count1_$p]
  dict set ::eco_registers [$count0 getName] "$sched.nbr_count\[0\]"
  dict set ::eco_registers [$count1 getName] "$sched.nbr_count\[1\]"
  set ::inverted(count0_$p) [[$count0 findITerm QN] getNet]
  set ::inverted(count1_$p) [[$count1 findITerm QN] getNet]
  touched $::inverted(count0_$p)
  touched $::inverted(count1_$p)
  xor2 count0_toggle$p count0_$p nbr_start$p 0 $here
  and_all count0_next$p [list core_reset_n$p count0_toggle$p] 1 $here
  connect_pin $count0 D [true_of count0_next$p]
  and_all count_carry$p [list count0_$p nbr_start$p] 1 $here
  xor2 count1_toggle$p count1_$p count_carry$p 0 $here
  and_all count1_next$p [list core_reset_n$p count1_toggle$p] 1 $here
  connect_pin $count1 D [true_of count1_next$p]

  # skip request: bit p written to 0x003 with the partition's count, registered beside it
  set low [expr {2 * $p + 4}]
  set high [expr {2 * $p + 5}]
  set ::function "skip request p$p"
  xor2 count_miss0_$p wdata$low count0_$p 0 $here
  xor2 count_miss1_$p wdata$high count1_$p 0 $here
  # the write's decode comes last, one gate ahead of the request register
  and_all skip_terms$p [list core_reset_n$p wdata$p !count_miss0_$p !count_miss1_$p] 0 $here
  and_all request_next$p [list write_3_driven skip_terms$p] 1 $here
  set request [spare_register skip_request$p skip_request$p [true_of request_next$p] $here]
  dict set ::eco_registers [$request getName] "$sched.skip_request"

  # waiting for the page with the command sent, and the skip taken
  set ::function "skip taken p$p"
  and_all waiting$p [list fill_wait$p !cmd_busy$p] 1 $here
  and_all skip$p [list skip_request$p waiting$p !slot_full$p] 1 $here

  # the fill pass sees the slot full or a request
  set ::function "fill pass p$p"
  and_all slot_empty$p [list !slot_full$p !skip_request$p] 0 $here
  set ::true(slot_ready$p) $::inverted(slot_empty$p)
  if {[info exists ::true(slot_empty$p)]} {
    set ::inverted(slot_ready$p) $::true(slot_empty$p)
  }
  set full_net [[find_inst "u_fill.slot_full\[$p\]\$_DFFE_PP_"] findITerm QN]
  set moved [move_loads [loads_toward [$full_net getNet] "$sched." 0] slot_ready$p skip_request$p]
  note "partition $p: $moved scheduler loads of the slot's full mark moved to full-or-request"

  # pass_nbr, u and the slot's wait are cleared by a skip
  foreach {name function inst_name} [list pass_nbr "pass_nbr p$p" "$sched.pass_nbr\$_DFF_P_" nbr_used "u p$p" "$sched.nbr_used\$_DFFE_PP_" \
      awaiting "slot wait p$p" "u_fill.awaiting\[$p\]\$_DFFE_PP_"] {
    set ::function $function
    old_next_state ${name}_old$p $inst_name
    clear_register ${name}_old$p skip$p [center [find_inst $inst_name]]
  }

  lappend read_back $p waiting$p $low count0_$p $high count1_$p
}

## Read-back of 0x003 into the access's read data register

set ::function "read-back of 0x003"
foreach {bit signal} $read_back {
  set inst_name "$access.access_rdata\[$bit\]\$_DFFE_PP_"
  set here [center [find_inst $inst_name]]
  old_next_state rdata_old$bit $inst_name
  lassign $::input_pin(rdata_old$bit) kind pin
  if {$kind ne "pin"} {
    error "eco: the read data register $bit has its input on M6 and above"
  }
  # old | (access_3 & signal), from an AOI21 and an inverter
  set ::inverted(rdata_next$bit) [gate aoi21 rdata_next${bit}_n \
    [list $::access_copy($bit) [true_of $signal] $::true(rdata_old$bit)] $here]
  move_pin $pin [true_of rdata_next$bit]
}
note "node 0: read-back of 0x003 on bits 11:0"

## Spare assignment, improved

# The nearest free spare at the time a gate is built is not the best once the whole change
# stands: the first functions take the spares beside the schedulers and the last ones go far.
# So each used spare's function is swapped with another spare of its kind, used or free,
# wherever that shortens the wires to the pins it joins, for a few rounds.

proc tie_net {inst} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  return [[ord::get_db_block] findNet ${group}_tie_lo]
}

# A spare may stand in for a gate of another kind: a NAND2 or NOR2 with both inputs on one net
# for an inverter, an AOI22 with both B inputs on one net for an AOI21. Each logical pin of a
# function goes to these physical pins.
proc physical_kind {inst} {
  regexp {^spare_g\d+_(nand2|nor2|inv|buf|aoi21|aoi22|flop)} [$inst getName] -> kind
  return $kind
}

proc pin_map {logic physical} {
  switch -- $logic,$physical {
    inv,inv - buf,buf {return {A}}
    inv,nand2 - inv,nor2 {return {{A B}}}
    nand2,nand2 - nor2,nor2 {return {A B}}
    aoi21,aoi21 {return {A1 A2 B}}
    aoi21,aoi22 {return {A1 A2 {B1 B2}}}
    aoi22,aoi22 {return {A1 A2 B1 B2}}
    flop,flop {return {D}}
  }
  return ""
}

proc can_host {physical logic} {
  return [expr {$logic eq "" || [pin_map $logic $physical] ne ""}]
}

# the change's pins of a spare: its function's kind, the nets of its logical inputs, the
# gate's output, a flop's new loads; an unused spare has none
proc spare_pins {inst} {
  set name [$inst getName]
  if {![info exists ::logic_kind($name)]} {
    return [list "" {} "" {}]
  }
  set logic $::logic_kind($name)
  set inputs {}
  foreach pins [pin_map $logic [physical_kind $inst]] {
    lappend inputs [[$inst findITerm [lindex $pins 0]] getNet]
  }
  set output ""
  set loads {}
  if {$logic eq "flop"} {
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if {[$load isInputSignal] && [$load getId] ni $::start_loads($name)} {
        lappend loads $load
      }
    }
  } else {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      set output ""
    }
  }
  return [list $logic $inputs $output $loads]
}

proc spare_cost {pins point skip} {
  lassign $pins logic inputs output loads
  lassign $point x y
  set nets $inputs
  if {$output ne ""} {
    lappend nets $output
  }
  set cost 0
  foreach net $nets {
    set xs 0
    set ys 0
    set count 0
    set weight 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $skip} {
        continue
      }
      # a wire added to a 1.2 net loads 1.2 paths, so it weighs three times
      if {![string match spare_* [$inst getName]]} {
        set weight 3
      }

      lassign [center $inst] px py
      incr xs $px
      incr ys $py
      incr count
    }
    if {[dict exists $::net_weight [$net getName]]} {
      set weight [expr {$weight * [dict get $::net_weight [$net getName]]}]
    }
    if {$::plain_cost} {
      set weight 1
    }
    if {$count} {
      set cost [expr {$cost + $weight * (abs($x - $xs / $count) + abs($y - $ys / $count))}]
    }
  }
  foreach load $loads {
    lassign [center [$load getInst]] px py
    set cost [expr {$cost + abs($x - $px) + abs($y - $py)}]
  }
  return $cost
}

proc unplug {inst pins} {
  lassign $pins logic inputs output loads
  set tie [tie_net $inst]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie} {
      touched [$iterm getNet]
      $iterm disconnect
      $iterm connect $tie
    }
  }
  if {$output ne ""} {
    [$inst findITerm Y] disconnect
  }
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  touched $tie
  unset -nocomplain ::logic_kind([$inst getName])
}

proc plug {inst pins} {
  lassign $pins logic inputs output loads
  if {$logic eq ""} {
    return
  }
  set tie [tie_net $inst]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach physical [pin_map $logic [physical_kind $inst]] net $inputs {
    foreach pin $physical {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {$output ne ""} {
    [$inst findITerm Y] connect $output
  }
  if {[llength $loads]} {
    set qn [[$inst findITerm QN] getNet]
    foreach load $loads {
      move_pin $load $qn
    }
    touched $qn
  }
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  touched $tie
  set ::logic_kind([$inst getName]) $logic
}

proc swap_spares {one two} {
  set first [spare_pins $one]
  set second [spare_pins $two]
  unplug $one $first
  unplug $two $second
  plug $one $second
  plug $two $first
  # the record follows the function
  set rows {}
  foreach row $::eco_spares {
    set name [lindex $row 0]
    if {$name eq [$one getName]} {
      lset row 0 [$two getName]
      lset row 1 [physical_kind $two]
    } elseif {$name eq [$two getName]} {
      lset row 0 [$one getName]
      lset row 1 [physical_kind $one]
    }
    lappend rows $row
  }
  set ::eco_spares $rows
  foreach {a b} [list [$one getName] [$two getName] [$two getName] [$one getName]] {
    if {[dict exists $::eco_registers $a]} {
      dict set moved $b [dict get $::eco_registers $a]
    }
  }
  foreach name [list [$one getName] [$two getName]] {
    dict unset ::eco_registers $name
  }
  if {[info exists moved]} {
    set ::eco_registers [dict merge $::eco_registers $moved]
  }
}

proc improve_assignment {rounds} {
  set used [lmap row $::eco_spares {lindex $row 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps 0
    set gain 0
    foreach name $used {
      set one [find_inst $name]
      set first [spare_pins $one]
      set logic [lindex $first 0]
      set here [center $one]
      set now [spare_cost $first $here [list $one]]
      set best ""
      set best_gain 0
      foreach two [concat {*}[dict values $::spare_all]] {
        if {$two eq $one || ![can_host [physical_kind $two] $logic]} {
          continue
        }
        if {$logic eq "flop" && [high_wire [[$two findITerm QN] getNet]]} {
          continue
        }
        set second [spare_pins $two]
        if {![can_host [physical_kind $one] [lindex $second 0]]} {
          continue
        }
        set there [center $two]
        set skip [list $one $two]
        set before [expr {$now + [spare_cost $second $there $skip]}]
        set after [expr {[spare_cost $first $there $skip] + [spare_cost $second $here $skip]}]
        if {$before - $after > $best_gain} {
          set best $two
          set best_gain [expr {$before - $after}]
        }
      }
      if {$best ne "" && $best_gain > [ord::microns_to_dbu 1]} {
        swap_spares $one $best
        incr swaps
        set gain [expr {$gain + $best_gain}]
      }
      set used [lmap row $::eco_spares {lindex $row 0}]
    }
    note "assignment round $round: $swaps swaps, [microns $gain] um of wire saved"
    if {!$swaps} {
      break
    }
  }
  # distances for the record: from each spare to the pins it joins, unweighted
  set ::plain_cost 1
  set rows {}
  foreach row $::eco_spares {
    set inst [find_inst [lindex $row 0]]
    set pins [spare_pins $inst]
    set count [expr {[llength [lindex $pins 1]] + ([lindex $pins 2] ne "") + [llength [lindex $pins 3]]}]
    lset row 4 [microns [expr {$count ? [spare_cost $pins [center $inst] [list $inst]] / $count : 0}]]
    lappend rows $row
  }
  set ::eco_spares $rows
  set ::plain_cost 0
}

# Gates whose output nothing reads go back to their tie nets, which frees them and the gates
# that fed only them (the full-or-request of a partition whose loads were all gated instead).
proc prune_unread {} {
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    set rows {}
    foreach row $::eco_spares {
      set inst [find_inst [lindex $row 0]]
      set output [[$inst findITerm [expr {[lindex $row 1] eq "flop" ? "QN" : "Y"}]] getNet]
      set read 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal] && ([lindex $row 1] ne "flop" || [$iterm getId] ni $::start_loads([$inst getName]))} {
            set read 1
          }
        }
      }
      if {$read} {
        lappend rows $row
        continue
      }
      unplug $inst [spare_pins $inst]
      if {[lindex $row 1] ne "flop" && $output ne "NULL"} {
        dict unset ::eco_nets [$output getName]
        odb::dbNet_destroy $output
      }
      incr pruned
      set again 1
    }
    set ::eco_spares $rows
  }
  note "$pruned spares that nothing read went back to their tie nets"
}
prune_unread

# Then by timing: the nets of spares on paths that miss setup at placement weigh more, by how
# far they miss, and the swaps run again. A net's weight only grows from pass to pass, so a net
# that a pass mended keeps what mended it.
set ::net_weight [dict create]
set ::plain_cost 0
proc timing_weights {} {
  estimate_parasitics -placement
  set period [get_property [get_clocks clk] period]
  set worst 0
  foreach row $::eco_spares {
    set inst [find_inst [lindex $row 0]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SE SI VDD VSS} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
      if {$slack eq "" || $slack >= 0} {
        continue
      }
      set worst [expr {min($worst, $slack)}]
      set name [[$iterm getNet] getName]
      set weight [expr {[dict exists $::net_weight $name] ? [dict get $::net_weight $name] : 1.0}]
      dict set ::net_weight $name [expr {min(40.0, $weight + 8.0 * -$slack / $period)}]
    }
  }
  note "timing weights: [dict size $::net_weight] nets on missing paths, worst [format %.1f $worst] ps at placement"
}

set ::function "assignment"
improve_assignment 6
for {set pass 1} {$pass <= 6} {incr pass} {
  timing_weights
  improve_assignment 3
}
timing_weights

## Record

set stream [open $::env(ECO_SPARES_CSV) w]
puts $stream "spare,kind,function,signal,distance_um"
foreach row $::eco_spares {
  puts $stream [join $row ,]
}
close $stream
# no net that the edits touched may have wire on M6 and above
set high {}
dict for {name net} $::eco_nets {
  if {[high_wire $net]} {
    lappend high $name
  }
}
set ::eco_high_nets $high
note "touched nets with wire on M6 and above: [llength $high] ($high)"

# the register of the patched RTL that each used spare flop holds
set stream [open [file rootname $::env(ECO_SPARES_CSV)]_registers.txt w]
dict for {spare register} $::eco_registers {
  puts $stream "$spare $register"
}
close $stream

set gates 0
set flops 0
foreach row $::eco_spares {
  if {[lindex $row 1] eq "flop"} {
    incr flops
  } else {
    incr gates
  }
}
note "spares used: $gates gates, $flops flops; nets changed: [dict size $::eco_nets]"
