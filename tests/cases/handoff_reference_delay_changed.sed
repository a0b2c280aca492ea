# the partition's reference file with 50 ps taken from the outside share of agg_data[0] in mode func
/^func agg_data\[0\] input clk /s/ max 500\.0000 / max 450.0000 /
