# srp_top power grid: rails and M5 straps in the spine, M6 and M7 down onto the partitions' M5
# straps, and a mesh on M8 and M9 for the bumps

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells of the spine and channels
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# drop layers
# M6 and M7 run over the whole core and meet every partition strap and bank strap. The sign-off
# drop analysis puts each partition's 40 mW on its M5 pin straps at the partition's middle row,
# and with M6 every 10.8 um and M7 every 21.6 um the top read 8.5% there. Straps on M6 every
# 5.4 um at twice the width, and on M7 every 5.4 um, bring a strap within 2.7 um of any point;
# M6 keeps about four fifths of its tracks for the crossings over the partitions.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 1.088 -spacing 0.16 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 and V7 cuts, and 40 nm or more between V8 cuts of wide metal,
# wider than the default via arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# mesh
# M8 and M9 carry nothing else, so their straps take the widest width the rules allow, with a
# strap of each rail every 6.25 um, and every 16 um bump pad on the 50 um grid covers several
# straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 straps are their supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells srp_part \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M5 M6}

# banks: own M5 straps across the M4 supply stripes, joined up to M6
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.312 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
