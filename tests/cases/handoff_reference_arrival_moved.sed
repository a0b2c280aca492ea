# the top's reference file with the clk reference arrival of mode func 6.5 ps earlier than release 1.0's
/^func clk /s/ 488\.5 / 482.0 /
