# gatesyn script for the pass scheduler alone, with the top's libraries and register settings,
# run by stall_prove.mk

foreach lib $::env(PROVE_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(PROVE_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(PROVE_THREADS)

read_rtl -top $::env(PROVE_TOP) -ignore_assertions {*}$::env(PROVE_FILES)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

synthesize
write_netlist $::env(PROVE_NETLIST)
