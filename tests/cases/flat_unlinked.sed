# u_part_se refers to a module that no netlist defines
s/^\( *\)srp_part u_part_se /\1srp_part_missing u_part_se /
