# A placed srp_part with one fault of each kind that the floorplan and flow checks look for
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# clock pin moved to the north end of the pin group
set east [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name clk -layer M4 -location [list $east 161.484] -force_to_die_boundary

# one macro of the west channel turned to face away from it
foreach inst [$block getInsts] {
  if {[string match {u_lanes_low.g_macro*0*.u_odd*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation MY -exact \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    $inst setPlacementStatus FIRM
  }
}

# a logic cell dropped into the strip east of the macro block
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [ord::microns_to_dbu 95.0] [ord::microns_to_dbu 40.5]
    break
  }
}

# chain 1 cut at one flop's SI, and one cell's supply pin left open
set cut 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [string match *u_lanes_high.read_class* [$inst getName]]} {
    $si disconnect
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
