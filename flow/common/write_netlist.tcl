# Netlist of a stage's database for the equivalence check, without taps and end caps
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
