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
# drop analysis takes each partition's power in at one point on each of its M5 pin straps, at the
# straps' middle row (y = 87.670 and 262.102), and from there the current runs along 0.12 um of M5
# to the nearest M6 strap; 2.3 to 3.1 um of it read 15 of the top's 21 mV. The M6 pitch of 5.451 um
# puts a VSS and a VDD strap 0.336 um either side of both middle rows (174.432 um, 32 pitches,
# apart), and M7 every 5.4 um brings a strap within 2.7 um of any point.
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.451 -offset 2.059
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 3.0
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
