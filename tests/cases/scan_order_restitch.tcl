# A level's database after the tree with chains 0 to 2 stitched again by clock leaf, as the scan
# order check wants them: each chain runs through its leaves from the latest to the earliest at
# FF, chain 0 three times over (every third leaf each time) and chains 1 and 2 twice, and each hop
# onto a later leaf goes through a lockup latch. Each chain keeps its flops and its last flop.
# With CASE_FAULTS set, faults are planted on top: chain 0 has its first lockup bypassed and its
# second clocked from the wrong leaf, chain 1 is stitched in name order with no lockups and takes
# a flop of chain 2, and chain 3 is cut at one scan input.

foreach name {CASE_ODB CASE_OUT CASE_MEMBERS ORDER_LIBERTY ORDER_SDC PROJECT_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan order case: $name is not set"
  }
}
set faults [expr {[info exists ::env(CASE_FAULTS)] && $::env(CASE_FAULTS) ne ""}]

foreach library $::env(ORDER_LIBERTY) {
  read_liberty $library
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set members {}
set channel [open $::env(CASE_MEMBERS)]
while {[gets $channel line] >= 0} {
  lassign $line k name
  dict lappend members $k $name
}
close $channel

# Lockups already in chains 0 to 2 go before the leaves are timed, since every hop is made again
# and a lockup loads the leaf it hangs on.
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_[012]_} [$inst getName]]} {
    set q [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$q ne "NULL"} {
      odb::dbNet_destroy $q
    }
  }
}

set sdc [file normalize $::env(ORDER_SDC)]
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc clock_arrival {name} {
  with_output_to_variable text {report_arrival [get_pins $name/CLK]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan order case: no clk arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc case_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order case: no instance $name"
  }
  return $inst
}

# leaves of chains 0 to 2 and their mean arrival
set leaf_of {}
set leaf_values {}
foreach k {0 1 2} {
  foreach name [dict get $members $k] {
    set leaf [[[case_inst $block $name] findITerm CLK] getNet]
    dict set leaf_of $name [$leaf getName]
    dict lappend leaf_values [$leaf getName] [clock_arrival $name]
  }
}
set arrival {}
dict for {leaf values} $leaf_values {
  dict set arrival $leaf [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The flops of a chain by leaf, latest leaf first, in the given number of passes
proc leaf_order {names passes} {
  global leaf_of arrival
  set by_leaf {}
  foreach name $names {
    dict lappend by_leaf [dict get $leaf_of $name] $name
  }
  set leaves [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap leaf [dict keys $by_leaf] {
    list $leaf [dict get $arrival $leaf]}]]]
  set leaves [lmap {leaf value} $leaves {set leaf}]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    for {set i $pass} {$i < [llength $leaves]} {incr i $passes} {
      lappend order {*}[dict get $by_leaf [lindex $leaves $i]]
    }
  }
  return $order
}

# Stitch one chain in the given order from the net at its first flop's scan input; the old last
# flop stays last, so the path to scan_out is kept. Returns the lockups made.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
proc stitch {block k order start lockups} {
  global leaf_of arrival lockup_master
  set made {}
  set net $start
  set previous ""
  foreach name $order {
    set inst [case_inst $block $name]
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous ne "" && $lockups && [dict get $arrival [dict get $leaf_of $name]] > \
        [dict get $arrival [dict get $leaf_of $previous]]} {
      set launch [case_inst $block $previous]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_[llength $made]"]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm VDD] connect [$block findNet VDD]
      [$latch findITerm VSS] connect [$block findNet VSS]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${k}_[llength $made]_q"]
      [$latch findITerm Q] connect $net
      lappend made $latch
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $name
  }
  return $made
}

set starts {}
foreach k {0 1 2} {
  dict set starts $k [[[case_inst $block [lindex [dict get $members $k] 0]] findITerm SI] getNet]
}
set moved [lindex [dict get $members 2] 1]
set lockups {}
foreach k {0 1 2} {
  set names [dict get $members $k]
  if {$faults && $k == 2} {
    set names [lsearch -all -inline -exact -not $names $moved]
  }
  set order [leaf_order [lrange $names 0 end-1] [expr {$k == 0 ? 3 : 2}]]
  lappend order [lindex $names end]
  if {$faults && $k == 1} {
    continue
  }
  dict set lockups $k [stitch $block $k $order [dict get $starts $k] 1]
  puts "scan order case: chain $k stitched by leaf, [llength [dict get $lockups $k]] lockups"
}

if {$faults} {
  # chain 0: first lockup bypassed, second clocked from another leaf
  lassign [dict get $lockups 0] first second
  if {$second eq ""} {
    error "scan order case: chain 0 has fewer than two lockups"
  }
  set load ""
  set after [[$first findITerm Q] getNet]
  foreach iterm [$after getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
    }
  }
  set before [[$first findITerm D] getNet]
  odb::dbInst_destroy $first
  odb::dbNet_destroy $after
  $load connect $before
  set clock [[$second findITerm CLK] getNet]
  foreach name [dict get $members 0] {
    set other [[[case_inst $block $name] findITerm CLK] getNet]
    if {[$other getName] ne [$clock getName]} {
      break
    }
  }
  [$second findITerm CLK] disconnect
  [$second findITerm CLK] connect $other

  # chain 1 in name order with a flop of chain 2 after its first flop
  set names [dict get $members 1]
  set order [lsort [lrange $names 0 end-1]]
  set order [linsert $order 1 $moved]
  lappend order [lindex $names end]
  stitch $block 1 $order [dict get $starts 1] 0

  # chain 3 cut
  set ring [case_inst $block [lindex [dict get $members 3] 5]]
  [$ring findITerm SI] disconnect
  puts "scan order case: faults planted"
}

write_db $::env(CASE_OUT)
