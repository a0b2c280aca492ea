# Before the tree: the spare flops leave the clock net (spares_clock.tcl)
source $::env(COMMON_FLOW)/spares_clock.tcl
spares_clock_off
