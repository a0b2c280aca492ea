# A final top with a few of its own spares taken into logic, as a metal-only ECO does, and the
# map of them (CASE_MAP). Group 0's AOI21 and group 2's first NAND2 take every input from logic
# and drive a logic pin, and group 4's flop takes D from logic and drives a logic pin beside its
# chain. CASE_FAULTS=tied also uses group 1's AOI21 with A1 and A2 on logic and B left on its tie
# net; CASE_FAULTS=map leaves group 2's NAND2 out of the map and names group 3's unused first
# inverter instead; CASE_FAULTS=moved swaps the places of group 5's two unused inverters.

foreach name {CASE_ODB CASE_OUT CASE_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares case: $name is not set"
  }
}
set faults [expr {[info exists ::env(CASE_FAULTS)] ? $::env(CASE_FAULTS) : ""}]
if {$faults ni {"" tied map moved}} {
  error "spares case: CASE_FAULTS is '$faults', not empty, tied, map or moved"
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# logic nets and pins from the level's own NAND2 gates
set gates {}
foreach inst [$block getInsts] {
  if {![string match NAND2* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm A] getNet] ne "NULL" && [[$inst findITerm B] getNet] ne "NULL"} {
    lappend gates $inst
  }
  if {[llength $gates] == 8} {
    break
  }
}
if {[llength $gates] < 8} {
  error "spares case: [llength $gates] NAND2 gates with both inputs connected, 8 wanted"
}
set sources [lmap gate [lrange $gates 0 3] {[$gate findITerm A] getNet}]
set sinks [lmap gate [lrange $gates 4 7] {$gate findITerm B}]

# A spare pin leaves its tie net only once the cell and the net take edits again.
proc take {spare} {
  global block
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "spares case: no $spare in the layout"
  }
  regexp {^(spare_g\d+)_} $spare -> prefix
  [$block findNet ${prefix}_tie_lo] setDoNotTouch 0
  $inst setDoNotTouch 0
  return $inst
}

proc wire_input {spare pin net} {
  set iterm [[take $spare] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc wire_output {spare pin sink} {
  global block
  set net [odb::dbNet_create $block ${spare}_case_y]
  [[take $spare] findITerm $pin] connect $net
  $sink disconnect
  $sink connect $net
}

wire_input spare_g00_aoi21 A1 [lindex $sources 0]
wire_input spare_g00_aoi21 A2 [lindex $sources 1]
wire_input spare_g00_aoi21 B [lindex $sources 2]
wire_output spare_g00_aoi21 Y [lindex $sinks 0]

wire_input spare_g02_nand2_0 A [lindex $sources 3]
wire_input spare_g02_nand2_0 B [lindex $sources 0]
wire_output spare_g02_nand2_0 Y [lindex $sinks 1]

# The flop stays on its chain and its QN net takes a logic pin too.
set flop [take spare_g04_flop]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [lindex $sources 1]
[lindex $sinks 3] disconnect
[lindex $sinks 3] connect [[$flop findITerm QN] getNet]

set rows [list {spare_g00_aoi21,"case: aoi21 on logic, all inputs"} {spare_g04_flop,case: flop on logic}]
if {$faults eq "map"} {
  lappend rows {spare_g03_inv_0,case: an inverter that was never wired}
} else {
  lappend rows {spare_g02_nand2_0,case: nand2 on logic}
}

if {$faults eq "tied"} {
  wire_input spare_g01_aoi21 A1 [lindex $sources 1]
  wire_input spare_g01_aoi21 A2 [lindex $sources 2]
  wire_output spare_g01_aoi21 Y [lindex $sinks 2]
  lappend rows {spare_g01_aoi21,case: aoi21 with B still tied}
}

# Both inverters have the same width, so the swap leaves them on sites and clear of other cells.
if {$faults eq "moved"} {
  set first [$block findInst spare_g05_inv_0]
  set second [$block findInst spare_g05_inv_1]
  set first_place [$first getLocation]
  set second_place [$second getLocation]
  foreach {inst place} [list $first $second_place $second $first_place] {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

set channel [open $::env(CASE_MAP) w]
puts $channel "spare,function"
puts $channel [join $rows \n]
close $channel
puts "spares case: [llength $rows] spares in the map, faults '$faults'"

write_db $::env(CASE_OUT)
