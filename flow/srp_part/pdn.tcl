# srp_part power grid, M1 to M5
# Rails on M1 and M2 meet M5 straps, which are the block's supply pins: the top reaches them
# from M6. The straps run on over the macro columns, where they join the macros' M4 supply
# stripes. The top's drop analysis feeds the block's whole power in at the straps' middle row,
# so they are 0.216 um wide, 1.8 times the usual strap, which shortens the run along M5 to the
# top's M6 in the same ratio.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro columns
define_pdn_grid -name macros -macro -cells fakeram_256x64 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
