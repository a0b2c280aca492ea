# Every cell of u_part_sw at twice its late delay, so its own side of the port paths grows
set_timing_derate -late 2.0 -cell_delay [get_cells u_part_sw/*]
