run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
part-1,srp_part,46f66c4,placed,112,0,0.5,64,,2987,15624,53.0,srp_part_first_placement.rst
top_place_4,srp_top,global placement,-1.367,-66.63,,1,,82745,top_placement.rst
