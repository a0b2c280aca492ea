# A placed srp_part with three scan faults: a flop held out of shift, a flop moved to the other
# clock, and a chain cut at a scan input
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc case_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan case: no flop $name"
  }
  return $inst
}

# scan enable of one flop tied low
set flop [case_flop $block {u_aggressor.agg_req_addr[3]$_DFF_P_}]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

# one core flop clocked by ring_clk
set flop [case_flop $block {u_llr_buffer.u_llr_slice.out_valid$_DFF_P_}]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm ring_clk] getNet]

# ring chain cut
set flop [case_flop $block {u_ring_node.ring_out[10]$_DFF_P_}]
[$flop findITerm SI] disconnect

write_verilog -remove_cells {TAPCELL*} $::env(CASE_NETLIST)
