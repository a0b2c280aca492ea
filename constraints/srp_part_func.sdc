# srp_part, functional mode (ps, fF)

set core_period 1111
set ring_period 10000

# scan off
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Sign-off holds scan_en low. The layout flow exports SCAN_EN_FREE and leaves it unset, so
  # that hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/srp_part_common.tcl
