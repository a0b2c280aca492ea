run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
part-1,srp_part,46f66c4,placed,112,0,0.5,64,,2987,15624,53.0,srp_part_first_placement.rst
top-1,srp_top,46f66c4,placed,-1369,-66770,,4,,5304,,73,top_placement.rst
top-2,srp_top,46f66c4,placed,-1369,,,4,,,,73,top_placement.rst
top-3,srp_top,46f66c4,placed,-1369,-66551,,6,,5305,,72,top_placement.rst
top-4,srp_top,46f66c4,placed,-1367,-66628,,1,,5269,32919,72,top_placement.rst
part-2,srp_part,46f66c4,placed,128,0,,6,,2999,15628,53.0,srp_part_channel_openings.rst
part-2,srp_part,46f66c4,clock tree,9,0,10,11,,3310,18838,53.0,srp_part_channel_openings.rst
part-3,srp_part,60e2889,placed,133,0,,8,,3002,15637,53.0,srp_part_part_id_bound.rst
part-3,srp_part,60e2889,clock tree,52,0,10,17,,3297,18564,53.0,srp_part_part_id_bound.rst
part-4,srp_part,60e2889,placed,88,0,,21,,3018,15671,53.0,srp_part_first_route.rst
part-4,srp_part,60e2889,clock tree,49,0,10,80,,3299,18292,53.0,srp_part_first_route.rst
part-4,srp_part,60e2889,routed,63,0,8.6,,0,3378,19288,53.0,srp_part_first_route.rst
part-5,srp_part,60e2889,placed,112,0,,35,,3022,15713,53.0,srp_part_signoff_1.rst
part-5,srp_part,60e2889,clock tree,34,0,10,141,,3235,17969,53.0,srp_part_signoff_1.rst
part-5,srp_part,60e2889,routed,36,0,9.5,,0,3307,18884,53.0,srp_part_signoff_1.rst
part-5,srp_part,60e2889,signoff,34,0,8.9,,0,3307,18884,56.3,srp_part_signoff_1.rst
part-6,srp_part,ca3802e,signoff,34,0,8.9,,0,3307,18884,56.3,srp_part_signoff_2.rst
top-5,srp_top,29bbb4e,placed,-156,-281,-1.8,50,,5842,39004,72,top_signoff_1.rst
top-5,srp_top,29bbb4e,clock tree,56,0,19.9,81,,6243,41721,73,top_signoff_1.rst
top-5,srp_top,29bbb4e,routed,34,0,10.5,81,0,6363,43537,73,top_signoff_1.rst
top-5,srp_top,29bbb4e,signoff,32,0,11.3,,0,6363,43537,73,top_signoff_1.rst
top-6,srp_top,ca3802e,placed,-60,-108,-1.6,26,,5845,39068,72,top_signoff_1.rst
top-6,srp_top,ca3802e,clock tree,33,0,-56.2,49,,6763,48631,73,top_signoff_1.rst
top-6,srp_top,ca3802e,routed,26,0,8.3,49,0,7131,53146,73,top_signoff_1.rst
top-6,srp_top,ca3802e,signoff,29,0,8.6,,124,7131,53146,73,top_signoff_1.rst
top-7,srp_top,ca3802e,drop run,,,,,,,,,closure.rst
part-7,srp_part,ca3802e,signoff,25,0,8.8,,0,,18676,56.3,closure.rst
top-8,srp_top,ca3802e,routed,36,0,8.7,38,0,,,,closure.rst
top-8,srp_top,ca3802e,signoff,39,0,8.7,,2432,,41527,72.5,closure.rst
top-9,srp_top,ca3802e,signoff,39,0,8.7,,188,,41527,72.5,closure.rst
clean-1,srp_part,ca3802e,signoff,25,0,8.8,,0,,18676,56.3,clean_signoff.rst
clean-1,srp_top,ca3802e,signoff,39,0,8.7,,0,,41527,72.5,clean_signoff.rst
eco-1,srp_top_eco,da6b765,routed,-1094,,,806,,,,,eco_release_1_1.rst
eco-2,srp_top_eco,da6b765,routed,-546,,,1115,,,,,eco_release_1_1.rst
eco-3,srp_top_eco,da6b765,routed,-699,,8.7,56,,,,,eco_release_1_1.rst
eco-4,srp_top_eco,da6b765,routed,-115,,8.7,40,,,,,eco_release_1_1.rst
eco-5,srp_top_eco,da6b765,routed,6.0,0,8.7,80,,,,,eco_release_1_1.rst
eco-6,srp_top_eco,da6b765,routed,-36,,-1.2,,,,,,eco_release_1_1.rst
eco-7,srp_top_eco,da6b765,routed,5.8,0,8.7,,,,,,eco_release_1_1.rst
eco-8,srp_top_eco,da6b765,routed,-10.4,,-1.0,,,,,,eco_release_1_1.rst
eco-9,srp_top_eco,da6b765,routed,-38.7,,1.5,,,,,,eco_release_1_1.rst
eco-10,srp_top_eco,da6b765,routed,5.8,0,8.7,0,0,,,,eco_release_1_1.rst
eco-11,srp_top_eco,da6b765,routed,-103,-658,1.6,,162,,,,eco_release_1_1.rst
eco-12,srp_top_eco,da6b765,routed,,,,,,,,,eco_release_1_1.rst
eco-13,srp_top_eco,da6b765,routed,5.9,0,8.7,,0,,,,eco_release_1_1.rst
eco-14,srp_top_eco,da6b765,routed,5.8,0,8.7,35,0,,,,eco_release_1_1.rst
eco-channel,srp_top_eco,da6b765,placed,-44,,,24,,,,,eco_release_1_1.rst
clean-2,srp_part,ca3802e,signoff,25,0,8.8,,0,,18676,56.3,clean_signoff_1_1.rst
clean-2,srp_top,ca3802e,signoff,39,0,8.7,,0,,41527,72.5,clean_signoff_1_1.rst
clean-2,srp_top_eco,da6b765,signoff,9.1,0,8.7,,0,,42545,72.6,clean_signoff_1_1.rst
clean-4,srp_part,ca3802e,signoff,25,0,8.8,,0,,18676,56.3,clean_signoff_1_1.rst
clean-4,srp_top,ca3802e,signoff,39,0,8.7,,0,,41527,72.5,clean_signoff_1_1.rst
clean-4,srp_top_eco,da6b765,signoff,9.1,0,8.7,,0,,42583,72.6,clean_signoff_1_1.rst
clean-5,srp_part,ca3802e,signoff,25,0,8.8,,0,,18676,56.3,clean_signoff_1_1.rst
clean-5,srp_top,ca3802e,signoff,39,0,8.7,,0,,41527,72.5,clean_signoff_1_1.rst
clean-5,srp_top_eco,da6b765,signoff,9.1,0,8.7,,0,,42583,72.6,clean_signoff_1_1.rst
r12-p1,srp_part,2deaa48,signoff,31.9,0,9.9,,0,3235.6,17320,,release_1_2.rst
r12-p3,srp_part,242e104,signoff,26.5,0,10.8,,0,3219.9,17355,55.7,release_1_2.rst
r12-t1,srp_top,2deaa48,placed,-107,-129,,54,,,,,release_1_2.rst
r12-t2,srp_top,e3d1647,placed,-32,-74,,62,,,,,release_1_2.rst
r12-t-A,srp_top,242e104,routed,17.4,0,,,,,,,release_1_2.rst
r12-t-B,srp_top,242e104,signoff,20.8,0,9.0,,0,6173.5,41287,72.6,release_1_2.rst
r12-t-H,srp_top,c77502b,cts,52.2,0,,71,,,,,release_1_2.rst
r12-t-I,srp_top,c77502b,routed,71.5,0,8.2,,,,,,release_1_2.rst
r12-t-J,srp_top,c77502b,routed,41.0,0,8.6,,,,,,release_1_2.rst
r12-t-K,srp_top,c77502b,routed,38.0,0,8.6,,,,,,release_1_2.rst
r12-t-L,srp_top,c77502b,routed,44.3,0,8.5,,,,,,release_1_2.rst
r12-t-M,srp_top,d4e296c,routed,40.0,0,9.6,,,,,,release_1_2.rst
r12-t-M2,srp_top,1f15ac5,routed,79.8,0,9.6,,,,,,release_1_2.rst
clean-7,srp_top,1f15ac5,signoff,99.8,0,0.2,,0,6110.7,,,release_1_2.rst
r12-t-N,srp_top,58d12a3,signoff,73.5,0,6.2,,,6165.9,,,release_1_2.rst
clean-9,srp_part,cd9d45e,signoff,26.5,0,10.8,,0,3219.9,17355,,clean_signoff_1_2.rst
clean-9,srp_top,cd9d45e,signoff,73.5,0,6.2,,0,6165.9,41334,,clean_signoff_1_2.rst
r12-t-P,srp_top,1fa915e,routed,60.0,0,7.1,,,,,,release_1_2.rst
clean-10,srp_part,1fa915e,signoff,26.5,0,10.8,,0,3219.9,17355,,clean_signoff_1_2.rst
clean-10,srp_top,1fa915e,signoff,67.6,0,1.8,,0,6145.0,,,clean_signoff_1_2.rst
r12-t-R,srp_top,6aed811,signoff,37.0,0,10.4,,,,,,release_1_2.rst
r12-p-R,srp_part,6aed811,signoff,26.1,0,10.1,,0,3219.2,,,release_1_2.rst
r12-t-S,srp_top,6aed811,signoff,74.4,0,8.9,,0,6153.7,,,release_1_2.rst
r12-t-T,srp_top,6aed811,signoff,66.6,0,9.0,,,,,,release_1_2.rst
r12-t-U,srp_top,6aed811,routed,6.3,0,8.6,,,,,,release_1_2.rst
r12-t-W,srp_top,6aed811,signoff,76.8,0,8.1,,,,,,release_1_2.rst
r12-t-X,srp_top,6aed811,routed,62.5,0,9.1,,,,,,release_1_2.rst
r12-t-Y,srp_top,6aed811,routed,47.9,0,9.1,,,,,,release_1_2.rst
r12-t-R2,srp_top,e1e7a51,signoff,48.9,0,8.8,,,,,,release_1_2.rst
clean-11,srp_part,8784773,signoff,26.5,0,10.8,,0,3219.9,17355,,clean_signoff_1_2.rst
clean-11,srp_top,8784773,signoff,48.9,0,8.8,,0,6131.7,,,clean_signoff_1_2.rst
r12-x-base,srp_part,086a037,routed,28.8,0,11.3,,,,,,closing_notes_1_2.rst
r12-x-A0,srp_part,086a037,routed,26.3,0,10.6,,,,,,closing_notes_1_2.rst
r12-x-A1,srp_part,086a037,routed,,,,,,,,,closing_notes_1_2.rst
r12-x-A2,srp_part,086a037,routed,,,,,,,,,closing_notes_1_2.rst
r12-x-B,srp_part,086a037,routed,28.8,0,11.3,,,,,,closing_notes_1_2.rst
e13-1,srp_top_eco,23078fe,stopped in routing,,,,,197161,,,,eco_release_1_3.rst
e13-2,srp_top_eco,23078fe,routed,-1373.4,-30139.4,9.0,275,0,,,,eco_release_1_3.rst
e13-3,srp_top_eco,23078fe,routed,-2729.5,-84429.6,9.0,1187,0,,,,eco_release_1_3.rst
e13-4,srp_top_eco,23078fe,routed,-3330.0,-108953.6,9.0,1183,352,,,,eco_release_1_3.rst
e13-5,srp_top_eco,23078fe,routed,-1775.8,-56730.2,8.9,90,0,,,,eco_release_1_3.rst
e13-6,srp_top_eco,23078fe,routed,-1516.4,-49407.1,9.0,298,0,,,,eco_release_1_3.rst
e13-7,srp_top_eco,23078fe,routed,-1825.9,-26649.9,9.0,111,0,,,,eco_release_1_3.rst
e13-8,srp_top_eco,23078fe,routed,-2308.0,-44135.1,9.0,76,0,,,,eco_release_1_3.rst
e13-9,srp_top_eco,23078fe,routed,-1227.9,-32683.6,9.0,128,0,,,,eco_release_1_3.rst
e13-10,srp_top_eco,23078fe,routed,-984.3,-17513.5,9.0,198,0,,,,eco_release_1_3.rst
e13-11,srp_top_eco,23078fe,routed,-1026.6,-18491.5,9.0,153,0,,,,eco_release_1_3.rst
e13-12,srp_top_eco,23078fe,routed,-979.0,-18550.6,9.0,84,0,,,,eco_release_1_3.rst
e13-13,srp_top_eco,6a1e629,routed,-873.0,-15379.0,9.0,85,0,,,,eco_release_1_3.rst
e13-14,srp_top_eco,6a1e629,routed,-676.6,-16350.1,9.0,163,0,,,,eco_release_1_3.rst
e13-15,srp_top_eco,6a1e629,routed,-1219.3,-28902.2,9.0,435,295,,,,eco_release_1_3.rst
e13-16,srp_top_eco,6a1e629,routed,-665.9,-15061.2,9.0,298,0,,,,eco_release_1_3.rst
e13-17,srp_top_eco,6a1e629,routed,-995.5,-59577.4,9.0,138,0,,,,eco_release_1_3.rst
e13-18,srp_top_eco,6a1e629,routed,-885.4,-22943.3,9.0,188,0,,,,eco_release_1_3.rst
e13-19,srp_top_eco,6a1e629,routed,-893.9,-17312.7,9.0,143,0,,,,eco_release_1_3.rst
e13-20,srp_top_eco,6a1e629,routed,-676.6,-16350.1,9.0,163,0,,,,eco_release_1_3.rst
e13-21,srp_top_eco,622a446,routed,-821.8,-16389.3,9.0,146,0,,,,eco_release_1_3.rst
clean-12,srp_part,622a446,signoff,26.5,0,10.8,,0,3219.9,17355,,clean_signoff_1_3.rst
clean-12,srp_top,622a446,signoff,48.9,0,8.8,,0,6131.7,,,clean_signoff_1_3.rst
clean-12,srp_top_eco,622a446,signoff,-595.4,-11260,8.8,,0,6131.7,,,clean_signoff_1_3.rst
e13-22,srp_top_eco,e7875de,routed,-700.6,-9657.9,9.0,157,0,,,,eco_release_1_3.rst
e14-1,srp_top_eco,95fe918,placed,21.4,0,9.1,,,,,,eco_release_1_4.rst
e14-2,srp_top_eco,95fe918,routed,50.3,0,9.0,2,0,,,,eco_release_1_4.rst
e14-3,srp_top_eco,d98c636,signoff,50.2,0,8.8,1,0,6167.0,,,eco_release_1_4.rst
e14-5,srp_top_eco,07c90b8,routed,50.2,0,8.8,0,0,,,,eco_release_1_4.rst
clean-13,srp_part,07c90b8,signoff,26.5,0,10.8,,0,3219.9,17355,,clean_signoff_1_4.rst
clean-13,srp_top,07c90b8,signoff,48.9,0,8.8,,0,6131.7,,,clean_signoff_1_4.rst
clean-13,srp_top_eco,07c90b8,signoff,50.2,0,8.8,,0,6167.7,,,clean_signoff_1_4.rst
r15-p1,srp_part,9334fe7,signoff,28.4,0,10.6,,0,3281.5,17395,,release_1_5.rst
r15-t1,srp_top,9334fe7,routed,58.1,0,7.0,,,,,,release_1_5.rst
r15-t2,srp_top,3ede101,routed,56.0,0,9.3,,,,,,release_1_5.rst
r15-t3,srp_top,3ede101,routed,55.8,0,9.4,,,,,,release_1_5.rst
r15-t4,srp_top,2a246fc,signoff,54.6,0,8.9,,0,6138.0,41064,,release_1_5.rst
clean-14,srp_part,eb8425a,signoff,28.4,0,10.6,,0,3281.5,17395,,clean_signoff_1_5.rst
clean-14,srp_top,eb8425a,signoff,54.6,0,8.9,,0,6138.0,41064,,clean_signoff_1_5.rst
r16-p1,srp_part,4df1cb6,signoff,21.3,0,10.7,,0,3307.0,17620,,release_1_6.rst
r16-t1,srp_top,4df1cb6,routed,69.7,0,8.8,,,,,,release_1_6.rst
r16-t2,srp_top,e734f76,signoff,54.0,0,9.8,,0,6223.2,,,release_1_6.rst
r16-t3,srp_top,b4f9747,signoff,46.7,0,4.0,,,,,,release_1_6.rst
clean-15,srp_part,888dcaa,signoff,21.3,0,10.7,,0,3307.0,17620,,clean_signoff_1_6.rst
clean-15,srp_top,888dcaa,signoff,46.7,0,4.0,,0,6192.4,,,clean_signoff_1_6.rst
clean-16,srp_part,4a9582e,signoff,21.3,0,10.7,,0,3307.0,17620,,clean_signoff_1_6.rst
clean-16,srp_top,4a9582e,signoff,46.7,0,4.0,,0,6192.4,,,clean_signoff_1_6.rst
clean-17,srp_part,5630494,signoff,21.3,0,10.7,,0,3307.0,17620,,clean_signoff_1_6.rst
clean-17,srp_top,5630494,signoff,46.7,0,4.0,,0,6192.4,,,clean_signoff_1_6.rst
