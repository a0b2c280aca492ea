# srp_part_pin_order.txt with pass_done moved 2 um north in both placements
/ pass_done /s/154\.764/156.764/g
