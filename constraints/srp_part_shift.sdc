# srp_part, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz.
set core_period 10000
set ring_period 10000

# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

source constraints/srp_part_common.tcl
