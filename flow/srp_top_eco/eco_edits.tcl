# Change 2 (NBR_SKIP) from new library cells on the release 1.2 top
#
# Each gate of the change is a new cell, placed where the pins that it joins are, and each new
# register is the nearest 1.2 spare flop, which is already on its clock leaf and scan chain. A
# logic signal is kept as the nets that carry it true and inverted, so that a register's QN
# serves without an inverter and an inverter is spent only where neither polarity exists yet.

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

# Free spare flops of the 1.2 groups (spare_gNN_flop). Their gates stay as 1.2 left them.
set ::spare_free [dict create flop {}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_flop$} [$inst getName]]} {
    continue
  }
  dict lappend ::spare_free flop $inst
  set ::start_loads([$inst getName]) [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {$iterm getId}]
}
note "[llength [dict get $::spare_free flop]] free spare flops"

# new cells, by the change's function
set ::eco_cells {}
set ::cell_count 0
set ::masters [dict create nand2 NAND2x1 nor2 NOR2x1 inv INVx1 buf BUFx2 aoi21 AOI21x1 aoi22 AOI22x1]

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

# Wires on M8 and above are the power grid's layers, which must not change, so a net that has any
# is never touched.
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
    if {$layer ne "NULL" && [regexp {^(M[89]|V[7-9]|Pad)$} [$layer getName]]} {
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

# A register of 1.2, by its instance name: for each polarity the net without wire on M8 and above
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
      error "eco: neither the outputs nor the D net of $inst_name are free of M8 and above"
    }
    set copy [take_spare flop [center $inst] "copy of $inst_name"]
    connect_pin $copy D $d_net
    set ::inverted($signal) [[$copy findITerm QN] getNet]
    dict set ::eco_registers [$copy getName] [string map {\\ ""} [regsub {\$.*$} $inst_name ""]]
    note "[plain_name $inst] has wire on M8 and above at every output, so [$copy getName] copies it"
  }
}

# A new cell of a kind, with its inputs and a new output net, placed at a point for now; the
# placement step moves it to the middle of the pins that it joins.
proc gate {kind function inputs point} {
  set master [[ord::get_db] findMaster "[dict get $::masters $kind]_ASAP7_75t_L"]
  set name "eco_[regsub -all {[^A-Za-z0-9_]} $function _]_[incr ::cell_count]"
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set pins [dict get {nand2 {A B} nor2 {A B} inv {A} buf {A} aoi21 {A1 A2 B} aoi22 {A1 A2 B1 B2}} $kind]
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
    touched $net
  }
  set out [new_net $function]
  [$inst findITerm Y] connect $out
  lappend ::eco_cells [list $name [$master getName] $::function $function]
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
# A register input of 1.2 is taken where its net has no wire on M8 and above: at the D pin, or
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
      error "eco: the input of $inst_name has wire on M8 and above up to [$net getName]"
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
# where the driving gate's output runs on M8 and above, its inputs take the clear: every input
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
    error "eco: [plain_name $where] ($master) drives a register input on M8 and above"
  }
  set index 0
  foreach iterm $pins {
    if {[high_wire [$iterm getNet]]} {
      note "[plain_name $where] has an input on M8 and above, [[$iterm getNet] getName], which the edit must change"
    }
    set input ${old}_input[incr index]
    set ::true($input) [$iterm getNet]
    touched [$iterm getNet]
    # a or clear, as the complement of (not a and not clear)
    and_all ${input}_or [list !$input !$clear] 0 [center $where]
    move_pin $iterm $::inverted(${input}_or)
  }
  note "[plain_name $where] drives a register input on M8 and above; its inputs take the clear"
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

# The same signal on a net without wire on M8 and above: back through the buffers and inverters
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
      error "eco: no net without wire on M8 and above carries [$net getName]"
    }
    if {[is_inverter $driver]} {
      set polarity [expr {!$polarity}]
    }
    set current [[$driver findITerm A] getNet]
  }
  return [list $current $polarity]
}

# Moves load pins found by loads_toward onto a new signal, each to the polarity that it read. A
# pin on a net with wire on M8 and above stays: an OR gate that reads the complement there has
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
      error "eco: $name reads [[$iterm getNet] getName], which has wire on M8 and above"
    }
    set out [[$inst findITerm Y] getNet]
    if {[high_wire $out]} {
      error "eco: $name drives [$out getName], which has wire on M8 and above"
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
    note "$name reads the slot's full mark on a net with wire on M8 and above; its output is gated"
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
    error "eco: the D net of reg_addr bit $bit has wire on M8 and above"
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

# access_3 reaches the twelve read data registers through buffers, one for each 60 um
set ::function "read-back of 0x003"
set read_back_bits {0 1 2 3 4 5 6 7 8 9 10 11}
set access_copies {}
foreach bit $read_back_bits {
  lassign [center [find_inst "$access.access_rdata\[$bit\]\$_DFFE_PP_"]] x y
  set copy ""
  foreach {net cx cy} $access_copies {
    if {abs($cx - $x) + abs($cy - $y) < [ord::microns_to_dbu 60]} {
      set copy $net
      break
    }
  }
  if {$copy eq ""} {
    set copy [gate buf access_3_copy[expr {[llength $access_copies] / 3}] [list [true_of access_3]] [list $x $y]]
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
    error "eco: the read data register $bit has its input on M8 and above"
  }
  # old | (access_3 & signal), from an AOI21 and an inverter
  set ::inverted(rdata_next$bit) [gate aoi21 rdata_next${bit}_n \
    [list $::access_copy($bit) [true_of $signal] $::true(rdata_old$bit)] $here]
  move_pin $pin [true_of rdata_next$bit]
}
note "node 0: read-back of 0x003 on bits 11:0"


## Record

# spare flops used, with their distance from the logic they joined
set stream [open $::env(ECO_SPARES_CSV) w]
puts $stream "spare,kind,function,signal,distance_um"
foreach row $::eco_spares {
  puts $stream [join $row ,]
}
close $stream

# the register of the patched RTL that each used spare flop holds
set stream [open [file rootname $::env(ECO_SPARES_CSV)]_registers.txt w]
dict for {spare register} $::eco_registers {
  puts $stream "$spare $register"
}
close $stream

set stream [open $::env(ECO_CELLS_CSV) w]
puts $stream "cell,master,function,signal"
foreach row $::eco_cells {
  puts $stream [join $row ,]
}
close $stream

set high {}
dict for {name net} $::eco_nets {
  if {[high_wire $net]} {
    lappend high $name
  }
}
if {[llength $high]} {
  error "eco: touched nets with wire on M8 and above: $high"
}
note "new cells: [llength $::eco_cells]; spare flops used: [llength $::eco_spares]; nets changed: [dict size $::eco_nets]"
