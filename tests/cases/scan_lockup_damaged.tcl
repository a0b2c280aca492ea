# Chains stitched by leaf (scan_order_restitch.tcl) with two lockup faults for the scan flush and
# the floorplan check's chain items: chain 1's lockup clocked by ring_clk, and chain 2's lockup
# made a latch open while its clock is high, which is no lockup
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

foreach name {scan_lockup_1_0 scan_lockup_2_0} {
  if {[$block findInst $name] eq "NULL"} {
    error "lockup case: no lockup $name"
  }
}
set latch [$block findInst scan_lockup_1_0]
[$latch findITerm CLK] disconnect
[$latch findITerm CLK] connect [[$block findBTerm ring_clk] getNet]

[$block findInst scan_lockup_2_0] swapMaster [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]

write_verilog -remove_cells {TAPCELL*} $::env(CASE_NETLIST)
write_db $::env(CASE_OUT)
