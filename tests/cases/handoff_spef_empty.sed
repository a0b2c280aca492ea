# srp_part_rc0.spef with every line deleted
d
