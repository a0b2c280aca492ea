# A damaged copy of the top's database for check_top_floorplan: u_part_ne unmirrored, u_part_sw
# 10 um further south, and llr0_valid moved to the west edge

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set east [$block findInst u_part_ne]
$east setPlacementStatus PLACED
$east setOrient R0

set south [$block findInst u_part_sw]
lassign [$south getLocation] x y
$south setPlacementStatus PLACED
$south setLocation $x [expr {$y - [ord::microns_to_dbu 10]}]

set bterm [$block findBTerm llr0_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]
$pin setPlacementStatus PLACED

write_db $::env(CASE_OUT)
