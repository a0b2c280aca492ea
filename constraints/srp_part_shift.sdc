# srp_part, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz.
set core_period 10000
set ring_period 10000

source constraints/srp_part_common.tcl

# scan_en is not held high here. It falls before the capture edge and rises after it, so its tree
# to every scan flop, clock gate and macro enable must settle within one shift cycle, and it is
# timed as a core input like the others (4,500 ps outside, from the common constraints).
# Its input delay counts from clk, so its paths into the ring chain's flops would fall under the
# one core period that bounds the crossings. ring_clk shifts at 10 ns too, so one shift cycle
# bounds them instead.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports scan_en] -to [get_clocks ring_clk]
