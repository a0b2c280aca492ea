name,figure,value
srp_part,bench_agg_latency_cycles,5
srp_part,bench_agg_latency_spread_cycles,0
srp_part,bench_sense_bits_per_cycle,63.54
srp_part,bench_skip_codewords_closed,32
srp_part,bench_skip_fill_drops,0
srp_part,bench_skip_workload_passes,68
srp_part,bench_skips_taken,4
srp_part,bench_stall_passes_saved,72
srp_part,cell_area_um2,3307.04
srp_part,core_area_um2,15977.7
srp_part,die_area_um2,16490.1
srp_part,excepted_endpoints,563
srp_part,exceptions,8
srp_part,hold_slack_ns,0.010704
srp_part,max_delays_ns,11.111
srp_part,period_ns,1.111
srp_part,power_mw,40.3812
srp_part,setup_slack_ns,0.021285
srp_part,synth_cells,13646
srp_part,timed_endpoints,29696
srp_part,wire_length_um,159860
srp_top,bench_agg_latency_cycles,5
srp_top,bench_agg_latency_spread_cycles,0
srp_top,bench_sense_bits_per_cycle,63.54
srp_top,bench_skip_codewords_closed,32
srp_top,bench_skip_fill_drops,0
srp_top,bench_skip_workload_passes,68
srp_top,bench_skips_taken,4
srp_top,bench_stall_passes_saved,72
srp_top,cell_area_um2,6223.24
srp_top,core_area_um2,115173
srp_top,die_area_um2,119000
srp_top,excepted_endpoints,528
srp_top,exceptions,18
srp_top,hold_slack_ns,0.003996
srp_top,max_delays_ns,11.111
srp_top,period_ns,1.111
srp_top,power_mw,225.74
srp_top,setup_slack_ns,0.046707
srp_top,synth_cells,31617
srp_top,timed_endpoints,48700
srp_top,wire_length_um,911991
srp_top_eco,bench_agg_latency_cycles,5
srp_top_eco,bench_agg_latency_spread_cycles,0
srp_top_eco,bench_sense_bits_per_cycle,63.5
srp_top_eco,bench_skip_codewords_closed,32
srp_top_eco,bench_skip_fill_drops,0
srp_top_eco,bench_skip_workload_passes,68
srp_top_eco,bench_skips_taken,4
srp_top_eco,bench_stall_passes_saved,72
srp_top_eco,cell_area_um2,6131.74
srp_top_eco,core_area_um2,115173
srp_top_eco,die_area_um2,119000
srp_top_eco,excepted_endpoints,518
srp_top_eco,exceptions,18
srp_top_eco,hold_slack_ns,0.008824
srp_top_eco,max_delays_ns,11.111
srp_top_eco,nets_rerouted_per_patch_net,1.2205
srp_top_eco,period_ns,1.111
srp_top_eco,power_mw,224.629
srp_top_eco,setup_slack_ns,0.050245
srp_top_eco,synth_cells,31629
srp_top_eco,timed_endpoints,48621
srp_top_eco,wire_length_um,940317
