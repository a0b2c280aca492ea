# Every cell of u_part_sw at forty times its late delay, so that in mode shift its side of the
# scan_en tree outgrows the partition's share of the shift cycle
set_timing_derate -late 40.0 -cell_delay [get_cells u_part_sw/*]
